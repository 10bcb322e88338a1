source flow/top/corners.tcl
source flow/top/clock_reports.tcl
load_stage 7_1_global_route
file mkdir $build/reports

# guides, then the wires
global_route -congestion_report_file $build/reports/route_congestion.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_wiring

# Repair on extracted wires, each round routed and extracted again. The hold margin stays just under
# zero, as on the global routes, so that only real misses get buffers. Slew is kept 25% inside the
# limits: sign-off's extraction read slews up to 23% above this one's on the same wires (top-route-9).
extract_for_timing
repair_routes 4 5 -0.01 0 25
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_wiring

# timing on extracted wires
extract_for_timing
timing_report $build/reports/route_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.txt
clock_report $build/reports/route_clock.txt
cell_report $build/reports/route_cells.txt

save_stage 7_2_route

# The stage fails on negative slack at any loaded corner or on a router marker, so that the
# landing checks stop there.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0 || [file size $build/reports/route_drc.rpt] > 0} {
  error "routed timing or wiring missed: setup $setup_slack ps, hold $hold_slack ps, markers in $build/reports/route_drc.rpt"
}
