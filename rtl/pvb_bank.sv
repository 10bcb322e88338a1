module pvb_bank
  import pvb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,
  input  logic                  req_valid,
  input  logic [2:0]            req_op,
  input  logic [VOXEL_W-1:0]    req_voxel,
  input  logic [BEAT_W-1:0]     req_beat,
  input  logic [FRAC_W-1:0]     req_frac_x,
  input  logic [FRAC_W-1:0]     req_frac_y,
  input  logic [FRAC_W-1:0]     req_frac_z,
  input  logic                  req_sel_x,
  input  logic                  req_sel_y,
  input  logic                  req_sel_z,
  input  logic                  req_outside,
  input  logic [REQ_DATA_W-1:0] req_data,
  output logic                  rsp_valid,
  output logic                  rsp_sat,
  output logic [RSP_DATA_W-1:0] rsp_data
);

  localparam int COLUMN_W = LANE_W * HALF_LANES;
  localparam bit STEPPED = BEATS > 1;

  logic                      reset_port_q;
  logic                      reset_n;
  logic                      request_valid_q;
  logic [2:0]                request_op_q;
  logic [VOXEL_W-1:0]        request_voxel_q;
  logic [BEAT_W-1:0]         request_beat_q;
  logic [FRAC_W-1:0]         request_frac_x_q;
  logic [FRAC_W-1:0]         request_frac_y_q;
  logic [FRAC_W-1:0]         request_frac_z_q;
  logic                      request_sel_x_q;
  logic                      request_sel_y_q;
  logic                      request_sel_z_q;
  logic                      request_outside_q;
  logic [REQ_DATA_W-1:0]     request_data_q;
  logic                      clear_request;
  logic                      acc_request;
  logic                      avg_request;
  logic                      write_request;
  logic                      devox_request;
  logic                      forward;
  logic                      acc_read;
  logic                      stage_acc;
  logic                      stage_forward;
  logic                      stage_avg;
  logic                      stage_devox;
  logic [VOXEL_W-1:0]        stage_voxel;
  logic                      fetch_valid;
  logic                      fetch_average;
  logic                      feature_clk;
  logic                      result_clk;
  logic                      front_clk;
  logic                      hold_clk;
  logic                      sums_clk;
  logic [1:0]                column_clk;
  logic [1:0]                response_clk;
  logic [CHANNELS*SUM_W-1:0] sum_read_data;
  logic [31:0]               count_read_data;
  logic [CHANNELS*SUM_W-1:0] sum_write_data;
  logic [31:0]               count_write_data;
  logic [CHANNELS*SUM_W-1:0] write_word;
  logic                      acc_write;
  logic                      saturated;
  logic [24:0]               reciprocal;
  logic [3:0]                reciprocal_shift;
  logic                      operand_valid;
  logic                      lane_valid;
  logic [RSP_DATA_W-1:0]     lanes;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset port register and bank reset
  always_ff @(posedge clk) begin
    reset_port_q <= rst_n;
    reset_n <= reset_port_q;
  end

  // request port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op_q <= req_op;
    request_voxel_q <= req_voxel;
    request_beat_q <= req_beat;
    request_frac_x_q <= req_frac_x;
    request_frac_y_q <= req_frac_y;
    request_frac_z_q <= req_frac_z;
    request_sel_x_q <= req_sel_x;
    request_sel_y_q <= req_sel_y;
    request_sel_z_q <= req_sel_z;
    request_outside_q <= req_outside;
    request_data_q <= req_data;
  end

  // op decode
  assign clear_request = request_valid_q & (request_op_q == OP_CLEAR);
  assign acc_request = request_valid_q & (request_op_q == OP_ACC);
  assign avg_request = request_valid_q & (request_op_q == OP_AVG);
  assign write_request = request_valid_q & (request_op_q == OP_WRITE);
  assign devox_request = request_valid_q & (request_op_q == OP_DEVOX);

  // An update that follows one in the previous cycle is for the same voxel (scatter slot
  // rule), so it skips the read and takes the sums from the forward register.
  assign forward = acc_request & stage_acc;
  assign acc_read = acc_request & ~stage_acc;

  // update and read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_acc <= 1'b0;
      stage_forward <= 1'b0;
      stage_avg <= 1'b0;
      stage_devox <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_average <= 1'b0;
    end else begin
      stage_acc <= acc_request;
      stage_forward <= forward;
      stage_avg <= avg_request;
      stage_devox <= devox_request;
      fetch_valid <= stage_avg | stage_devox;
      fetch_average <= stage_avg;
    end
  end

  always_ff @(posedge clk) begin
    stage_voxel <= request_voxel_q;
  end

  // leaf clock gates, all on while the bank is in reset
  pvb_icg u_feature_gate (
    .clk         (clk),
    .enable      (acc_request | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  pvb_icg u_result_gate (
    .clk         (clk),
    .enable      (stage_acc | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  pvb_icg u_front_gate (
    .clk         (clk),
    .enable      (devox_request | stage_devox | stage_avg | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  pvb_icg u_hold_gate (
    .clk         (clk),
    .enable      (fetch_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  pvb_icg u_sums_gate (
    .clk         (clk),
    .enable      (fetch_valid | (operand_valid & STEPPED) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_column_gate
    pvb_icg u_operand_gate (
      .clk         (clk),
      .enable      (operand_valid | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );

    pvb_icg u_response_gate (
      .clk         (clk),
      .enable      (lane_valid | rsp_valid | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (response_clk[c])
    );
  end

  // memories
  pvb_bank_mem u_mem (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .clear_request    (clear_request),
    .acc_read         (acc_read),
    .count_read       (avg_request),
    .write_request    (write_request),
    .request_beat     (request_beat_q),
    .request_voxel    (request_voxel_q),
    .request_lanes    (request_data_q[16*LANES-1:0]),
    .stage_acc        (stage_acc),
    .stage_read       (stage_avg | stage_devox),
    .stage_voxel      (stage_voxel),
    .acc_write        (acc_write),
    .sum_write_data   (sum_write_data),
    .count_write_data (count_write_data),
    .write_word       (write_word),
    .sum_read_data    (sum_read_data),
    .count_read_data  (count_read_data)
  );

  // scatter accumulate
  pvb_bank_accum u_accum (
    .clk              (clk),
    .feature_clk      (feature_clk),
    .result_clk       (result_clk),
    .reset_n          (reset_n),
    .request_features (request_data_q[CHANNELS*FEATURE_W-1:0]),
    .stage_acc        (stage_acc),
    .stage_forward    (stage_forward),
    .stage_byte       (stage_voxel[1:0]),
    .write_request    (write_request),
    .write_word       (write_word),
    .sum_read_data    (sum_read_data),
    .count_read_data  (count_read_data),
    .sum_write_data   (sum_write_data),
    .count_write_data (count_write_data),
    .write_enable     (acc_write),
    .saturated        (saturated)
  );

  // reciprocal of the count
  pvb_bank_norm u_norm (
    .front_clk        (front_clk),
    .stage_byte       (stage_voxel[1:0]),
    .count_read_data  (count_read_data),
    .reciprocal       (reciprocal),
    .reciprocal_shift (reciprocal_shift)
  );

  // weights and the lane multipliers
  pvb_bank_devox u_devox (
    .clk              (clk),
    .front_clk        (front_clk),
    .hold_clk         (hold_clk),
    .sums_clk         (sums_clk),
    .column_clk       (column_clk),
    .reset_n          (reset_n),
    .request_frac_x   (request_frac_x_q),
    .request_frac_y   (request_frac_y_q),
    .request_frac_z   (request_frac_z_q),
    .request_sel_x    (request_sel_x_q),
    .request_sel_y    (request_sel_y_q),
    .request_sel_z    (request_sel_z_q),
    .request_outside  (request_outside_q),
    .load             (fetch_valid),
    .load_average     (fetch_average),
    .reciprocal       (reciprocal),
    .reciprocal_shift (reciprocal_shift),
    .sum_read_data    (sum_read_data),
    .operand_valid    (operand_valid),
    .lane_valid       (lane_valid),
    .lanes            (lanes)
  );

  // response port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_sat <= 1'b0;
    end else begin
      rsp_valid <= lane_valid;
      rsp_sat <= saturated;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_response
    logic [COLUMN_W-1:0] response_q;

    always_ff @(posedge response_clk[c]) begin
      if (!reset_n || !lane_valid) begin
        response_q <= '0;
      end else begin
        response_q <= lanes[COLUMN_W*c +: COLUMN_W];
      end
    end

    assign rsp_data[COLUMN_W*c +: COLUMN_W] = response_q;
  end

  // request rules of the top
`ifndef SYNTHESIS
  // Checked only after a reset of four cycles or more has cleared the pipeline, so that a
  // random start state before reset raises no false failure.
  int unsigned reset_run = 0;
  logic rules_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= reset_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      rules_armed <= 1'b1;
    end
    if (reset_n && rules_armed) begin
      assert (!(acc_request && stage_acc) || request_voxel_q == stage_voxel) else $error("scatter update for a new voxel in the cycle after an update");
      assert (!((avg_request || devox_request) && (stage_avg || stage_devox) && BEATS > 1)) else $error("average or devoxelization request one cycle after the last");
      assert (!((avg_request || devox_request) && fetch_valid && BEATS > 2)) else $error("average or devoxelization request two cycles after the last");
    end
  end
`endif

endmodule
