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

# The stage fails on negative slack at either corner, on any pin over a limit, or on a port register
# over 35.7 ps from the mean arrival.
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
