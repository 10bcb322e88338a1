module pvb_reduce
  import pvb_pkg::*;
(
  input  logic [3:0]                  slice_clk,
  input  logic                        east_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        phase_init,
  input  logic [7:0]                  rsp_valid,
  input  logic [7:0]                  rsp_sat,
  input  logic [7:0][RSP_DATA_W-1:0]  rsp_data,
  output logic [7:0]                  saturated,
  output logic                        beat_valid,
  output logic [255:0]                beat_data
);

  localparam int BEAT_COUNT_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam logic [BEAT_COUNT_W-1:0] LAST_BEAT = BEAT_COUNT_W'(BEATS - 1);

  logic [3:0]                       column_valid;
  logic [3:0][LANES-1:0][20:0]      column_sum;
  logic [1:0]                       pair_valid;
  logic [1:0][LANES-1:0][21:0]      pair_sum;
  logic                             total_valid;
  logic [LANES-1:0][23:0]           total;
  logic [LANES-1:0][19:0]           shifted;
  logic [LANES-1:0][15:0]           feature;
  logic [BEAT_COUNT_W-1:0]          beat;

  // north plus south bank of each column
  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic                    valid_q;
    logic [1:0]              sat_q;
    logic [LANES-1:0][10:0]  low_sum;
    logic [LANES-1:0][10:0]  high_sum;
    logic [LANES-1:0][10:0]  high_sum_carry;
    logic [LANES-1:0][20:0]  sum_q;

    always_ff @(posedge slice_clk[c]) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        sat_q <= 2'b00;
      end else begin
        valid_q <= rsp_valid[c] | rsp_valid[c + 4];
        sat_q <= {rsp_sat[c + 4], rsp_sat[c]};
      end
    end

    // The responses leave the partitions late in the cycle, so each sum is a carry select: the
    // upper bits are added for both carries while the lower ten form theirs.
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        low_sum[l] = {1'b0, rsp_data[c][20*l +: 10]} + {1'b0, rsp_data[c + 4][20*l +: 10]};
        high_sum[l] = {rsp_data[c][20*l + 19], rsp_data[c][20*l + 10 +: 10]} + {rsp_data[c + 4][20*l + 19], rsp_data[c + 4][20*l + 10 +: 10]};
        high_sum_carry[l] = {rsp_data[c][20*l + 19], rsp_data[c][20*l + 10 +: 10]} + {rsp_data[c + 4][20*l + 19], rsp_data[c + 4][20*l + 10 +: 10]} + 11'd1;
      end
    end

    // response lanes are zero while not valid, so the sums always load
    always_ff @(posedge slice_clk[c]) begin
      for (int l = 0; l < LANES; l++) begin
        sum_q[l] <= {low_sum[l][10] ? high_sum_carry[l] : high_sum[l], low_sum[l][9:0]};
      end
    end

    assign column_valid[c] = valid_q;
    assign column_sum[c] = sum_q;
    assign saturated[c] = sat_q[0];
    assign saturated[c + 4] = sat_q[1];
  end

  // west pair of columns at slice 1, east pair at slice 2
  for (genvar h = 0; h < 2; h++) begin : gen_pair
    logic                    valid_q;
    logic [LANES-1:0][21:0]  sum_q;

    always_ff @(posedge slice_clk[h + 1]) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= column_valid[2 * h] | column_valid[2 * h + 1];
      end
    end

    always_ff @(posedge slice_clk[h + 1]) begin
      for (int l = 0; l < LANES; l++) begin
        sum_q[l] <= {column_sum[2 * h][l][20], column_sum[2 * h][l]} + {column_sum[2 * h + 1][l][20], column_sum[2 * h + 1][l]};
      end
    end

    assign pair_valid[h] = valid_q;
    assign pair_sum[h] = sum_q;
  end

  // final add, rounding and saturation
  always_comb begin
    total_valid = pair_valid[0] | pair_valid[1];
    for (int l = 0; l < LANES; l++) begin
      total[l] = {{2{pair_sum[0][l][21]}}, pair_sum[0][l]} + {{2{pair_sum[1][l][21]}}, pair_sum[1][l]} + 24'd8;
      shifted[l] = total[l][23:4];
      if (shifted[l][19:15] == 5'b00000 || shifted[l][19:15] == 5'b11111) begin
        feature[l] = shifted[l][15:0];
      end else if (shifted[l][19]) begin
        feature[l] = 16'h8000;
      end else begin
        feature[l] = 16'h7fff;
      end
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n || phase_init) begin
      beat <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= total_valid & (beat == LAST_BEAT);
      if (total_valid) begin
        beat <= (beat == LAST_BEAT) ? '0 : beat + 1'b1;
      end
    end
  end

  // lane j of beat b lands in channel b * HALF + j of its column
  for (genvar b = 0; b < BEATS; b++) begin : gen_beat
    logic beat_clk;

    pvb_icg u_gate (
      .clk         (east_clk),
      .enable      (total_valid & (beat == BEAT_COUNT_W'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    for (genvar ch = 0; ch < 16; ch++) begin : gen_channel
      localparam int COLUMN = ch / 8;
      localparam int SLOT = ch % 8;
      localparam int LANE = COLUMN * HALF_LANES + SLOT % HALF_LANES;

      if (SLOT / HALF_LANES == b) begin : gen_lane
        logic [15:0] channel_q;

        always_ff @(posedge beat_clk) begin
          channel_q <= feature[LANE];
        end

        assign beat_data[16*ch +: 16] = channel_q;
      end
    end
  end

endmodule
