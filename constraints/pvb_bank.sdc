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

# The top's flops launch the inputs and capture the outputs, so the partition keeps about 290 ps of the
# period behind its input pins and 240 ps before its output pins.
set outside [at_mean_arrival clk]

# request bus
set_input_delay {*}$outside -max 400 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]

# reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# response bus
set_output_delay {*}$outside -max 450 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
