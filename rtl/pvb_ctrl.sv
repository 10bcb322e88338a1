module pvb_ctrl
  import pvb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // command from the handshake
  input  logic                cmd_start,
  input  logic [2:0]          cmd_phase,
  input  logic [1:0]          cmd_ports,
  input  logic [2:0]          cfg_lx,
  input  logic [2:0]          cfg_ly,
  input  logic [2:0]          cfg_lz,
  input  logic [15:0]         cfg_origin_x,
  input  logic [15:0]         cfg_origin_y,
  input  logic [15:0]         cfg_origin_z,
  input  logic [15:0]         cfg_scale_x,
  input  logic [15:0]         cfg_scale_y,
  input  logic [15:0]         cfg_scale_z,
  output logic                core_ready,
  output logic                phase_busy,
  output logic [31:0]         cnt_pts0,
  output logic [31:0]         cnt_pts1,
  output logic [31:0]         cnt_outside,
  output logic [31:0]         cnt_saturated,
  output logic [31:0]         cnt_conflict,
  output logic [31:0]         cnt_cycles,
  output logic                tlast_error,

  // phase and configuration to the datapath
  output logic                phase_init,
  output logic                scatter,
  output logic                devox,
  output logic                grid_out,
  output logic                grid_in,
  output logic [1:0]          port_enable,
  output logic [2:0][2:0]     dim_log,
  output logic [2:0][15:0]    scale,
  output logic [2:0][33:0]    offset,
  output logic                clear_valid,
  output logic [7:0]          clear_address,

  // clock gate enables
  output logic [7:0]          bank_enable,
  output logic [3:0]          slice_enable,
  output logic                point_enable,
  output logic                east_enable,
  output logic                grid_out_enable,
  output logic                grid_in_enable,

  // datapath status
  input  logic [1:0]          port_done,
  input  logic [1:0]          port_busy,
  input  logic                xbar_busy,
  input  logic [1:0]          accepted,
  input  logic [1:0]          outside_count,
  input  logic                conflict,
  input  logic [7:0]          saturated,
  input  logic                feature_last_sent,
  input  logic                grid_last_sent,
  input  logic                grid_issued_all,
  input  logic                grid_tlast_error
);

  // The drain covers the bank reset flop, the partition's port register and its
  // deepest pipeline; phases drain the request path and the bank's write-back.
  // The start waits for the serial origin times scale products.
  localparam int RESET_DRAIN = 24;
  localparam int INIT_CYCLES = 17;
  localparam int PHASE_DRAIN = 16;
  localparam int CLOSE_CYCLES = 3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_INIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_CLOSE
  } state_t;

  state_t           state;
  state_t           state_next;
  logic [2:0]       phase;
  logic [1:0]       ports;
  logic [4:0]       timer;
  logic [4:0]       timer_next;
  logic             run_end;
  logic             counting;
  logic [3:0]       saturated_count;
  logic [2:0][33:0] addend;
  logic [4:0]       multiply_step;

  // end of each phase
  always_comb begin
    run_end = 1'b0;
    case (phase)
      PHASE_CLEAR: run_end = clear_valid & (clear_address == 8'hff);
      PHASE_SCATTER: run_end = ((port_done | ~ports) == 2'b11) & (port_busy == 2'b00) & !xbar_busy;
      PHASE_GRID_OUT: run_end = grid_last_sent;
      PHASE_GRID_IN: run_end = grid_issued_all;
      PHASE_DEVOX: run_end = feature_last_sent;
      default: run_end = 1'b1;
    endcase
  end

  always_comb begin
    state_next = state;
    timer_next = (timer != '0) ? timer - 5'd1 : '0;
    case (state)
      STATE_IDLE: begin
        if (cmd_start) begin
          state_next = STATE_INIT;
          timer_next = 5'(INIT_CYCLES);
        end
      end
      STATE_INIT: begin
        if (timer == '0) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (run_end && (phase == PHASE_DEVOX || phase == PHASE_GRID_OUT)) begin
          state_next = STATE_CLOSE;
          timer_next = 5'(CLOSE_CYCLES);
        end else if (run_end) begin
          state_next = STATE_DRAIN;
          timer_next = 5'(PHASE_DRAIN);
        end
      end
      STATE_DRAIN: begin
        if (timer == '0) begin
          state_next = STATE_CLOSE;
          timer_next = 5'(CLOSE_CYCLES);
        end
      end
      STATE_CLOSE: begin
        if (timer == '0) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // phase state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= PHASE_IDLE;
      ports <= 2'b00;
      timer <= 5'(RESET_DRAIN);
      core_ready <= 1'b0;
      phase_busy <= 1'b0;
      phase_init <= 1'b0;
      scatter <= 1'b0;
      devox <= 1'b0;
      grid_out <= 1'b0;
      grid_in <= 1'b0;
      port_enable <= 2'b00;
    end else begin
      state <= state_next;
      timer <= timer_next;
      if (!core_ready && timer == '0) begin
        core_ready <= 1'b1;
      end
      if (state == STATE_IDLE && cmd_start) begin
        phase <= cmd_phase;
        ports <= (cmd_phase == PHASE_DEVOX) ? 2'b01 : cmd_ports;
      end
      phase_busy <= state_next != STATE_IDLE;
      phase_init <= state_next == STATE_INIT;
      scatter <= (state_next == STATE_RUN || state_next == STATE_DRAIN) && phase == PHASE_SCATTER;
      devox <= state_next == STATE_RUN && phase == PHASE_DEVOX;
      grid_out <= state_next == STATE_RUN && phase == PHASE_GRID_OUT;
      grid_in <= state_next == STATE_RUN && phase == PHASE_GRID_IN;
      port_enable <= (state_next == STATE_RUN) ? ports : 2'b00;
    end
  end

  // configuration, held by the handshake from the start of the command
  assign dim_log = {cfg_lz, cfg_ly, cfg_lx};
  assign scale = {cfg_scale_z, cfg_scale_y, cfg_scale_x};

  // origin times scale by shift and add, one scale bit a cycle during the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_step <= 5'd16;
    end else if (state == STATE_IDLE && cmd_start) begin
      offset <= '0;
      addend <= {34'(signed'(cfg_origin_z)), 34'(signed'(cfg_origin_y)), 34'(signed'(cfg_origin_x))};
      multiply_step <= 5'd0;
    end else if (!multiply_step[4]) begin
      for (int a = 0; a < 3; a++) begin
        if (scale[a][multiply_step[3:0]]) begin
          offset[a] <= offset[a] + addend[a];
        end
        addend[a] <= addend[a] << 1;
      end
      multiply_step <= multiply_step + 5'd1;
    end
  end

  // clear sweep over every address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_address <= 8'd0;
    end else if (state == STATE_RUN && phase == PHASE_CLEAR && !(clear_valid && clear_address == 8'hff)) begin
      clear_valid <= 1'b1;
      clear_address <= clear_valid ? clear_address + 8'd1 : 8'd0;
    end else begin
      clear_valid <= 1'b0;
      clear_address <= 8'd0;
    end
  end

  // clock gate enables, on through reset and its drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 8'hff;
      slice_enable <= 4'hf;
      point_enable <= 1'b1;
      east_enable <= 1'b1;
      grid_out_enable <= 1'b1;
      grid_in_enable <= 1'b1;
    end else if (!core_ready) begin
      bank_enable <= 8'hff;
      slice_enable <= 4'hf;
      point_enable <= 1'b1;
      east_enable <= 1'b1;
      grid_out_enable <= 1'b1;
      grid_in_enable <= 1'b1;
    end else if (state == STATE_IDLE && cmd_start) begin
      bank_enable <= 8'hff;
      slice_enable <= 4'hf;
      point_enable <= cmd_phase == PHASE_SCATTER || cmd_phase == PHASE_DEVOX;
      east_enable <= cmd_phase == PHASE_DEVOX || cmd_phase == PHASE_GRID_OUT;
      grid_out_enable <= cmd_phase == PHASE_GRID_OUT;
      grid_in_enable <= cmd_phase == PHASE_GRID_IN;
    end else if (state_next == STATE_IDLE) begin
      bank_enable <= 8'h00;
      slice_enable <= 4'h0;
      point_enable <= 1'b0;
      east_enable <= 1'b0;
      grid_out_enable <= 1'b0;
      grid_in_enable <= 1'b0;
    end
  end

  // counters
  assign counting = state == STATE_RUN || state == STATE_DRAIN;
  assign saturated_count = 4'(saturated[0]) + 4'(saturated[1]) + 4'(saturated[2]) + 4'(saturated[3]) + 4'(saturated[4]) + 4'(saturated[5]) + 4'(saturated[6]) + 4'(saturated[7]);

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_INIT) begin
      cnt_pts0 <= '0;
      cnt_pts1 <= '0;
      cnt_outside <= '0;
      cnt_saturated <= '0;
      cnt_conflict <= '0;
      cnt_cycles <= '0;
      tlast_error <= 1'b0;
    end else if (counting) begin
      cnt_pts0 <= cnt_pts0 + 32'(accepted[0]);
      cnt_pts1 <= cnt_pts1 + 32'(accepted[1]);
      cnt_outside <= cnt_outside + 32'(outside_count);
      cnt_saturated <= cnt_saturated + 32'(saturated_count);
      cnt_conflict <= cnt_conflict + 32'(conflict);
      cnt_cycles <= cnt_cycles + 32'd1;
      if (phase == PHASE_GRID_IN && grid_tlast_error) begin
        tlast_error <= 1'b1;
      end
    end
  end

endmodule
