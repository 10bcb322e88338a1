module scan_flop_check;

  logic       clk = 1'b0;
  logic       d;
  logic       se;
  logic       si;
  logic [3:0] kit;
  logic       model;
  int         errors = 0;

  SDFHx1_ASAP7_75t_R u_x1 (.QN(kit[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R u_x2 (.QN(kit[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R u_x3 (.QN(kit[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R u_x4 (.QN(kit[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  scan_flop u_model (.QN(model), .D(d), .SE(se), .SI(si), .CLK(clk));

  // every input combination, twice over, in a scrambled order
  initial begin
    for (int step = 0; step < 64; step++) begin
      {d, se, si} = 3'((step * 5 + step / 8) % 8);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (kit !== {4{model}} || model !== !(se ? si : d)) begin
        errors++;
        $display("SCAN FLOP MISMATCH d %b se %b si %b: kit %b, model %b", d, se, si, kit, model);
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FLOP FAIL");
    end
    $display("SCAN FLOP PASS");
    $finish;
  end

endmodule
