# clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

source constraints/pvb_common.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# point streams
set_input_delay {*}$core -max 300 [get_ports {pt0_tdata[*] pt0_tvalid pt0_tlast pt1_tdata[*] pt1_tvalid pt1_tlast}]
set_input_delay {*}$core -min 0 [get_ports {pt0_tdata[*] pt0_tvalid pt0_tlast pt1_tdata[*] pt1_tvalid pt1_tlast}]
set_output_delay {*}$core -max 300 [get_ports {pt0_tready pt1_tready}]
set_output_delay {*}$core -min 0 [get_ports {pt0_tready pt1_tready}]

# feature stream
set_output_delay {*}$core -max 285 [get_ports {ft_tdata[*] ft_tvalid ft_tlast}]
set_output_delay {*}$core -min 0 [get_ports {ft_tdata[*] ft_tvalid ft_tlast}]
set_input_delay {*}$core -max 285 [get_ports ft_tready]
set_input_delay {*}$core -min 0 [get_ports ft_tready]

# grid streams
set_output_delay {*}$core -max 380 [get_ports {gout_tdata[*] gout_tvalid gout_tlast gin_tready}]
set_output_delay {*}$core -min 0 [get_ports {gout_tdata[*] gout_tvalid gout_tlast gin_tready}]
set_input_delay {*}$core -max 380 [get_ports {gin_tdata[*] gin_tvalid gin_tlast gout_tready}]
set_input_delay {*}$core -min 0 [get_ports {gin_tdata[*] gin_tvalid gin_tlast gout_tready}]

# core reset, scan enable and scan chains 0 to 38, which run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 300 [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en $core_scan_in]]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# ahb-lite
set_input_delay {*}$fabric -max 800 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 800 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# bus reset and scan chain 39, which runs on hclk
set_input_delay {*}$fabric -max 300 [get_ports {hresetn scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn scan_in[39]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]
