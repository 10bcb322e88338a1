`verilator_config

// Only the nets of the two netlists go into the dumps. A net is dumped only where the instance
// that holds it is too, so the bench's top module stays traced for the sake of its instance dut.
tracing_off -file "*cells.v"
tracing_off -file "*tb/models/*"
tracing_off -file "*tb/scan/*"
tracing_off -file "*tb/pvb_tb_pkg.sv"
tracing_off -file "*tb/pvb_stream_*"
tracing_off -file "*tb/pvb_port_checks.sv"
tracing_off -file "*rtl/*"
