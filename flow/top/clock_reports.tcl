# Clock arrival at each pin that matches, early and late, at one corner: {pin {early late}}.
proc clock_arrivals {scene clock pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Insertion delay at the top's flops and at the partitions' clock pins, for each corner. A partition's
# own flops are reached later by its tree, which its view gives as the clock tree path of its clock pin.
proc clock_report {file} {
  set top_flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *DFF*" *] -filter "name == CLK"]
  set top_flops [concat $top_flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == CLK"]]
  set partition_pins [get_pins -quiet u_bank*/clk]
  set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
  set out [open $file w]
  puts $out [format "%-6s %-5s %-16s %6s %8s %8s %8s %8s" corner clock sinks count early mean late spread]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    foreach {clock kind pins} [list clk flops $top_flops clk partitions $partition_pins clk gates $gate_pins hclk flops $top_flops] {
      set arrivals [clock_arrivals $scene $clock $pins]
      if {![dict size $arrivals]} {
        error "clock report: no $clock $kind found at $scene"
      }
      set early [tcl::mathfunc::min {*}[lmap times [dict values $arrivals] { lindex $times 0 }]]
      set late [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] { lindex $times 1 }]]
      set middles [lmap times [dict values $arrivals] { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
      puts $out [format "%-6s %-5s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $scene $clock $kind [dict size $arrivals] \
        $early $mean $late $spread]
    }
  }
  puts $out "\nearly and late are the extreme arrivals with derates; mean and spread are over the midpoints"
  puts $out "partitions: arrival at the clock pin, before the partition's own tree"
  close $out
  puts [exec cat $file]
  report_clock_skew -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1
}

# cells by threshold, and the hold buffers' share of the cell area; taps, fill and partitions are left out
proc cell_report {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flavors [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set clock_cells 0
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
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_cells
    }
  }
  set out [open $file w]
  puts $out [format "cells %d, area %.1f um2, clock tree cells %d" $cells $area $clock_cells]
  puts $out [format "LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit 28%%)" \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
  puts $out [format "hold buffers %d, %.1f um2 (%.2f%% of cell area, limit 7%%)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  with_output_to_variable text {report_design_area}
  puts $out $text
  close $out
  puts [exec cat $file]
}

# worst setup and hold slack at each corner, and the totals
proc timing_report {file} {
  set out [open $file w]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    puts $out "corner $scene"
    with_output_to_variable text {report_check_types -scenes $scene -max_delay -min_delay -digits 1}
    puts $out $text
  }
  with_output_to_variable text {report_worst_slack -max -digits 1}
  puts $out $text
  with_output_to_variable text {report_worst_slack -min -digits 1}
  puts $out $text
  with_output_to_variable text {report_tns -max -digits 1}
  puts $out $text
  with_output_to_variable text {report_tns -min -digits 1}
  puts $out $text
  close $out
  puts [exec cat $file]
}

# Port registers of clk, as sign-off takes them: the flops that a top input reaches, or that reach a
# top output, through logic alone. For each, its clock arrival at a corner less the mean arrival of
# every clk flop there, both midway between early and late: {pin offset}. Sign-off holds each within
# 5% of the period (35.7 ps) at every corner.
proc port_register_offsets {scene} {
  set flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *DFF*" *] -filter "name == CLK"]
  set flops [concat $flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == CLK"]]
  set arrivals [clock_arrivals $scene clk $flops]
  if {![dict size $arrivals]} {
    error "port registers: no clk flop found at $scene"
  }
  set middles [lmap times [dict values $arrivals] { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set ports {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    dict set ports [get_full_name $cell]/CLK 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set ports [get_full_name [get_cells -of_objects $pin]]/CLK 1
  }
  set found {}
  dict for {name times} $arrivals {
    if {[dict exists $ports $name]} {
      dict set found $name [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
    }
  }
  if {![dict size $found]} {
    error "port registers: none found at $scene"
  }
  return $found
}
