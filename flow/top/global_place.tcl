source flow/top/setup.tcl
load_stage 4_scan

set block [ord::get_db_block]
set core [$block getCoreArea]

# span along the edge of the ports whose names match, widened on both sides
proc port_span {pattern reach} {
  set left [$::core xMax]
  set right [$::core xMin]
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  set reach [ord::microns_to_dbu $reach]
  return [list [expr {$left - $reach}] [expr {$right + $reach}]]
}

# a region that holds the cells whose names match
proc hold_in_region {name pattern box least} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < $least} {
    error "$name: expected at least $least cells, found $members"
  }
  puts "$name: $members cells"
}

# the margins between the partitions and the die edge
set south_margin_top [$core yMax]
set north_margin_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvb_bank"} {
    set south_margin_top [expr {min($south_margin_top, [[$inst getBBox] yMin])}]
    set north_margin_bottom [expr {max($north_margin_bottom, [[$inst getBBox] yMax])}]
  }
}

# Two groups start in the margins beside their pins, so that their port paths stay short and the
# long wires over or around the partitions run between registers. The flops of the partitions'
# chains go within 40 um of the scan pins. The grid streams' port registers, their clock gates and
# the state that follows the ready inputs go over the grid pins, where those inputs reach them
# directly.
# The regions hold through the placements of this stage and of the scan stitching, and end
# before the port and repair buffers, which may stand among these cells.
lassign [port_span {^scan_(in|out)\[} 40.0] left right
hold_in_region partition_chain_flops $partition_chain_flops \
  [list $left [$core yMin] $right $south_margin_top] 64
lassign [port_span {^g(in|out)_} 20.0] left right
hold_in_region grid_port_stages \
  {^u_grid_(out\.(gout_t|u_output_gate\.|count|read_pointer|write_pointer|entry_return|last_sent)|in\.(hold_data|gin_tready|taken_(all|last)|u_hold_gate\.|gen_skid\.))} \
  [list $left $north_margin_bottom $right [$core yMax]] 524

# first placement, from which the scan chains are stitched
global_placement -timing_driven -routability_driven -density $placement_density

save_stage 5_1_place
