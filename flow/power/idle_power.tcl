set build $::env(POWER_BUILD)
set report_file $build/idle_power.rpt
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(POWER_THREADS)
set report [open $report_file w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  note "IDLE POWER FAIL: $message"
  close $::report
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    fail "$what is missing or empty: '$path'"
  }
}

# inputs
set top_netlist $::env(POWER_TOP_NETLIST)
set bank_netlist $::env(POWER_BANK_NETLIST)
set bank_spef $::env(POWER_BANK_SPEF)
set top_spef $::env(POWER_TOP_SPEF)
set windows_file $::env(POWER_WINDOWS)
require_file $top_netlist "top netlist"
require_file $bank_netlist "partition netlist"
require_file $bank_spef "partition parasitics"
require_file $windows_file "window list"
if {$top_spef ne ""} {
  require_file $top_spef "top parasitics"
}

# the span of each dump: name, first and last picosecond, file
set windows {}
set handle [open $windows_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is wide -strict [lindex $line 1]] || ![string is wide -strict [lindex $line 2]]} {
    fail "unparsed window line '$line' in $windows_file"
  }
  lassign $line name from_ps until_ps dump
  if {$until_ps <= $from_ps} {
    fail "window $name is empty ($from_ps to $until_ps ps)"
  }
  require_file $dump "dump of window $name"
  dict set windows $name [list $from_ps $until_ps $dump]
}
close $handle
foreach name {full idle} {
  if {![dict exists $windows $name]} {
    fail "no $name window in $windows_file"
  }
}

# typical corner
foreach vt {LVT RVT SLVT} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]] 0]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]] 0]
  }
}

# The SRAMs have a typical view only, so their power is an estimate and stays out of the ratio.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# both levels flat, every cell with its Liberty view
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes pvb]} {
  fail "a cell of the netlists has no Liberty view"
}
read_sdc constraints/pvb_func.sdc
set_propagated_clock [all_clocks]

# The idle window must span the specification's 2,000 cycles at least.
set period_ps [get_property [get_clocks clk] period]
lassign [dict get $windows idle] from_ps until_ps
set idle_cycles [expr {($until_ps - $from_ps) / $period_ps}]
if {$idle_cycles < $::env(POWER_MIN_IDLE_CYCLES)} {
  fail [format "idle window holds %.1f cycles, fewer than %d" $idle_cycles $::env(POWER_MIN_IDLE_CYCLES)]
}

# parasitics of each level
set banks [lsort -dictionary [lmap cell [get_cells u_bank*] { get_full_name $cell }]]
if {[llength $banks] != 8} {
  fail "[llength $banks] partition instances, expected 8"
}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
if {$top_spef ne ""} {
  read_spef $top_spef
  note "top parasitics: $top_spef"
} else {
  note "top parasitics: none, so the top's nets carry pin loads only and no wire"
}
note "partition parasitics: $bank_spef, on [join $banks {, }]"

# Only unused input ports and outputs that drive nothing may lack a wire. Any other driver without one means a file that does not
# match its netlist, but for the partitions' boundary nets while the top has no parasitics.
redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated_drivers [redirect_string_end]
set port_drivers 0
set open_drivers 0
set bank_drivers {}
set top_drivers {}
set boundary_drivers 0
set section ""
foreach line [split $unannotated_drivers "\n"] {
  if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "" || ![regexp {^\s+(\S+)$} $line -> driver]} {
    fail "unparsed parasitics line '$line'"
  } elseif {[llength [get_ports -quiet $driver]] == 1} {
    incr port_drivers
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $driver]]]] < 2} {
    incr open_drivers
  } elseif {$section eq "partial" && $top_spef eq ""} {
    incr boundary_drivers
  } elseif {[string match u_bank* $driver]} {
    lappend bank_drivers $driver
  } else {
    lappend top_drivers $driver
  }
}
note [format "drivers without parasitics: %d input ports, %d open outputs, %d top drivers, %d partition drivers, %d boundary drivers in part" \
  $port_drivers $open_drivers [llength $top_drivers] [llength $bank_drivers] $boundary_drivers]
if {[llength $bank_drivers] > 0} {
  fail "[llength $bank_drivers] partition drivers have no parasitics, first [lindex $bank_drivers 0]"
}
if {$top_spef ne "" && [llength $top_drivers] > 0} {
  fail "[llength $top_drivers] top drivers have no parasitics, first [lindex $top_drivers 0]"
}

# clock gate outputs, and the net that feeds each partition's clock pin
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == output"]
if {[llength $gate_pins] == 0} {
  fail "no clock gate found"
}
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $sram_clock_pins] != 72} {
  fail "[llength $sram_clock_pins] SRAM clock pins, expected 72"
}
set register_clock_pins [concat [all_registers -clock_pins] $sram_clock_pins]
set bank_register_clock_pins [lsearch -all -inline -glob [lmap pin $register_clock_pins { get_full_name $pin }] u_bank*]
set bank_clock_pins {}
foreach bank $banks {
  set net [get_nets -of_objects [get_pins $bank/clk]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "the clock of $bank has [llength $drivers] drivers"
  }
  lappend bank_clock_pins $bank [lindex $drivers 0]
}

# power of each window
set limit [expr {$::env(POWER_LIMIT_PCT) / 100.0}]
set least_annotated [expr {$::env(POWER_MIN_ANNOTATED_PCT) / 100.0}]
foreach name {full idle} {
  lassign [dict get $windows $name] from_ps until_ps dump
  note ""
  note [format "%s window: %.3f to %.3f ns, %.1f cycles, %s" $name [expr {$from_ps / 1000.0}] \
    [expr {$until_ps / 1000.0}] [expr {($until_ps - $from_ps) / $period_ps}] $dump]
  read_vcd -scope TOP/pvb_tb/dut -nets $dump

  # share of pins that the dump annotates
  redirect_string_begin
  report_activity_annotation
  set counts [redirect_string_end]
  set annotated 0
  set unannotated -1
  foreach line [split $counts "\n"] {
    if {[regexp {^\s*vcd\s+([0-9]+)\s*$} $line -> count]} {
      set annotated $count
    } elseif {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
      set unannotated $count
    } elseif {[string trim $line] ne ""} {
      fail "unparsed annotation line '$line'"
    }
  }
  if {$unannotated < 0 || $annotated + $unannotated == 0} {
    fail "no annotation counts for window $name"
  }
  set share [expr {double($annotated) / ($annotated + $unannotated)}]
  note [format "annotated pins: %d of %d (%.2f%%)" $annotated [expr {$annotated + $unannotated}] [expr {100.0 * $share}]]
  if {$share < $least_annotated} {
    fail [format "the %s dump annotates %.2f%% of the pins, under %s%%" $name [expr {100.0 * $share}] $::env(POWER_MIN_ANNOTATED_PCT)]
  }

  # Each gated clock must carry the toggles of the dump: a clock pin without its own activity
  # would be taken at the clock's full rate.
  set gate_cycles 0.0
  foreach pin $gate_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      fail "clock gate output [get_full_name $pin] takes its activity from '$origin' in window $name"
    }
    set gate_cycles [expr {$gate_cycles + $density * $period_ps * 1e-12 / 2.0}]
  }
  note [format "clock gate outputs: %d, all from the dump, %.3f clock pulses a cycle on average" \
    [llength $gate_pins] [expr {$gate_cycles / [llength $gate_pins]}]]
  set register_cycles 0.0
  foreach pin_name $bank_register_clock_pins {
    lassign [get_property [get_pins $pin_name] activity] density duty origin
    if {$origin ne "vcd"} {
      fail "partition clock pin $pin_name takes its activity from '$origin' in window $name"
    }
    set register_cycles [expr {$register_cycles + $density * $period_ps * 1e-12 / 2.0}]
  }
  note [format "partition register and SRAM clock pins: %d, all from the dump, %.3f clock pulses a cycle on average" \
    [llength $bank_register_clock_pins] [expr {$register_cycles / [llength $bank_register_clock_pins]}]]
  # Top registers on ungated branches keep their clock's own rate, which is what the dump shows.
  set origins {}
  foreach pin $register_clock_pins {
    if {![string match u_bank* [get_full_name $pin]]} {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  note "top register clock pins by source of activity: $origins"
  set pulses {}
  foreach {bank pin} $bank_clock_pins {
    lassign [get_property $pin activity] density duty origin
    set rate [expr {$density * $period_ps * 1e-12 / 2.0}]
    lappend pulses [format "%s %.3f" $bank $rate]
    dict set bank_rates $name $bank $rate
  }
  note "partition clock pulses a cycle: [join $pulses {, }]"

  # groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set values [sta::design_power [sta::cmd_corner]]
  if {[llength $values] != 24} {
    fail "power of window $name came as [llength $values] values, expected 24"
  }
  set total [lindex $values 3]
  set clock [lindex $values 15]
  set macro [lindex $values 19]
  set pad [lindex $values 23]
  set cells [expr {$total - $macro - $pad}]
  if {!($cells > 0.0)} {
    fail "no standard-cell power in window $name"
  }
  dict set power $name cells $cells
  dict set power $name clock $clock
  dict set power $name macro $macro
  redirect_string_begin
  report_power -digits 4
  note [string trimright [redirect_string_end]]
  note [format "standard cells %.3f mW, of which the clock network %.3f mW (%.1f%%); SRAMs %.3f mW (estimate)" \
    [expr {$cells * 1e3}] [expr {$clock * 1e3}] [expr {100.0 * $clock / $cells}] [expr {$macro * 1e3}]]
}

# Idle means every partition clock stopped; a window in which one runs measures something else.
dict for {bank rate} [dict get $bank_rates idle] {
  if {$rate > 0.0} {
    fail [format "the clock of %s pulses %.4f times a cycle in the idle window" $bank $rate]
  }
}

# ratio
set idle [dict get $power idle cells]
set full [dict get $power full cells]
set ratio [expr {$idle / $full}]
note ""
note [format "idle standard-cell power %.3f mW, full-load %.3f mW, ratio %.2f%% (limit %s%%)" \
  [expr {$idle * 1e3}] [expr {$full * 1e3}] [expr {100.0 * $ratio}] $::env(POWER_LIMIT_PCT)]
if {$ratio > $limit} {
  fail [format "idle power is %.2f%% of full-load power, over %s%%" [expr {100.0 * $ratio}] $::env(POWER_LIMIT_PCT)]
}
note "IDLE POWER PASS"
close $report
