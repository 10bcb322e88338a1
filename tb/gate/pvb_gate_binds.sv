bind pvb_tb pvb_gate_checks u_gate_checks (.*);

bind fakeram_256x128 pvb_gate_unknown_memory #(.WIDTH(128)) u_unknown (.memory(memory));

bind fakeram7_256x32 pvb_gate_unknown_memory #(.WIDTH(32)) u_unknown (.memory(memory));
