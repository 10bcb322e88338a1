source flow/bank/kit.tcl

read_verilog $build/synth.v
link_design pvb_bank
read_sdc constraints/pvb_bank.sdc

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::db_units / $::db_units}
}

# cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}

# Two tiers of 84 um SRAMs fix the core height, with room above and between them for the port registers
# and the wires between the logic columns.
# The width follows from the starting utilization, but no narrower than an aspect of 1.5.
set utilization 0.63
set row_grid 2.16
set column_grid 0.432
set margin 2.16
set sram_height 84.0
set band 17.28
set core_height [expr {$row_grid * ceil((2 * $sram_height + $band) / $row_grid)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$column_grid * ceil(max($core_area / $core_height, $core_height / 1.5) / $column_grid)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: %d flops, cells %.1f um2 as scan cells, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.2f" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_height / $core_width}]]

save_stage floorplan
