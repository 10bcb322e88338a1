module pvb_bank_mem
  import pvb_pkg::*;
(
  input  logic                      clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      reset_n,
  input  logic                      clear_request,
  input  logic                      acc_read,
  input  logic                      count_read,
  input  logic                      write_request,
  input  logic [BEAT_W-1:0]         request_beat,
  input  logic [VOXEL_W-1:0]        request_voxel,
  input  logic [16*LANES-1:0]       request_lanes,
  input  logic                      stage_acc,
  input  logic                      stage_read,
  input  logic [VOXEL_W-1:0]        stage_voxel,
  input  logic                      acc_write,
  input  logic [CHANNELS*SUM_W-1:0] sum_write_data,
  input  logic [31:0]               count_write_data,
  output logic [CHANNELS*SUM_W-1:0] write_word,
  output logic [CHANNELS*SUM_W-1:0] sum_read_data,
  output logic [31:0]               count_read_data
);

  localparam int PAIRS = 4;
  localparam int HALF_W = 8 * SUM_W;

  logic                             last_beat;
  logic                             write_last;
  logic [PAIRS-1:0]                 sum_read;
  logic [PAIRS-1:0]                 sum_write;
  logic [PAIRS-1:0]                 read_select_q;
  logic [7:0]                       sum_address;
  logic [16*LANES-1:0]              beat_data [BEATS];
  logic [HALF_W-1:0]                sum_out [2*PAIRS];
  logic                             count_read_enable;
  logic                             count_write;
  logic [7:0]                       count_address;

  // grid-in beats
  assign last_beat = request_beat == BEAT_W'(BEATS - 1);
  assign write_last = write_request & last_beat;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    if (b < BEATS - 1) begin : g_staged
      logic                staging_enable;
      logic                staging_clk;
      logic [16*LANES-1:0] staged;

      assign staging_enable = (write_request & (request_beat == BEAT_W'(b))) | ~reset_n;

      pvb_icg u_staging_gate (
        .clk         (clk),
        .enable      (staging_enable),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        staged <= request_lanes;
      end

      assign beat_data[b] = staged;
    end else begin : g_current
      assign beat_data[b] = request_lanes;
    end
  end

  // channel k from beat k / HALF_LANES of its column
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    localparam int INDEX = k % 8;
    localparam int BEAT = INDEX / HALF_LANES;
    localparam int LANE = (k < 8) ? INDEX % HALF_LANES : HALF_LANES + INDEX % HALF_LANES;
    assign write_word[SUM_W*k +: SUM_W] = beat_data[BEAT][SUM_W*LANE +: SUM_W];
  end

  // sum enables and address
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_enable
    assign sum_read[p] = (acc_read & (request_voxel[9:8] == 2'(p))) | (stage_read & (stage_voxel[9:8] == 2'(p)));
    assign sum_write[p] = clear_request | (write_last & (request_voxel[9:8] == 2'(p))) | (acc_write & (stage_voxel[9:8] == 2'(p)));
  end

  assign sum_address = (stage_acc | stage_read) ? stage_voxel[7:0] : request_voxel[7:0];

  // sum memories, number {pair, half}
  for (genvar n = 0; n < 2 * PAIRS; n++) begin : g_sum
    pvb_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sum_read[n/2] | sum_write[n/2]),
      .write      (sum_write[n/2]),
      .address    (sum_address),
      .write_data (sum_write_data[HALF_W*(n%2) +: HALF_W]),
      .read_data  (sum_out[n])
    );
  end

  // read pair, one-hot, so that an idle macro never reaches the output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_q <= '0;
    end else begin
      read_select_q <= sum_read;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_comb begin
      sum_read_data[HALF_W*h +: HALF_W] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        sum_read_data[HALF_W*h +: HALF_W] |= {HALF_W{read_select_q[p]}} & sum_out[2*p+h];
      end
    end
  end

  // count memory
  assign count_read_enable = acc_read | count_read;
  assign count_write = clear_request | acc_write;

  always_comb begin
    if (stage_acc) begin
      count_address = stage_voxel[9:2];
    end else if (clear_request) begin
      count_address = request_voxel[7:0];
    end else begin
      count_address = request_voxel[9:2];
    end
  end

  pvb_sram_256x32 u_count (
    .clk        (clk),
    .enable     (count_read_enable | count_write),
    .write      (count_write),
    .address    (count_address),
    .write_data (count_write_data),
    .read_data  (count_read_data)
  );

  // single-port rule
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic rules_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= reset_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      rules_armed <= 1'b1;
    end
    if (reset_n && rules_armed) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (!(sum_read[p] && sum_write[p])) else $error("sum memory pair %0d read and written in one cycle", p);
      end
      assert (!(count_read_enable && count_write)) else $error("count memory read and written in one cycle");
      assert (!((clear_request || write_last) && (|read_select_q))) else $error("sum memory read data in a clear or grid-in write cycle");
    end
  end
`endif

endmodule
