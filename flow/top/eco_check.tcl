set corners {SS FF TT}
source flow/top/corners.tcl
source flow/top/clock_reports.tcl
load_stage 7_4_eco
file mkdir $build/reports

# the ECO'd top on the parasitics of sign-off's extraction
foreach corner $corners {
  read_spef -corner $corner $build/7_4_eco.spef
}
timing_report $build/reports/eco_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/eco_hold.txt
# limits with the case analysis of scan_en lifted, as sign-off reads them at every scan enable pin
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
set_case_analysis 0 [get_ports scan_en]
clock_report $build/reports/eco_clock.txt

# port registers against the mean clock arrival, as sign-off holds them: within 35.7 ps at each corner
set port_misses 0
set out [open $build/reports/eco_port_registers.txt w]
foreach corner $corners {
  set offsets [port_register_offsets $corner]
  set worst_pin ""
  set worst_offset 0.0
  dict for {pin offset} $offsets {
    if {abs($offset) > abs($worst_offset)} {
      set worst_pin $pin
      set worst_offset $offset
    }
    if {abs($offset) > 35.7} {
      incr port_misses
      puts $out [format "%s %s %.1f" $corner $pin $offset]
    }
  }
  puts [format "eco check: %d port registers at %s, the farthest %s at %+.1f ps from the mean" \
    [dict size $offsets] $corner $worst_pin $worst_offset]
}
close $out

# Register clock-pin slew at TT, where sign-off holds it to 60 ps. Sign-off takes the registers'
# pins alone (13,818 of them in top-clocks-23), so the clock gates and partition pins inside the
# tree are left out here too.
set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *DFF*" *] -filter "name == CLK"]
set clock_pins [concat $clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == CLK"]]
set slew_misses 0
set worst_slew 0.0
set worst_slew_pin ""
set out [open $build/reports/eco_clock_slew.txt w]
foreach pin $clock_pins {
  with_output_to_variable text {report_slews -scenes TT -digits 4 $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "eco check: no slew read at [get_full_name $pin]"
  }
  set slew [expr {max($rise_late, $fall_late)}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr slew_misses
    puts $out [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
close $out
puts [format "eco check: %d register clock pins at TT, the highest slew %.1f ps at %s" [llength $clock_pins] $worst_slew $worst_slew_pin]

# The stage fails on negative slack at any corner, on any pin over a limit, on a port register over
# 35.7 ps from the mean arrival, or on a register clock pin over 60 ps of slew at TT.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set over [expr {[file size $build/reports/eco_electrical.txt] > 0}]
puts [format "eco check: setup %.1f ps, hold %.1f ps, electrical violators %s" $setup_slack $hold_slack \
  [expr {$over ? "listed in $build/reports/eco_electrical.txt" : "none"}]]
if {$setup_slack < 0 || $hold_slack < 0 || $over} {
  error "ECO timing missed on extracted wires"
}
if {$port_misses} {
  error "ECO missed: $port_misses port registers over 35.7 ps from the mean arrival ($build/reports/eco_port_registers.txt)"
}
if {$slew_misses} {
  error "ECO missed: $slew_misses register clock pins over 60 ps of slew at TT ($build/reports/eco_clock_slew.txt)"
}
