set corners {SS FF}
source flow/bank/kit.tcl
source flow/bank/reports.tcl

read_db $build/global_route.odb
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

# guides, then the wires
global_route -congestion_report_file $build/reports/route_congestion.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_wiring

# Repair on extracted wires, each round routed and extracted again. SLVT is free here: the rounds change
# few cells, and the share is counted below. The 5 ps of setup margin is kept because sign-off extracts
# afresh and read the accumulate loop some 3 ps apart from this extraction.
extract_for_timing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_routes 6 5 5 1
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_wiring

# timing on extracted wires
extract_for_timing
timing_report $build/reports/route_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.txt
clock_report $build/reports/route_clock.txt
cell_report $build/reports/route_cells.txt

save_stage route

# The stage fails on a router marker. Its slack is judged after the ECO stage, on the parasitics of
# sign-off's extraction (eco.tcl, eco_check.tcl).
puts [format "route: setup %.1f ps, hold %.1f ps on the router's extraction" [sta::worst_slack -max] [sta::worst_slack -min]]
if {[file size $build/reports/route_drc.rpt] > 0} {
  error "routed wiring missed: markers in $build/reports/route_drc.rpt"
}
