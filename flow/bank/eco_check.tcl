set corners {SS FF}
source flow/bank/kit.tcl
source flow/bank/reports.tcl

read_db $build/eco.odb
set clock_tree_built 1
read_sdc constraints/pvb_bank.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
file mkdir $build/reports

# the partition after its ECO, on the parasitics of sign-off's extraction
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
timing_report $build/reports/eco_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.txt
clock_report $build/reports/eco_clock.txt

# The stage fails on negative slack at either corner or on any pin over a limit.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set over [expr {[file size $build/reports/eco_electrical.txt] > 0}]
puts [format "eco check: setup %.1f ps, hold %.1f ps, electrical violators %s" $setup_slack $hold_slack \
  [expr {$over ? "listed in $build/reports/eco_electrical.txt" : "none"}]]
if {$setup_slack < 0 || $hold_slack < 0 || $over} {
  error "ECO timing missed on extracted wires"
}
