source flow/top/corners.tcl
source flow/top/clock_reports.tcl
load_stage 6_1_cts
file mkdir $build/reports
estimate_parasitics -placement
timing_report $build/reports/cts_repair_before.txt

# setup at the slow corner and hold at both
# The hold margin covers what flat timing finds inside a partition beyond its own view, and the
# port paths, which sign-off read up to 8 ps below this stage's figure once routed (top-route-8).
set hold_margin 10

# scan_en is constant in both modes of the constraints, so the repairs pass its tree by unless its
# case analysis is lifted, while sign-off checks the slew at every scan enable pin. Placement's wire
# estimate read under the limit a 200 um net that read 585 ps once routed (top-route-9), so the
# tree's nets are also cut every 80 um, as the other long nets were at placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -max_wire_length 80
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

# a second round for what legalization cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
timing_report $build/reports/cts_repair_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/reports/cts_repair_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/cts_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_repair_electrical.txt
clock_report $build/reports/cts_repair_clock.txt
cell_report $build/reports/cts_repair_cells.txt

save_stage 6_2_cts_repair
