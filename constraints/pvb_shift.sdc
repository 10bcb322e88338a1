# clocks: both scan clocks at 10 ns
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

source constraints/pvb_common.sdc

# every port has 2 ns, on the clock of the logic behind it
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# streams
set core_inputs [get_ports {pt0_tdata[*] pt0_tvalid pt0_tlast pt1_tdata[*] pt1_tvalid pt1_tlast ft_tready gin_tdata[*] gin_tvalid gin_tlast gout_tready}]
set core_outputs [get_ports {pt0_tready pt1_tready ft_tdata[*] ft_tvalid ft_tlast gout_tdata[*] gout_tvalid gout_tlast gin_tready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core reset, scan enable and scan chains 0 to 38, which run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en $core_scan_in]]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# ahb-lite, bus reset and scan chain 39, which runs on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[39]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[39]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
