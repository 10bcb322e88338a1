module pvb_feat_out #(
  parameter int CREDITS = 14,
  parameter int GRID_ENTRIES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          phase_init,
  input  logic          devox,
  input  logic          grid_out,
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic          point_accepted,
  input  logic          point_last,
  output logic [255:0]  ft_tdata,
  output logic          ft_tvalid,
  output logic          ft_tlast,
  input  logic          ft_tready,
  output logic          credit_return,
  output logic          last_sent,
  output logic          grid_valid,
  output logic [255:0]  grid_data,
  input  logic          grid_return
);

  // The ft output register is one of the credited entries. The queue also holds the
  // averages of a grid-out phase, which leave west to the gout stream by credits of its own.
  localparam int DEPTH = CREDITS - 1;
  localparam int POINTER_W = $clog2(CREDITS);
  localparam int COUNT_W = $clog2(CREDITS + 1);
  localparam int GRID_CREDIT_W = $clog2(GRID_ENTRIES + 1);
  localparam logic [POINTER_W-1:0] DEPTH_LAST = POINTER_W'(DEPTH - 1);
  localparam logic [POINTER_W-1:0] CREDIT_LAST = POINTER_W'(CREDITS - 1);
  localparam logic [GRID_CREDIT_W-1:0] GRID_FULL = GRID_CREDIT_W'(GRID_ENTRIES);

  logic [DEPTH-1:0][255:0]   entry;
  logic [POINTER_W-1:0]      write_pointer;
  logic [POINTER_W-1:0]      read_pointer;
  logic [COUNT_W-1:0]        count;
  logic [COUNT_W-1:0]        count_up;
  logic [COUNT_W-1:0]        count_down;
  logic                      empty;
  logic                      arrive;
  logic                      pop;
  logic                      load;
  logic                      drain;
  logic                      push;
  logic [GRID_CREDIT_W-1:0]  grid_credit;
  logic                      point_accepted_q;
  logic                      point_last_q;
  logic [CREDITS-1:0]        last_flag;
  logic [POINTER_W-1:0]      last_write;
  logic [POINTER_W-1:0]      last_read;
  logic [255:0]              head_data;
  logic                      head_last;
  logic                      output_clk;

  assign empty = count == '0;
  assign arrive = (devox | grid_out) & beat_valid;
  assign pop = ft_tvalid & ft_tready;
  assign load = !ft_tvalid | ft_tready;
  assign drain = devox ? load : ((grid_credit != '0) | grid_return);
  assign push = arrive & !(drain & empty);
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  // queue heads
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_data = entry[i];
      end
    end
    for (int i = 0; i < CREDITS; i++) begin
      if (last_read == POINTER_W'(i)) begin
        head_last = last_flag[i];
      end
    end
  end

  // ft output register, filled from the queue or straight from the adder tree
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      ft_tvalid <= 1'b0;
    end else if (load) begin
      ft_tvalid <= devox & (!empty | arrive);
    end
  end

  pvb_icg u_output_gate (
    .clk         (clk),
    .enable      (devox & load & (!empty | arrive)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ft_tdata <= empty ? beat_data : head_data;
  end

  // tlast is on the free clock with a reset, since the output gate stays closed through a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_tlast <= 1'b0;
    end else if (devox & load & (!empty | arrive)) begin
      ft_tlast <= head_last;
    end
  end

  // averages to the gout stream
  assign grid_valid = grid_out & drain & (!empty | arrive);
  assign grid_data = empty ? beat_data : head_data;

  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      grid_credit <= GRID_FULL;
    end else begin
      if (grid_valid && !grid_return) begin
        grid_credit <= grid_credit - 1'b1;
      end else if (!grid_valid && grid_return) begin
        grid_credit <= grid_credit + 1'b1;
      end
    end
  end

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == DEPTH_LAST) ? '0 : write_pointer + 1'b1;
      end
      if (drain && !empty) begin
        read_pointer <= (read_pointer == DEPTH_LAST) ? '0 : read_pointer + 1'b1;
      end
      if (drain && !empty && !arrive) begin
        count <= count_down;
      end else if (!drain && arrive) begin
        count <= count_up;
      end
    end
  end

  // every arriving beat is written at the write pointer, a free entry, even when it also
  // passes straight on
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [255:0] entry_q;

    pvb_icg u_gate (
      .clk         (clk),
      .enable      (arrive & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_data;
    end

    assign entry[i] = entry_q;
  end

  // tlast of each point sent to the banks, in order
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      point_accepted_q <= 1'b0;
      last_write <= '0;
      last_read <= '0;
    end else begin
      point_accepted_q <= point_accepted;
      if (point_accepted_q) begin
        last_write <= (last_write == CREDIT_LAST) ? '0 : last_write + 1'b1;
      end
      if (devox && load && (!empty || arrive)) begin
        last_read <= (last_read == CREDIT_LAST) ? '0 : last_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    point_last_q <= point_last;
    if (point_accepted_q) begin
      last_flag[last_write] <= point_last_q;
    end
  end

  // credit and end of phase
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      credit_return <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      credit_return <= pop;
      last_sent <= pop & ft_tlast;
    end
  end

  // queue checks
`ifndef SYNTHESIS
  int unsigned reset_run = 0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (reset_run >= 4) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed && !phase_init) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !(drain && !empty))) else $error("feature queue overflow");
      assert (!(grid_credit == GRID_FULL && grid_return && !grid_valid)) else $error("grid credit returned above its limit");
    end
  end
`endif

endmodule
