module pvb_gate_unknown_memory #(
  parameter int WIDTH = 32
) (
  ref logic [WIDTH-1:0] memory [0:255]
);

  // The SRAM model fills itself with noise at time 0. The netlist run starts it unknown instead,
  // before the first clock edge.
  initial begin
    #1ps;
    foreach (memory[i]) memory[i] = 'x;
    $display("GATE memory unknown: %m");
  end

endmodule
