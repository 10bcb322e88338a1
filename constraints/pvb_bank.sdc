source /opt/signoff/sdc.tcl

# clk
if {![info exists period]} {
  set period 714
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {[info exists scan_enable]} {
  # Each mode holds scan_en by case analysis. The layout flow reads this file alone and leaves scan_en
  # free, so that it gets a buffer tree and the shift paths are timed and repaired too.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%, on their setup checks too.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drivers and loads
# Timing views are written without the drivers, which would count into every arc of the view.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, one pair for each port group (partition budgets document, Budgets). Each counts from
# the clock at the partition's register nearest the mean clock arrival of its flops. Each was derived
# by flow/flat/derive_budgets.py from the boundary table of release 1.0 (runs/boundary_table_1.0.rst):
# the top's need (the budget that leaves the partition alone with the flat slack) plus half of the
# group's room, the span of budgets within which both sides met on those layouts, rounded to the
# picosecond in the partition's favour. rsp_data, whose room was 3.1 ps, keeps the pair that the
# partition was closed against. Both modes take the same figures.
set outside [at_mean_arrival clk]

#            ports               max   min
set budgets {
  input  {req_valid}             491   18
  input  {req_op*}               376   16
  input  {req_voxel*}            513   19
  input  {req_beat*}             523   38
  input  {req_frac_x*}           353   15
  input  {req_frac_y*}           338   16
  input  {req_frac_z*}           338   14
  input  {req_sel_x*}            349   18
  input  {req_sel_y*}            342   12
  input  {req_sel_z*}            408   20
  input  {req_outside*}          523   16
  input  {req_data*}             464   17
  input  {rst_n}                 449   22
  input  {scan_in*}              490   63
  output {rsp_valid*}            406  -36
  output {rsp_sat*}              405  -29
  output {rsp_data*}             511  -29
  output {scan_out*}             427  -18
}
foreach {direction ports max min} $budgets {
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $max [get_ports $ports]
    set_input_delay {*}$outside -min $min [get_ports $ports]
  } else {
    set_output_delay {*}$outside -max $max [get_ports $ports]
    set_output_delay {*}$outside -min $min [get_ports $ports]
  }
}

# scan_en is held by case analysis in both modes, so no path from it is timed at sign-off and the
# placed top gives no figure for it. It keeps the specification's request budget, which the layout
# flow's buffer tree and hold repair read.
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
