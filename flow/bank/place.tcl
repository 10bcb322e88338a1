source flow/bank/kit.tcl

read_db $build/scan_swap.odb
read_sdc constraints/pvb_bank.sdc
wire_estimates
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Port registers stay within 15 um of their pins: the edge below the pins is cut into slices 4.32 um
# wide and 7.56 um deep, and each register is held in the slice under its pin (at most 4.32 + 9.72 um).
set slice_width [expr {round(4.32 * $db_units)}]
set slice_depth [expr {round(7.56 * $db_units)}]
set slices {}
set held {}
foreach {name inst} [port_registers] {
  if {[dict exists $held [$inst getName]]} {
    continue
  }
  dict set held [$inst getName] 1
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set slice [expr {(([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]) / $slice_width}]
  dict lappend slices $slice $inst
}
dict for {slice members} $slices {
  set left [expr {[$core xMin] + $slice * $slice_width}]
  set right [expr {min($left + $slice_width, [$core xMax])}]
  set region [odb::dbRegion_create $block "port_slice_$slice"]
  odb::dbBox_create $region $left [expr {[$core yMax] - $slice_depth}] $right [$core yMax]
  set group [odb::dbGroup_create $region "port_slice_$slice"]
  foreach inst $members {
    $group addInst $inst
  }
}
puts "place: [dict size $held] port registers held in [dict size $slices] slices under their pins"

# first global placement, timing driven, before the scan chains
global_placement -skip_io -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage global
