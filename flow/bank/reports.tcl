# Clock arrival at each flop and SRAM clock pin, early and late, at one corner: {pin {early late}}.
proc clock_arrivals {scene pattern} {
  set found {}
  foreach pin [get_pins -quiet $pattern] {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# insertion delay at the flops and at the SRAM clock pins, and the skew over both, for each corner
proc clock_report {file} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %6s %8s %8s %8s %8s" corner sinks count early mean late spread]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set every {}
    foreach {kind pattern} {flops */CLK srams u_mem.*.u_macro/clk} {
      set arrivals [clock_arrivals $scene $pattern]
      if {$kind eq "flops"} {
        set arrivals [dict filter $arrivals script {pin times} {
          string match SDFH* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        }]
      }
      if {![dict size $arrivals]} {
        error "clock report: no $kind found at $scene"
      }
      set early [tcl::mathfunc::min {*}[lmap times [dict values $arrivals] { lindex $times 0 }]]
      set late [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] { lindex $times 1 }]]
      set middles [lmap times [dict values $arrivals] { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
      lappend every {*}$middles
      puts $out [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $scene $kind [dict size $arrivals] $early $mean $late $spread]
    }
    puts $out [format "%-6s %-6s %6d %8s %8s %8s %8.1f" $scene both [llength $every] "" "" "" \
      [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]]
  }
  puts $out "\nearly and late are the extreme arrivals with derates; mean and spread are over the midpoints"
  close $out
  puts [exec cat $file]
}

# cells by threshold, and the hold buffers' share of the cell area; taps, fill and macros are left out
proc cell_report {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flavors [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set out [open $file w]
  puts $out [format "cells %d, area %.1f um2" $cells $area]
  puts $out [format "LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit 28%%)" \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
  puts $out [format "hold buffers %d, %.1f um2 (%.2f%% of cell area, limit 7%%)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  close $out
  puts [exec cat $file]
}

# worst setup and hold slack at each corner, and the total over both
proc timing_report {file} {
  set out [open $file w]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    puts $out "corner $scene"
    with_output_to_variable text {report_check_types -scenes $scene -max_delay -min_delay -digits 1}
    puts $out $text
  }
  with_output_to_variable text {report_tns -max -digits 1}
  puts $out $text
  with_output_to_variable text {report_tns -min -digits 1}
  puts $out $text
  close $out
  puts [exec cat $file]
}
