source flow/bank/kit.tcl

read_db $build/floorplan.odb
read_sdc constraints/pvb_bank.sdc

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $db_units}]
set core_bottom [expr {double([$core yMin]) / $db_units}]
set core_right [expr {double([$core xMax]) / $db_units}]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

# sum SRAMs, in the order of their memory numbers
set sums [macros_of fakeram_256x128]
set count [macros_of fakeram7_256x32]
if {[llength $sums] != 8 || [llength $count] != 1} {
  error "macros: expected 8 fakeram_256x128 and 1 fakeram7_256x32, found [llength $sums] and [llength $count]"
}
set sum_master [[ord::get_db] findMaster fakeram_256x128]
set count_master [[ord::get_db] findMaster fakeram7_256x32]
set site 0.054
set row_grid 2.16
# Each SRAM takes a slot of whole sites with room for M4's spacing to wide metal (72 nm), so that the
# obstructions of the two middle SRAMs of a tier, which face each other, keep that spacing.
set wide_spacing 0.072
set sram_width [snap [expr {double([$sum_master getWidth]) / $db_units + $wide_spacing + $site - 1e-6}] $site]
set sram_height [expr {double([$sum_master getHeight]) / $db_units}]

# Each tier reads SRAM (MY), logic column, SRAM (R0), SRAM (MY), logic column, SRAM (R0), west to east,
# so every SRAM faces its pin edge into a logic column. Memory n serves channel half n % 2 (west column
# channels 0 to 7, east column 8 to 15) and v[9:8] = n / 2: 0 and 1 in the south tier, 2 and 3 in the north.
set core_width [expr {$core_right - $core_left}]
set column_width [snap [expr {($core_width - 4 * $sram_width) / 2}] $site]
set column_left(0) [expr {$core_left + $sram_width}]
set column_left(1) [expr {$core_left + 3 * $sram_width + $column_width}]
# M1 to M4 are blocked over the SRAMs, so wires between the two logic columns cross only above or between
# the tiers. A channel of 8.64 um between the tiers takes that traffic at mid height, and leaves the band
# above the north tier 8.88 um deep for the port registers.
set channel 8.64
set tier_bottom(0) $core_bottom
set tier_bottom(1) [expr {$core_bottom + $row_grid * ceil(($sram_height + $channel) / $row_grid)}]
set memory 0
foreach name $sums {
  set half [expr {$memory % 2}]
  set pair [expr {$memory / 2}]
  set tier [expr {$pair / 2}]
  if {$pair % 2 == 0} {
    set x [expr {$column_left($half) - $sram_width}]
    set orientation MY
  } else {
    set x [expr {$column_left($half) + $column_width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $tier_bottom($tier)] -orientation $orientation
  puts [format "macros: memory %d %s at %.3f %.3f %s" $memory $name $x $tier_bottom($tier) $orientation]
  incr memory
}

# The count SRAM stands in the west logic column at its north end, nearest the ports, its pins to the west.
set count_width [expr {double([$count_master getWidth]) / $db_units}]
set count_height [expr {double([$count_master getHeight]) / $db_units}]
set x [snap [expr {$column_left(0) + ($column_width - $count_width) / 2}] $site]
set y [snap [expr {$tier_bottom(1) + $sram_height - $count_height}] $row_grid]
place_macro -macro_name [lindex $count 0] -location [list $x $y] -orientation R0
puts [format "macros: count %s at %.3f %.3f R0" [lindex $count 0] $x $y]

# keep-outs round the macros, as wide as the rows that the taps cut
set halo_x 1.08
set halo_y 0.54
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $db_units)}] [expr {[$box yMin] - round($halo_y * $db_units)}] \
    [expr {[$box xMax] + round($halo_x * $db_units)}] [expr {[$box yMax] + round($halo_y * $db_units)}]
}

# The channel between the tiers is kept for wires where it crosses the SRAM columns: cells placed there
# would crowd the mouths of the logic columns, through which every wire between the columns runs. The
# blockage is soft, as its rows keep their taps and end caps.
foreach name $sums {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] != round($tier_bottom(0) * $db_units)} {
    continue
  }
  set corridor [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $db_units)}] [$box yMax] \
    [expr {[$box xMax] + round($halo_x * $db_units)}] [expr {round($tier_bottom(1) * $db_units)}]]
  $corridor setSoft
}

puts [format "macros: logic columns %.3f um wide at x %.3f and %.3f" $column_width $column_left(0) $column_left(1)]

save_stage macros
