source flow/top/setup.tcl
load_stage 5_2_stitch
estimate_parasitics -placement

# port buffers
# scan_en is held constant in both modes, so the port buffering passes it by: it gets its own
# buffer, and repair builds the tree to the scan flops and clock gates below it.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Setup repair on the routes once took the buffer off ahb_hready (top-route-10), and sign-off wants
# one at every port, so the port buffers keep their place and size from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set scan_enable [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $scan_enable] \
  -buffer_name scan_en_port -net_name scan_en_tree

# slew, load and fanout
# Long nets are cut every 80 um: the port nets and the band's broadcast otherwise keep single
# stages of over 130 ps, and 80 um gave the best worst slack of 50, 80 and 150 um.
repair_design_with_case_ports -max_wire_length 80
detailed_placement

# setup on estimated wires, with ideal clocks
# The repair goes on past ends that stay missed, so that those within reach close too. A first
# pass stops early where it takes the target to be out of reach, timing the enables of clock gates
# for the tree to come, and the second closes from its result what the first left.
estimate_parasitics -placement
repair_reachable_ends
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# figures
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/placed_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

save_stage 5_3_placed

# congestion of a first global route
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
