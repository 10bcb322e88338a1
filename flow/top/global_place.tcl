source flow/top/setup.tcl
load_stage 4_scan

# first placement, from which the scan chains are stitched
global_placement -timing_driven -routability_driven -density $placement_density

save_stage 5_1_place
