source flow/bank/kit.tcl

read_db $build/pins.odb

# Rows are cut round the macros by the same keep-outs as the placement blockages. A tap every 25 um
# in every row keeps each cell well within the 30 um that the kit allows.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# the shortest row pieces, which hold a tap at each end
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set shortest ""
foreach row [$block getRows] {
  set width [expr {double([[$row getBBox] getDX]) / $db_units}]
  if {$shortest eq "" || $width < $shortest} {
    set shortest $width
  }
}
puts [format "taps: %d rows, shortest %.3f um" [llength [$block getRows]] $shortest]

save_stage taps
