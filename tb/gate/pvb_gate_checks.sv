module pvb_gate_checks (
  input logic clk,
  input logic hclk,
  input logic settled,
  input logic pt0_tready,
  input logic pt1_tready,
  input logic gin_tready,
  input logic gout_tvalid,
  input logic gout_tlast,
  input logic ft_tvalid,
  input logic ft_tlast,
  input logic ahb_hreadyout,
  input logic ahb_hresp,
  input logic irq
);

  logic [9:0] control;
  string names[10];
  int start_unknown = -1;
  realtime settled_at = -1.0;
  realtime known_since = -1.0;
  realtime last_unknown[10];
  int clk_edges = 0;
  int clk_falls = 0;
  int hclk_edges = 0;
  int unknown_edges = 0;

  assign control = {pt0_tready, pt1_tready, gin_tready, gout_tvalid, gout_tlast, ft_tvalid, ft_tlast,
                    ahb_hreadyout, ahb_hresp, irq};

  initial begin
    names = '{"irq", "ahb_hresp", "ahb_hreadyout", "ft_tlast", "ft_tvalid", "gout_tlast", "gout_tvalid",
              "gin_tready", "pt1_tready", "pt0_tready"};
    foreach (last_unknown[i]) last_unknown[i] = -1.0;
  end

  function automatic string unknown_names(logic [9:0] value);
    string text;
    text = "";
    for (int i = 0; i < 10; i++) if ($isunknown(value[i])) text = {text, " ", names[i]};
    return text;
  endfunction

  // one report for the first few edges, a count for all
  function automatic void unknown_at(string where, logic [9:0] value);
    unknown_edges = unknown_edges + 1;
    for (int i = 0; i < 10; i++) if ($isunknown(value[i])) last_unknown[i] = $realtime;
    if (unknown_edges <= 5) $error("unknown control output at a %s edge:%s", where, unknown_names(value));
  endfunction

  // the netlist starts from X, seen before the first clock edge
  initial begin
    #100ps;
    start_unknown = 0;
    for (int i = 0; i < 10; i++) if ($isunknown(control[i])) start_unknown = start_unknown + 1;
    $display("GATE start: %0d of 10 control outputs unknown at %0.3f ns:%s", start_unknown, $realtime,
             unknown_names(control));
  end

  // time from which every control output stayed known
  always @(control) begin
    if ($isunknown(control)) known_since = -1.0;
    else if (known_since < 0.0) known_since = $realtime;
  end

  // every control output known from the end of the reset sequence on
  always @(posedge settled) begin
    settled_at = $realtime;
    $display("GATE resets released at %0.3f ns, control outputs %b:%s", $realtime, control,
             unknown_names(control));
  end

  clk_rise_known: assert property (@(posedge clk) disable iff (!settled) !$isunknown(control))
    else unknown_at("rising clk", $sampled(control));

  clk_fall_known: assert property (@(negedge clk) disable iff (!settled) !$isunknown(control))
    else unknown_at("falling clk", $sampled(control));

  hclk_rise_known: assert property (@(posedge hclk) disable iff (!settled) !$isunknown(control))
    else unknown_at("rising hclk", $sampled(control));

  always @(posedge clk) if (settled) clk_edges <= clk_edges + 1;

  always @(negedge clk) if (settled) clk_falls <= clk_falls + 1;

  always @(posedge hclk) if (settled) hclk_edges <= hclk_edges + 1;

  final begin
    string late;
    late = "";
    for (int i = 9; i >= 0; i--)
      if (last_unknown[i] >= 0.0) late = {late, $sformatf(" %s (last at %0.3f ns)", names[i], last_unknown[i])};
    $display("GATE checked %0d rising and %0d falling clk edges and %0d rising hclk edges after the resets",
             clk_edges, clk_falls, hclk_edges);
    $display("GATE %0d edges with an unknown control output; unknown after the resets:%s", unknown_edges,
             late == "" ? " none" : late);
    if (known_since >= 0.0)
      $display("GATE control outputs all known since %0.3f ns, resets released at %0.3f ns, run ended at %0.3f ns",
               known_since, settled_at, $realtime);
    else
      $display("GATE control outputs unknown at the end, resets released at %0.3f ns, run ended at %0.3f ns",
               settled_at, $realtime);
    if (start_unknown > 0 && settled_at >= 0.0 && clk_edges > 0 && hclk_edges > 0 && unknown_edges == 0)
      $display("GATE CHECK PASS");
    else
      $display("GATE CHECK FAIL");
  end

endmodule
