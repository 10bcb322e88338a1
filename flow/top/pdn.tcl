source flow/top/setup.tcl
read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# band and margins: rails, M5, M6 and M7 straps, and the M8 and M9 mesh over the whole die
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each layer meets the next through a real strap: a stack from M5 to M8 leaves M6 pads taller than
# the kit's 640 nm and M7 pads that do not enclose their cuts. The deck wants wider cut spacing on V6
# and V8 than the default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M6 and M7 straps over each one carry the mesh down to its M5 supply pins
# Each partition draws about 67 mA. Sign-off's analysis takes that current at the middle of each of
# its supply pins, so a VDD strap runs over the middle row (95.04 um up the partition), and the M6
# and M7 straps stand at 5.4 um: at 10.8 um, with no strap over the middle, the top read 9.1% of drop.
define_pdn_grid -name banks -macro -cells {^pvb_bank$} -grid_over_pg_pins
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.096
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Beside the partitions there are no cell rows, so the band's straps stay out of the channels
# and side margins, which keep their tracks for the clock trunk and the bus wires.
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvb_bank"} {
    set box [$inst getBBox]
    dict lappend edges [list [$box yMin] [$box yMax]] [$box xMin] [$box xMax]
  }
}
set keepouts {}
dict for {span sides} $edges {
  lassign $span bottom top
  set sides [concat 0 [lsort -integer $sides] [[$block getDieArea] xMax]]
  foreach {left right} $sides {
    foreach layer {M5 M6 M7} {
      lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $left $bottom $right $top]
    }
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

save_stage 3_pdn
