module pvb_xbar
  import pvb_pkg::*;
#(
  parameter int CREDITS = 13
) (
  input  logic                          clk,
  input  logic                          point_clk,
  input  logic [3:0]                    slice_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          phase_init,
  input  logic                          scatter,
  input  logic                          devox,
  input  logic                          credit_return,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0][2:0]               dim_log,
  /* verilator lint_on UNUSEDSIGNAL */

  // heads of the two point pipelines
  input  logic [1:0]                    head_valid,
  input  logic [1:0][2:0][5:0]          head_index,
  input  logic [2:0][7:0]               head_frac,
  input  logic [2:0]                    head_edge,
  input  logic [1:0]                    head_outside,
  input  logic [1:0][127:0]             head_features,
  input  logic                          head_last,
  output logic [1:0]                    advance,
  output logic [1:0]                    outside_count,
  output logic                          conflict,
  output logic                          busy,
  output logic                          devox_sent,
  output logic                          devox_last,

  // grid and clear requests
  input  logic                          clear_valid,
  input  logic [7:0]                    clear_address,
  input  logic                          average_valid,
  input  logic [2:0]                    average_bank,
  input  logic [VOXEL_W-1:0]            average_voxel,
  input  logic                          write_valid,
  input  logic [2:0]                    write_bank,
  input  logic [VOXEL_W-1:0]            write_voxel,
  input  logic [BEAT_W-1:0]             write_beat,
  input  logic [16*LANES-1:0]           write_data,

  // bank requests
  output logic [7:0]                    bank_rst_n,
  output logic [7:0]                    req_valid,
  output logic [7:0][2:0]               req_op,
  output logic [7:0][VOXEL_W-1:0]       req_voxel,
  output logic [7:0][BEAT_W-1:0]        req_beat,
  output logic [7:0][2:0][FRAC_W-1:0]   req_frac,
  output logic [7:0][2:0]               req_sel,
  output logic [7:0]                    req_outside,
  output logic [7:0][REQ_DATA_W-1:0]    req_data
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(CREDITS);
  localparam int GAP_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam logic [GAP_W-1:0] GAP_LAST = GAP_W'(BEATS - 1);

  logic [CREDIT_W-1:0]         credit;
  logic                        credit_return_q;
  logic                        devox_issue;
  logic [GAP_W-1:0]            devox_gap;
  logic [1:0][2:0]             bank;
  logic [1:0]                  in_grid;
  logic [1:0]                  blocked;
  logic [1:0]                  want;
  logic                        clash;
  logic [1:0]                  issue;
  logic [1:0]                  grant;
  logic                        prefer_second;
  logic [1:0]                  previous_valid;
  logic [1:0][2:0][5:0]        previous_index;
  logic [1:0][2:0]             previous_bank;
  logic [3:0]                  y_shift;
  logic [3:0]                  z_shift;
  logic [1:0][2:0][VOXEL_W-1:0] part_high;
  logic [2:0][VOXEL_W-1:0]     part_low;
  logic [2:0][5:0]             index_up;

  logic [1:0]                  cast_valid;
  logic [1:0][7:0]             cast_hit;
  logic [1:0][2:0][VOXEL_W-1:0] cast_high;
  logic [1:0][127:0]           cast_features;
  logic                        cast_devox;
  logic [2:0][VOXEL_W-1:0]     cast_low;
  logic [2:0][FRAC_W-1:0]      cast_frac;
  logic [2:0]                  cast_odd;
  logic [2:0]                  cast_edge;
  logic                        cast_outside;

  logic                        command_valid;
  logic [7:0]                  command_bank;
  logic [2:0]                  command_op;
  logic [VOXEL_W-1:0]          command_voxel;
  logic [3:0]                  bank_reset_q;

  // scatter slot rules
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bank[p] = {head_index[p][2][0], head_index[p][1][0], head_index[p][0][0]};
      in_grid[p] = head_valid[p] & !head_outside[p];
      blocked[p] = 1'b0;
      for (int q = 0; q < 2; q++) begin
        if (previous_valid[q] && previous_bank[q] == bank[p] && previous_index[q] != head_index[p]) begin
          blocked[p] = 1'b1;
        end
      end
      want[p] = scatter & in_grid[p] & !blocked[p];
    end
    clash = in_grid[0] & in_grid[1] & (bank[0] == bank[1]);
    issue[0] = want[0] & !(clash & want[1] & prefer_second);
    issue[1] = want[1] & !(clash & want[0] & !prefer_second);
    devox_issue = devox & head_valid[0] & ((credit != '0) | credit_return_q) & (devox_gap == '0);
    grant[0] = devox ? devox_issue : (!in_grid[0] | issue[0]);
    grant[1] = devox | !in_grid[1] | issue[1];
    advance[0] = !head_valid[0] | grant[0];
    advance[1] = !head_valid[1] | grant[1];
  end

  // voxel index parts, shifted by the grid dimensions
  always_comb begin
    y_shift = {1'b0, dim_log[0]} - 4'd1;
    z_shift = {1'b0, dim_log[0]} + {1'b0, dim_log[1]} - 4'd2;
    for (int p = 0; p < 2; p++) begin
      part_high[p][0] = VOXEL_W'(head_index[p][0][5:1]);
      part_high[p][1] = VOXEL_W'(head_index[p][1][5:1]) << y_shift;
      part_high[p][2] = VOXEL_W'(head_index[p][2][5:1]) << z_shift;
    end
    for (int a = 0; a < 3; a++) begin
      index_up[a] = {1'b0, head_index[0][a][5:1]} + {5'd0, head_index[0][a][0]};
    end
    part_low[0] = VOXEL_W'(index_up[0]);
    part_low[1] = VOXEL_W'(index_up[1]) << y_shift;
    part_low[2] = VOXEL_W'(index_up[2]) << z_shift;
  end

  // broadcast registers at the west end
  always_ff @(posedge point_clk) begin
    if (!rst_n) begin
      cast_valid <= '0;
      cast_hit <= '0;
      cast_devox <= 1'b0;
      previous_valid <= '0;
      prefer_second <= 1'b0;
      outside_count <= '0;
      conflict <= 1'b0;
    end else begin
      cast_valid <= issue;
      cast_hit[0] <= issue[0] ? 8'd1 << bank[0] : 8'd0;
      cast_hit[1] <= issue[1] ? 8'd1 << bank[1] : 8'd0;
      cast_devox <= devox_issue;
      previous_valid <= issue;
      if (clash && want[0] && want[1]) begin
        prefer_second <= !prefer_second;
      end
      outside_count <= 2'({1'b0, ((scatter & head_valid[0]) | devox_issue) & head_outside[0]} + {1'b0, scatter & head_valid[1] & head_outside[1]});
      conflict <= scatter & ((in_grid[0] & !issue[0]) | (in_grid[1] & !issue[1]));
    end
  end

  always_ff @(posedge point_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (issue[p]) begin
        previous_index[p] <= head_index[p];
        previous_bank[p] <= bank[p];
        cast_high[p] <= part_high[p];
        cast_features[p] <= head_features[p];
      end
    end
    if (devox_issue) begin
      cast_high[0] <= part_high[0];
      cast_low <= part_low;
      cast_frac <= head_frac;
      cast_odd <= {head_index[0][2][0], head_index[0][1][0], head_index[0][0][0]};
      cast_edge <= head_edge;
      cast_outside <= head_outside[0];
      devox_last <= head_last;
    end
  end

  assign busy = |cast_valid | cast_devox;
  assign devox_sent = cast_devox;

  // devox credits, one entry of the feature queue for each point sent to the banks, and
  // the bank's spacing of BEATS cycles, kept here as points may wait for a credit
  always_ff @(posedge point_clk) begin
    if (!rst_n || phase_init) begin
      credit <= CREDIT_FULL;
      credit_return_q <= 1'b0;
      devox_gap <= '0;
    end else begin
      credit <= credit + CREDIT_W'(credit_return_q) - CREDIT_W'(devox_issue);
      credit_return_q <= credit_return;
      if (devox_issue) begin
        devox_gap <= GAP_LAST;
      end else if (devox_gap != '0) begin
        devox_gap <= devox_gap - 1'b1;
      end
    end
  end

  // clear, average and write requests
  always_comb begin
    command_valid = clear_valid | average_valid | write_valid;
    if (clear_valid) begin
      command_bank = 8'hff;
      command_op = OP_CLEAR;
      command_voxel = VOXEL_W'(clear_address);
    end else if (average_valid) begin
      command_bank = 8'd1 << average_bank;
      command_op = OP_AVG;
      command_voxel = average_voxel;
    end else begin
      command_bank = 8'd1 << write_bank;
      command_op = OP_WRITE;
      command_voxel = write_voxel;
    end
  end

  // column slices: bank c in the south row, bank c + 4 in the north row
  for (genvar c = 0; c < 4; c++) begin : gen_slice

    // registered core reset, one flop for both banks of the column
    always_ff @(posedge clk) begin
      bank_reset_q[c] <= rst_n;
    end

    assign bank_rst_n[c] = bank_reset_q[c];
    assign bank_rst_n[c + 4] = bank_reset_q[c];

    for (genvar row = 0; row < 2; row++) begin : gen_bank
      localparam int K = c + 4 * row;
      localparam logic [2:0] PARITY = 3'(K);

      logic first_hit;
      logic second_hit;
      logic command_hit;
      logic any_hit;
      logic [VOXEL_W-1:0] corner_voxel;
      logic corner_outside;

      assign first_hit = cast_hit[0][K];
      assign second_hit = cast_hit[1][K];
      assign command_hit = command_valid & command_bank[K];
      assign any_hit = first_hit | second_hit | cast_devox | command_hit;

      // this bank's corner of the devox cell
      always_comb begin
        corner_voxel = '0;
        corner_outside = cast_outside;
        for (int a = 0; a < 3; a++) begin
          if (PARITY[a]) begin
            corner_voxel = corner_voxel | cast_high[0][a];
          end else begin
            corner_voxel = corner_voxel | cast_low[a];
            corner_outside = corner_outside | cast_edge[a];
          end
        end
      end

      logic                  valid_q;
      logic [2:0]            op_q;
      logic [VOXEL_W-1:0]    voxel_q;
      logic [BEAT_W-1:0]     beat_q;
      logic [2:0][FRAC_W-1:0] frac_q;
      logic [2:0]            sel_q;
      logic                  outside_q;
      logic [REQ_DATA_W-1:0] data_q;
      logic                  request_clk;

      always_ff @(posedge slice_clk[c]) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= any_hit;
        end
      end

      pvb_icg u_request_gate (
        .clk         (slice_clk[c]),
        .enable      (any_hit),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
      );

      always_ff @(posedge request_clk) begin
        if (first_hit) begin
          op_q <= OP_ACC;
          voxel_q <= cast_high[0][0] | cast_high[0][1] | cast_high[0][2];
          data_q <= REQ_DATA_W'(cast_features[0]);
        end else if (second_hit) begin
          op_q <= OP_ACC;
          voxel_q <= cast_high[1][0] | cast_high[1][1] | cast_high[1][2];
          data_q <= REQ_DATA_W'(cast_features[1]);
        end else if (cast_devox) begin
          op_q <= OP_DEVOX;
          voxel_q <= corner_voxel;
          frac_q <= cast_frac;
          sel_q <= cast_odd ^ PARITY;
          outside_q <= corner_outside;
        end else begin
          op_q <= command_op;
          voxel_q <= command_voxel;
          beat_q <= write_beat;
          data_q <= REQ_DATA_W'(write_data);
        end
      end

      assign req_valid[K] = valid_q;
      assign req_op[K] = op_q;
      assign req_voxel[K] = voxel_q;
      assign req_beat[K] = beat_q;
      assign req_frac[K] = frac_q;
      assign req_sel[K] = sel_q;
      assign req_outside[K] = outside_q;
      assign req_data[K] = data_q;

    end

  end

  // slot checks
`ifndef SYNTHESIS
  // Checked only after a reset of four cycles or more has cleared the pipeline, so that a
  // random start state before reset raises no false failure.
  int unsigned reset_run = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge point_clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(issue[0] && issue[1] && bank[0] == bank[1])) else $error("two scatter points issued to one bank");
      assert (!(devox && scatter)) else $error("devox and scatter phases overlap");
      assert (!(credit == CREDIT_FULL && credit_return_q && !devox_issue)) else $error("devox credit returned above its limit");
    end
  end
`endif

endmodule
