module pvb_bank_accum
  import pvb_pkg::*;
(
  input  logic                      clk,
  input  logic                      feature_clk,
  input  logic                      result_clk,
  input  logic                      reset_n,
  input  logic [CHANNELS*FEATURE_W-1:0] request_features,
  input  logic                      stage_acc,
  input  logic                      stage_forward,
  input  logic [1:0]                stage_byte,
  input  logic                      write_request,
  input  logic [CHANNELS*SUM_W-1:0] write_word,
  input  logic [CHANNELS*SUM_W-1:0] sum_read_data,
  input  logic [31:0]               count_read_data,
  output logic [CHANNELS*SUM_W-1:0] sum_write_data,
  output logic [31:0]               count_write_data,
  output logic                      write_enable,
  output logic                      saturated
);

  logic [CHANNELS*FEATURE_W-1:0] feature_q;
  logic [CHANNELS*SUM_W-1:0]     sum_q;
  logic [31:0]                   count_q;
  logic [CHANNELS*SUM_W-1:0]     old_sum;
  logic [31:0]                   old_count;
  logic [COUNT_W-1:0]            count;
  logic                          full;
  logic [31:0]                   new_count;

  // features of the point being added
  always_ff @(posedge feature_clk) begin
    feature_q <= request_features;
  end

  // Forward mux. The read data is zero in a forward cycle, as no sum memory was read in the
  // cycle before, so the forward register joins the one-hot read mux as a further input.
  assign old_sum = sum_read_data | ({CHANNELS*SUM_W{stage_forward}} & sum_q);
  assign old_count = stage_forward ? count_q : count_read_data;

  // Channel adds. A grid-in or clear write passes through the same adders with zero read
  // data, so the write data has no mux behind the adders.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    logic [SUM_W-1:0] feature;
    logic [SUM_W-1:0] addend;
    assign feature = {{(SUM_W-FEATURE_W){feature_q[FEATURE_W*k+FEATURE_W-1]}}, feature_q[FEATURE_W*k +: FEATURE_W]};
    assign addend = ({SUM_W{stage_acc}} & feature) | ({SUM_W{write_request}} & write_word[SUM_W*k +: SUM_W]);
    assign sum_write_data[SUM_W*k +: SUM_W] = old_sum[SUM_W*k +: SUM_W] + addend;
  end

  // count byte of the voxel
  assign count = old_count[COUNT_W*stage_byte +: COUNT_W];
  assign full = &count;

  // One assignment per count byte. The indexed form becomes a part-select with a negative
  // base once flattened, which Verilator 5.046 reads wrongly in the mutant runs.
  for (genvar b = 0; b < 4; b++) begin : g_count
    assign new_count[COUNT_W*b +: COUNT_W] = (stage_byte == 2'(b)) ? count + COUNT_W'(1) : old_count[COUNT_W*b +: COUNT_W];
  end

  assign count_write_data = {32{stage_acc}} & new_count;
  assign write_enable = stage_acc & ~full;

  // forward register. A dropped point leaves its sums here but keeps the count at 255, so
  // every later update of the voxel through this register is dropped too and never written.
  always_ff @(posedge result_clk) begin
    sum_q <= sum_write_data;
    count_q <= full ? old_count : new_count;
  end

  // dropped point
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= stage_acc & full;
    end
  end

  // forward cycles see no read data
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic rules_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= reset_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      rules_armed <= 1'b1;
    end
    if (reset_n && rules_armed) begin
      assert (!(stage_forward && (|sum_read_data))) else $error("sum memory read data in a forward cycle");
    end
  end
`endif

endmodule
