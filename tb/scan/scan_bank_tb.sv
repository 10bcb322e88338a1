module scan_bank_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift mode: 10 ns, scan_en high
  always #5 clk = !clk;

  pvb_bank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_op     ('0),
    .req_voxel  ('0),
    .req_beat   ('0),
    .req_frac_x ('0),
    .req_frac_y ('0),
    .req_frac_z ('0),
    .req_sel_x  (1'b0),
    .req_sel_y  (1'b0),
    .req_sel_z  (1'b0),
    .req_outside(1'b0),
    .req_data   ('0),
    .rsp_valid  (),
    .rsp_sat    (),
    .rsp_data   ()
  );

  scan_shift_bench #(.CHAINS(4)) bench (
    .clk     (clk),
    .scan_out(scan_out),
    .scan_in (scan_in)
  );

endmodule
