module pvb_point_in
  import pvb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                phase_init,
  input  logic                scatter,
  input  logic                devox,
  input  logic                port_enable,
  input  logic [2:0][2:0]     dim_log,
  input  logic [2:0][15:0]    scale,
  input  logic [2:0][33:0]    offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                tvalid,
  input  logic                tlast,
  output logic                tready,
  input  logic                advance,
  output logic                accepted,
  output logic                done,
  output logic                busy,
  output logic                head_valid,
  output logic [2:0][5:0]     head_index,
  output logic [2:0][7:0]     head_frac,
  output logic [2:0]          head_edge,
  output logic                head_outside,
  output logic                head_last,
  output logic [127:0]        head_features
);

  localparam int GAP_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam logic [GAP_W-1:0] GAP_LAST = GAP_W'(BEATS - 1);

  logic                  take;
  logic                  done_next;
  logic                  skid_next;
  logic [GAP_W-1:0]      gap;
  logic [GAP_W-1:0]      gap_next;
  logic                  ready_next;
  logic                  skid_clk;
  logic                  input_clk;
  logic                  product_clk;
  logic                  head_clk;

  logic                  skid_valid;
  logic [47:0]           skid_coord;
  logic [127:0]          skid_features;
  logic                  skid_last;
  logic                  input_valid;
  logic [47:0]           input_coord;
  logic [127:0]          input_features;
  logic                  input_last;
  logic                  product_valid;
  logic [2:0][15:0]      scale_q;
  logic [2:0][33:0]      offset_q;
  logic [2:0][24:0]      product_low;
  logic [2:0][24:0]      product_high;
  logic [127:0]          product_features;
  logic                  product_last;

  logic [2:0][21:0]      outside_mask_q;
  logic [2:0][21:0]      clamp_mask_q;

  logic [2:0][33:0]      difference;
  logic [2:0][22:0]      half;
  logic [2:0][6:0]       half_up;
  logic [2:0][21:0]      whole;
  logic [2:0]            outside;
  logic [2:0]            clamp_low;
  logic [2:0]            clamp_high;
  logic [2:0][5:0]       index;
  logic [2:0][7:0]       frac;

  assign take = tvalid & tready;
  assign busy = skid_valid | input_valid | product_valid | head_valid;

  // ready for the next cycle
  always_comb begin
    done_next = done | (take & tlast);
    skid_next = !advance & (skid_valid | take);
    gap_next = '0;
    if (take) begin
      gap_next = GAP_LAST;
    end else if (gap != '0) begin
      gap_next = gap - 1'b1;
    end
    ready_next = port_enable & !done_next & !skid_next & (scatter | (devox & (gap_next == '0)));
  end

  // port state
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      tready <= 1'b0;
      done <= 1'b0;
      gap <= '0;
      accepted <= 1'b0;
    end else begin
      tready <= ready_next;
      done <= done_next;
      gap <= gap_next;
      accepted <= take;
    end
  end

  // skid entry, filled while the pipeline holds
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  pvb_icg u_skid_gate (
    .clk         (clk),
    .enable      (take & !advance),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_coord <= tdata[47:0];
    skid_features <= tdata[175:48];
    skid_last <= tlast;
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= skid_valid | take;
    end
  end

  pvb_icg u_input_gate (
    .clk         (clk),
    .enable      (advance & (skid_valid | take)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (skid_valid) begin
      input_coord <= skid_coord;
      input_features <= skid_features;
      input_last <= skid_last;
    end else begin
      input_coord <= tdata[47:0];
      input_features <= tdata[175:48];
      input_last <= tlast;
    end
  end

  // scale multiply
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= input_valid;
    end
  end

  pvb_icg u_product_gate (
    .clk         (clk),
    .enable      (advance & input_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // copies of the phase's scale and offset beside the multipliers
  always_ff @(posedge clk) begin
    if (phase_init) begin
      scale_q <= scale;
      offset_q <= offset;
    end
  end

  // grid bounds as masks, 2 dim - 1 for the rounded voxel and dim - 1 for the clamp
  always_ff @(posedge clk) begin
    if (phase_init) begin
      for (int a = 0; a < 3; a++) begin
        outside_mask_q[a] <= (22'd2 << dim_log[a]) - 22'd1;
        clamp_mask_q[a] <= (22'd1 << dim_log[a]) - 22'd1;
      end
    end
  end

  // coordinate times each byte of the scale; the two halves meet in the next stage
  always_ff @(posedge product_clk) begin
    for (int a = 0; a < 3; a++) begin
      product_low[a] <= signed'(input_coord[16*a +: 16]) * signed'({1'b0, scale_q[a][7:0]});
      product_high[a] <= signed'(input_coord[16*a +: 16]) * signed'({1'b0, scale_q[a][15:8]});
    end
    product_features <= input_features;
    product_last <= input_last;
  end

  // offset, rounding, bounds and clamp
  // The difference is 16 u, so a voxel is 4096 of it; the rounded voxel is half of
  // (difference >>> 11) + 1, and outside the grid is half below -1 or at 2 dim - 1 and above.
  // Each bound is all ones below a power of two, so a value reaches it when it has a bit above
  // the mask or every bit of the mask.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      difference[a] = {{1{product_high[a][24]}}, product_high[a], 8'd0} + {{9{product_low[a][24]}}, product_low[a]} - offset_q[a];
      half[a] = difference[a][33:11];
      half_up[a] = half[a][6:0] + 7'd1;
      whole[a] = difference[a][33:12];
      outside[a] = (half[a][22] & !(&half[a])) | (!half[a][22] & ((|(half[a][21:0] & ~outside_mask_q[a])) | (&(half[a][21:0] | ~outside_mask_q[a]))));
      clamp_low[a] = difference[a][33];
      clamp_high[a] = !difference[a][33] & ((|(whole[a] & ~clamp_mask_q[a])) | (&(whole[a] | ~clamp_mask_q[a])));
      frac[a] = (clamp_low[a] | clamp_high[a]) ? 8'd0 : difference[a][11:4];
      if (!devox) begin
        index[a] = half_up[a][6:1];
      end else if (clamp_low[a]) begin
        index[a] = 6'd0;
      end else if (clamp_high[a]) begin
        index[a] = clamp_mask_q[a][5:0];
      end else begin
        index[a] = whole[a][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= product_valid;
    end
  end

  pvb_icg u_head_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_index <= index;
    head_frac <= frac;
    head_edge <= clamp_high;
    head_outside <= |outside;
    head_features <= product_features;
    head_last <= product_last;
  end

  // handshake checks
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed && !phase_init) begin
      assert (!(take && skid_valid)) else $error("point taken while the skid entry is full");
    end
  end
`endif

endmodule
