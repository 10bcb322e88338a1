source flow/bank/kit.tcl

read_db $build/scan_stitch.odb
read_sdc constraints/pvb_bank.sdc
wire_estimates
set_routing_layers -signal M2-M5 -clock M2-M5
file mkdir $build/reports

# The standard cells fill about a third of the room between the macros, so period is priced well above
# area. Threshold swaps stay free: the SLVT share is counted below against its limit of 28%.
repair_area_per_period 10

# slew, load and fan-out, then setup, on estimated wires; hold waits for the clock tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# a second round for what legalization cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# timing at the slow corner, scan flops, clock gates, derates and uncertainty in, clock still ideal
report_worst_slack -max -digits 1 > $build/reports/place_slack.txt
report_tns -digits 1 >> $build/reports/place_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_design_area > $build/reports/place_area.txt

# cells by threshold; SLVT may be at most 28% of them
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set slvt_share [expr {100.0 * [dict get $flavors SL] / $cells}]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $slvt_share]

# port registers within 15 um of their pins
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set farthest 0.0
set beyond 0
foreach {name inst} [port_registers] {
  lassign [centre [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]] pin_x pin_y
  lassign [centre [$inst getBBox]] x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $db_units}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 15.0} {
    incr beyond
  }
}
puts [format "place: port registers up to %.1f um from their pins, %d beyond 15 um" $farthest $beyond]

save_stage placed

# abstract view for the top
write_abstract_lef -bloat_occupied_layers $build/pvb_bank.lef

# a trial global route for the congestion, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
