module pvb_port_checks (
  input logic         clk,
  input logic         hclk,
  input logic         rst_n,
  input logic         hresetn,
  input logic         armed,
  input logic         settled,

  input logic         pt0_tvalid,
  input logic         pt0_tready,
  input logic         pt0_tlast,
  input logic [255:0] pt0_tdata,
  input logic         pt1_tvalid,
  input logic         pt1_tready,
  input logic         pt1_tlast,
  input logic [255:0] pt1_tdata,
  input logic         gin_tvalid,
  input logic         gin_tready,
  input logic         gin_tlast,
  input logic [255:0] gin_tdata,
  input logic         ft_tvalid,
  input logic         ft_tready,
  input logic         ft_tlast,
  input logic [255:0] ft_tdata,
  input logic         gout_tvalid,
  input logic         gout_tready,
  input logic         gout_tlast,
  input logic [255:0] gout_tdata,

  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic         irq,

  // windows kept by the bench from its own accepted commands
  input logic         allow_pt0,
  input logic         allow_pt1,
  input logic         allow_gin,
  input logic         allow_gout,
  input logic         allow_ft,
  input logic         ahb_ours
);

  int core_reset_edges = 0;
  int ahb_reset_edges = 0;
  logic core_quiet;
  logic ahb_quiet;

  // edges that have sampled each reset low in a row
  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) ahb_reset_edges <= ahb_reset_edges + 1;
    else ahb_reset_edges <= 0;
  end

  assign core_quiet = armed && core_reset_edges >= 3;
  assign ahb_quiet = armed && ahb_reset_edges >= 3;

  // stream outputs hold until the handshake
  gout_stable: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    gout_tvalid && !gout_tready |=> gout_tvalid && $stable(gout_tdata) && $stable(gout_tlast))
    else $error("gout_tvalid or its payload changed before the handshake");

  ft_stable: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    ft_tvalid && !ft_tready |=> ft_tvalid && $stable(ft_tdata) && $stable(ft_tlast))
    else $error("ft_tvalid or its payload changed before the handshake");

  // the bench's own sources keep the same rule
  pt0_source: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    pt0_tvalid && !pt0_tready |=> pt0_tvalid && $stable(pt0_tdata) && $stable(pt0_tlast))
    else $error("bench source pt0 broke the stream rule");

  pt1_source: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    pt1_tvalid && !pt1_tready |=> pt1_tvalid && $stable(pt1_tdata) && $stable(pt1_tlast))
    else $error("bench source pt1 broke the stream rule");

  gin_source: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    gin_tvalid && !gin_tready |=> gin_tvalid && $stable(gin_tdata) && $stable(gin_tlast))
    else $error("bench source gin broke the stream rule");

  // no stream moves outside a phase that the bench started
  pt0_window: assert property (@(posedge clk) disable iff (!armed)
    pt0_tready |-> allow_pt0)
    else $error("pt0_tready high outside a SCATTER or DEVOX phase that uses pt0");

  pt1_window: assert property (@(posedge clk) disable iff (!armed)
    pt1_tready |-> allow_pt1)
    else $error("pt1_tready high outside a SCATTER phase that uses pt1");

  gin_window: assert property (@(posedge clk) disable iff (!armed)
    gin_tready |-> allow_gin)
    else $error("gin_tready high outside a GRID_IN phase");

  gout_window: assert property (@(posedge clk) disable iff (!armed)
    gout_tvalid |-> allow_gout)
    else $error("gout_tvalid high outside a GRID_OUT phase");

  ft_window: assert property (@(posedge clk) disable iff (!armed)
    ft_tvalid |-> allow_ft)
    else $error("ft_tvalid high outside a DEVOX phase");

  // streams quiet from the third edge that samples rst_n low
  core_reset_quiet: assert property (@(posedge clk)
    core_quiet |-> !pt0_tready && !pt1_tready && !gin_tready && !gout_tvalid && !ft_tvalid)
    else $error("a stream handshake signal is high while rst_n has been low for three edges");

  // AHB-Lite responses: ERROR in two cycles, no response outside a data phase of this unit
  ahb_error_second: assert property (@(posedge hclk) disable iff (!armed || !hresetn)
    ahb_ours && ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else $error("ERROR response not followed by its second cycle");

  ahb_error_first: assert property (@(posedge hclk) disable iff (!armed || !hresetn)
    ahb_ours && ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp) && !$past(ahb_hreadyout))
    else $error("ERROR response without its first cycle");

  ahb_idle_okay: assert property (@(posedge hclk) disable iff (!armed || !hresetn)
    !ahb_ours |-> !ahb_hresp)
    else $error("hresp high with no data phase of this unit");

  // no control output unknown once both resets have acted
  stream_known: assert property (@(posedge clk) disable iff (!settled)
    !$isunknown({pt0_tready, pt1_tready, gin_tready, gout_tvalid, ft_tvalid}) &&
    (!gout_tvalid || !$isunknown({gout_tlast, gout_tdata})) && (!ft_tvalid || !$isunknown({ft_tlast, ft_tdata})))
    else $error("unknown value on a stream control output or on valid stream data");

  ahb_known: assert property (@(posedge hclk) disable iff (!settled)
    !$isunknown({ahb_hreadyout, ahb_hresp, irq}))
    else $error("unknown value on hreadyout, hresp or irq");

  ahb_reset_ready: assert property (@(posedge hclk)
    ahb_quiet |-> ahb_hreadyout && !irq)
    else $error("hreadyout low or irq high while hresetn has been low for three edges");

endmodule
