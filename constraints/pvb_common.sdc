# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% where their views are loaded
# (the flat run across both levels); the top alone sees only the partition's own views.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# clock domain crossings
# clk and hclk are asynchronous. Every path between them ends on a synchronizer's first stage or on
# a register that loads a value held stable by a four-phase handshake, so each path keeps a bound of
# one clk period on its own delay and has no hold relation between the clocks.

# command and snapshot requests into the core's synchronizers
set request_synchronizers [get_pins {u_cdc.u_command_request_sync.first*/D u_cdc.u_snap_request_sync.first*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to $request_synchronizers
set_false_path -hold -from [get_clocks hclk] -to $request_synchronizers

# The command payload is loaded before the request rises and held until the acknowledge returns.
set command_payload [get_pins {u_cdc.cmd_phase*/D u_cdc.cmd_ports*/D u_cdc.cfg_*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to $command_payload
set_false_path -hold -from [get_clocks hclk] -to $command_payload

# acknowledges and core readiness into the bus side's synchronizers
set acknowledge_synchronizers [get_pins {u_cdc.u_command_acknowledge_sync.first*/D u_cdc.u_snap_acknowledge_sync.first*/D u_cdc.u_ready_sync.first*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_synchronizers
set_false_path -hold -from [get_clocks clk] -to $acknowledge_synchronizers

# The command result and the counter snapshot are held from the acknowledge's edge until the next
# request, and are loaded only after that edge has passed the synchronizer.
set core_results [get_pins {u_cdc.aborted*/D u_cdc.tlast_error_last*/D u_ahb_regs.count_*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to $core_results
set_false_path -hold -from [get_clocks clk] -to $core_results
