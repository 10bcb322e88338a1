source flow/bank/kit.tcl

read_db $build/macros.odb
read_sdc constraints/pvb_bank.sdc

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {double([$die yMax]) / $db_units}]
set core_left [expr {double([$core xMin]) / $db_units}]
set core_right [expr {double([$core xMax]) / $db_units}]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $db_units}]

# ports by bus, bits in order
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bits $bus $bit $name
  } else {
    dict set bits $name 0 $name
  }
}

proc bus {name {first ""} {last ""}} {
  set found {}
  foreach bit [lsort -integer [dict keys [dict get $::bits $name]]] {
    if {$first ne "" && ($bit < $first || $bit > $last)} {
      continue
    }
    lappend found [dict get $::bits $name $bit]
  }
  return $found
}

# M5 tracks that no supply strap covers
set track_offset 0.012
set track_pitch 0.048
proc free_track {x} {
  set keep_out [expr {$::strap_spacing + 0.012}]
  set pair [expr {2 * $::strap_width + $::strap_spacing}]
  set from [expr {fmod($x - $::core_left - $::strap_offset + $::strap_width / 2, $::strap_pitch)}]
  if {$from < 0} {
    set from [expr {$from + $::strap_pitch}]
  }
  expr {$from > $pair + $keep_out && $from < $::strap_pitch - $keep_out}
}

proc tracks_between {left right} {
  set found {}
  set first [expr {int(ceil(($left - $::track_offset) / $::track_pitch))}]
  set last [expr {int(floor(($right - $::track_offset) / $::track_pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$::track_offset + $index * $::track_pitch}]
    if {[free_track $x]} {
      lappend found $x
    }
  }
  return $found
}

proc spread {ports left right} {
  set tracks [tracks_between $left $right]
  set count [llength $ports]
  if {$count > [llength $tracks] / 2} {
    error "pins: [llength $tracks] free tracks between $left and $right for $count pins"
  }
  set index 0
  foreach port $ports {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$::die_top - 0.1}]] -pin_size {0.024 0.2}
    incr index
  }
}

# Every signal pin is on the north edge. West of clk: the west column's responses and features, then the
# features of the east column (which are also the west write lanes 4 to 7) and the request control.
# East of clk: scan and response control, the east write lanes and the east column's responses.
set west [concat \
  [bus rsp_data 0 159] [bus req_data 0 63] [bus req_data 64 127] \
  [bus req_valid] [bus req_op] [bus req_voxel] [bus req_beat] \
  [bus req_frac_x] [bus req_frac_y] [bus req_frac_z] [bus req_sel_x] [bus req_sel_y] [bus req_sel_z] \
  [bus req_outside] [bus rst_n]]
set east [concat \
  [bus scan_en] [bus scan_in] [bus scan_out] [bus rsp_valid] [bus rsp_sat] \
  [bus req_data 128 255] [bus rsp_data 160 319]]

set candidates [tracks_between [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set clk_x [lindex [lsort -real -index 1 [lmap x $candidates { list $x [expr {abs($x - $middle)}] }]] 0 0]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {$die_top - 0.1}]] -pin_size {0.024 0.2}
spread $west [expr {$core_left + 0.5}] [expr {$clk_x - 1.0}]
spread $east [expr {$clk_x + 1.0}] [expr {$core_right - 0.5}]

# every port placed
set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
  incr placed
}
puts "pins: $placed ports placed, clk at $clk_x"

save_stage pins
