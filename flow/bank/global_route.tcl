set corners {SS FF}
source flow/bank/kit.tcl
source flow/bank/reports.tcl

read_db $build/cts_repair.odb
read_sdc constraints/pvb_bank.sdc
wire_estimates
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M4-M5

# The global router sees a quarter less room than the tracks give, as the platform sets. With all of it, it
# packed the mouths of the logic columns past what detailed routing can fill, and the detailed routes then
# went round, 20 to 40 ps later than the global ones.
set_global_routing_layer_adjustment M2-M5 0.25
file mkdir $build/reports

# port budgets from the mean clock arrival, as after the tree
set clock_tree_built 1
read_sdc constraints/pvb_bank.sdc
set_propagated_clock [all_clocks]

# scan_en setup and the SLVT cells are held as after the tree (see cts_repair.tcl)
set_false_path -setup -from [get_ports scan_en]
repair_area_per_period 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# global route
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_report $build/reports/global_route_before.txt

# One repair on the routes. Only the nets that it touches are routed again, since a full route of a die
# this crowded moves the other crossing nets too and undid what the repair had won.
set hold_margin 5
global_route -start_incremental

# The tree was balanced on estimated wires. On the global routes its latency grows unevenly: in
# bank-budget-2 to bank-budget-4 the SRAM clock pins spread from about 8 ps to 13 to 18 ps, and the SRAM
# read-modify-write loop, which runs from one SRAM to another with some 20 ps to spare, lost that
# skew. The tree is evened out on these routes first, by skew, before the data paths are repaired.
# The tree's cells are SLVT (cts.tcl), so SLVT is free for this step alone.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
even_clock_tree -judge_by skew -rounds 3 -more_rounds
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_report $build/reports/global_route_even_clock.txt
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_setup_few_cells 0
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

timing_report $build/reports/global_route_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt
clock_report $build/reports/global_route_clock.txt
cell_report $build/reports/global_route_cells.txt

save_stage global_route
