// Forces a state of the RTL register file for the runs that start the unit from one (RTL only: the
// netlist simulations leave this file out, and a run that asks for the state then fails). Writes from
// this module's process reach the logic behind the flops at once, where those of a sequence running in
// a class would not in Verilator.
module pvb_tb_state;

  // the capture of the address phase holding a write to pvb_tb.held_addr, the error stage clear and
  // the hclk reset synchronizer low in both stages, until the next hclk edge
  always @(pvb_tb.held_request) begin
    if (pvb_tb.held_request != 0) begin
      pvb_tb.dut.u_ahb_regs.pending <= 1'b1;
      pvb_tb.dut.u_ahb_regs.pending_write <= 1'b1;
      pvb_tb.dut.u_ahb_regs.pending_word <= pvb_tb.held_addr[11:2];
      pvb_tb.dut.u_ahb_regs.error_second <= 1'b0;
      pvb_tb.dut.u_cdc.u_hreset_sync.first <= 1'b0;
      pvb_tb.dut.u_cdc.u_hreset_sync.q <= 1'b0;
      pvb_tb.held_done <= pvb_tb.held_request;
    end
  end

  // the state as it stands, for the run to confirm it
  assign pvb_tb.held_seen = {pvb_tb.dut.u_ahb_regs.pending, pvb_tb.dut.u_ahb_regs.pending_write,
                             pvb_tb.dut.u_ahb_regs.pending_word, pvb_tb.dut.u_ahb_regs.error_second,
                             pvb_tb.dut.u_cdc.u_hreset_sync.first, pvb_tb.dut.u_cdc.u_hreset_sync.q};

endmodule

bind pvb_tb pvb_tb_state u_state ();
