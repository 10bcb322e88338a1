module scan_top_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // shift mode: both clocks at 10 ns, scan_en high
  always #5 clk = !clk;
  always #5 hclk = !hclk;

  pvb dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (1'b1),
    .hresetn      (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pt0_tdata    ('0),
    .pt0_tvalid   (1'b0),
    .pt0_tlast    (1'b0),
    .pt0_tready   (),
    .pt1_tdata    ('0),
    .pt1_tvalid   (1'b0),
    .pt1_tlast    (1'b0),
    .pt1_tready   (),
    .ft_tdata     (),
    .ft_tvalid    (),
    .ft_tlast     (),
    .ft_tready    (1'b1),
    .gout_tdata   (),
    .gout_tvalid  (),
    .gout_tlast   (),
    .gout_tready  (1'b1),
    .gin_tdata    ('0),
    .gin_tvalid   (1'b0),
    .gin_tlast    (1'b0),
    .gin_tready   (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata   (),
    .ahb_hresp    (),
    .irq          ()
  );

  scan_shift_bench #(.CHAINS(40)) bench (
    .clk     (clk),
    .scan_out(scan_out),
    .scan_in (scan_in)
  );

endmodule
