module pvb_grid_in
  import pvb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  phase_init,
  input  logic                  active,
  input  logic [2:0][2:0]       dim_log,
  input  logic [255:0]          gin_tdata,
  input  logic                  gin_tvalid,
  input  logic                  gin_tlast,
  output logic                  gin_tready,
  output logic                  request_valid,
  output logic [2:0]            request_bank,
  output logic [VOXEL_W-1:0]    request_voxel,
  output logic [BEAT_W-1:0]     request_beat,
  output logic [16*LANES-1:0]   request_data,
  output logic                  issued_all,
  output logic                  tlast_error
);

  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BEATS - 1);

  logic                      take;
  logic                      take_q;
  logic                      tlast_q;
  logic                      expected_last_q;
  logic [13:0]               counted;
  logic [13:0]               taken;
  logic [13:0]               total;
  logic                      taken_all;
  logic                      taken_last;
  logic                      skid_valid;
  logic                      skid_next;
  logic [255:0]              skid_data;
  logic                      hold_valid;
  logic [255:0]              hold_data;
  logic [BEAT_W-1:0]         beat;
  logic                      advance;
  logic [2:0][5:0]           position;
  logic [2:0][5:0]           position_last;
  logic [2:0]                at_last;
  logic [3:0]                y_shift;
  logic [3:0]                z_shift;
  logic [VOXEL_W-1:0]        voxel;
  logic [16*LANES-1:0]       lanes;
  logic                      hold_clk;
  logic                      request_clk;

  assign take = gin_tvalid & gin_tready;
  assign advance = !hold_valid | (beat == LAST_BEAT);

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      position_last[a] = 6'((7'd1 << dim_log[a]) - 7'd1);
      at_last[a] = position[a] == position_last[a];
    end
    y_shift = {1'b0, dim_log[0]} - 4'd1;
    z_shift = {1'b0, dim_log[0]} + {1'b0, dim_log[1]} - 4'd2;
    voxel = VOXEL_W'(position[0][5:1]) | (VOXEL_W'(position[1][5:1]) << y_shift) | (VOXEL_W'(position[2][5:1]) << z_shift);
    total = 14'd1 << ({1'b0, dim_log[0]} + {1'b0, dim_log[1]} + {1'b0, dim_log[2]});
    taken = counted + 14'(take_q);
    skid_next = !advance & (skid_valid | take);
  end

  // stream input with a skid entry
  // The handshake arrives over the partitions from the north pins and feeds only a few flops and
  // gates, so beats are counted and their tlast checked a cycle after they are taken.
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      gin_tready <= 1'b0;
      take_q <= 1'b0;
      counted <= '0;
      taken_all <= 1'b0;
      taken_last <= 1'b0;
      hold_valid <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      gin_tready <= active & !skid_next & !taken_all & !(take & taken_last);
      take_q <= take;
      counted <= taken;
      if (take) begin
        taken_all <= taken_last;
        taken_last <= taken + 14'd2 == total;
      end
      if (advance) begin
        hold_valid <= skid_valid | take;
      end
      if (take_q && (tlast_q != expected_last_q)) begin
        tlast_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tlast_q <= gin_tlast;
    expected_last_q <= taken_last;
  end

  // The gate opens on the registered ready rather than on the handshake, whose valid comes late
  // over the partitions. A beat loaded without its valid is never read, as hold_valid stays low.
  pvb_icg u_hold_gate (
    .clk         (clk),
    .enable      (advance & (skid_valid | gin_tready)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // skid entry, for a beat taken while the hold register still sends the one before
  // With one beat a voxel the hold register takes a beat in every cycle, so it needs none.
  if (BEATS > 1) begin : gen_skid
    logic skid_clk;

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
      skid_data <= gin_tdata;
    end
  end else begin : gen_no_skid
    assign skid_valid = 1'b0;
    assign skid_data = '0;
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= skid_valid ? skid_data : gin_tdata;
  end

  // channels of the current beat, west column then east column
  always_comb begin
    lanes = '0;
    for (int j = 0; j < HALF_LANES; j++) begin
      for (int b = 0; b < BEATS; b++) begin
        if (beat == BEAT_W'(b) && b * HALF_LANES + j < 8) begin
          lanes[16*j +: 16] = hold_data[16*(b * HALF_LANES + j) +: 16];
          lanes[16*(HALF_LANES + j) +: 16] = hold_data[16*(8 + b * HALF_LANES + j) +: 16];
        end
      end
    end
  end

  // write beats, BEATS per voxel
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      request_valid <= 1'b0;
      beat <= '0;
      position <= '0;
      issued_all <= 1'b0;
    end else begin
      request_valid <= hold_valid;
      if (hold_valid) begin
        beat <= (beat == LAST_BEAT) ? '0 : beat + 1'b1;
      end
      if (hold_valid && beat == LAST_BEAT) begin
        position[0] <= at_last[0] ? 6'd0 : position[0] + 6'd1;
        if (at_last[0]) begin
          position[1] <= at_last[1] ? 6'd0 : position[1] + 6'd1;
        end
        if (at_last[0] && at_last[1]) begin
          position[2] <= position[2] + 6'd1;
        end
        if (&at_last) begin
          issued_all <= 1'b1;
        end
      end
    end
  end

  pvb_icg u_request_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_bank <= {position[2][0], position[1][0], position[0][0]};
    request_voxel <= voxel;
    request_beat <= beat;
    request_data <= lanes;
  end

  // stream checks
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed && !phase_init) begin
      assert (!(take && skid_valid)) else $error("grid beat taken while the skid entry is full");
      assert (taken <= total) else $error("more grid beats taken than voxels");
    end
  end
`endif

endmodule
