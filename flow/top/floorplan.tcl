source flow/top/setup.tcl

# technology, cells and the partition's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $bank_views/pvb_bank.lef

# netlist
read_verilog $build/1_synth.v
link_design pvb
set block [ord::get_db_block]

# partitions, by their master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvb_bank"} {
    lappend banks [$inst getName] $inst
  }
}
set banks [lsort -dictionary -stride 2 -index 0 $banks]
if {[llength $banks] != 16} {
  error "expected eight pvb_bank instances, found [expr {[llength $banks] / 2}]"
}
set master [[lindex $banks 1] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# die
# Partition columns stand on the M5 track pitch (0.048) so that their pins lie on the top's tracks,
# and rows of the partitions start on the row pitch (0.27).
set margin 10.032
set channel 12.0

# The band (223 rows) gives the wires along it about 2,080 M4 and M6 tracks beside the straps,
# and the busiest cut of the placed top needs 69% of them.
set band 60.21
set row_height 0.27
set bank_step [expr {$bank_width + $channel}]
set south_y [expr {round(ceil(10.0 / $row_height)) * $row_height}]
set band_bottom [expr {$south_y + $bank_height}]
set north_y [expr {$band_bottom + $band}]
set die_width [expr {2 * $margin + 4 * $bank_width + 3 * $channel}]
set die_height [expr {$north_y + $bank_height + $south_y}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]

# The core stands two rows in from the die, so that the outer rails stay inside it.
set core_inset 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, band %.2f um" \
  $die_width $die_height $bank_width $bank_height $band]

# two rows of four, every pin edge facing the band
foreach {name inst} $banks {
  regexp {([0-9]+)[^0-9]*$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {floor(($margin + $column * $bank_step) / 0.048 + 1e-6) * 0.048}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# channels hold no logic
for {set column 1} {$column < 4} {incr column} {
  set left [expr {$margin + $column * $bank_step - $channel}]
  foreach {bottom top} [list $south_y $band_bottom $north_y [expr {$north_y + $bank_height}]] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {$left + $channel}]] [ord::microns_to_dbu $top]
  }
}

# rows and taps
# Row pieces beside the partitions (channels and the side margins) are too short for a tap
# and are dropped, so logic sits only in the band and the margins above and below the rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 1.08 -row_min_width 14

# pins
# Each interface is spread evenly along its stretch of one edge, bit order kept, layers taken in turn.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
proc spread_pins {names side from to layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
      south {set location [list $along 0]}
      north {set location [list $along $die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# points in on the west edge and features out on the east edge, both level with the band
set band_low [expr {$band_bottom + 2.0}]
set band_high [expr {$north_y - 2.0}]
spread_pins [ports_matching {pt0_* pt1_*}] west $band_low $band_high {M4 M6}
spread_pins [ports_matching {ft_*}] east $band_low $band_high {M4 M6}

# grid streams on the north edge: gin above u_bank5, gout above u_bank6, on M7 over them
set bank5_x [expr {$margin + $bank_step}]
set bank6_x [expr {$margin + 2 * $bank_step}]
spread_pins [ports_matching {gin_*}] north $bank5_x [expr {$bank5_x + $bank_width}] {M7}
spread_pins [ports_matching {gout_*}] north $bank6_x [expr {$bank6_x + $bank_width}] {M7}

# bus, clocks, resets and scan on the south edge over the middle channel, clk at its centre
set middle [expr {$margin + 2 * $bank_step - $channel / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary
spread_pins [ports_matching {hclk hresetn ahb_* irq}] south [expr {$middle - 18.0}] [expr {$middle - 0.5}] {M5 M7}
spread_pins [ports_matching {rst_n scan_*}] south [expr {$middle + 0.5}] [expr {$middle + 18.0}] {M5 M7}

save_stage 2_floorplan
report_design_area
