module pvb_grid_out
  import pvb_pkg::*;
#(
  parameter int CREDITS = 16,
  parameter int ENTRIES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  phase_init,
  input  logic                  active,
  input  logic [2:0][2:0]       dim_log,
  output logic                  request_valid,
  output logic [2:0]            request_bank,
  output logic [VOXEL_W-1:0]    request_voxel,
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  output logic                  entry_return,
  output logic [255:0]          gout_tdata,
  output logic                  gout_tvalid,
  output logic                  gout_tlast,
  input  logic                  gout_tready,
  output logic                  last_sent
);

  // Credits cover the feature queue at the east end, which holds the averages on their
  // way, and the entries here; the output register is one of these entries.
  localparam int DEPTH = ENTRIES - 1;
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int QUEUE_COUNT_W = $clog2(ENTRIES + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam logic [POINTER_W-1:0] DEPTH_LAST = POINTER_W'(DEPTH - 1);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(CREDITS);
  localparam int GAP_W = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam logic [GAP_W-1:0] GAP_LAST = GAP_W'(BEATS - 1);

  logic [2:0][5:0]           position;
  logic [2:0][5:0]           position_last;
  logic [2:0]                at_last;
  logic                      issued_all;
  logic [GAP_W-1:0]          gap;
  logic [CREDIT_W-1:0]       credit;
  logic                      issue;
  logic [3:0]                y_shift;
  logic [3:0]                z_shift;
  logic [VOXEL_W-1:0]        voxel;
  logic [13:0]               arrived;
  logic [13:0]               arrived_last;
  logic                      link_last;
  logic [DEPTH-1:0]          entry_last;
  logic                      head_last;

  logic                      link_valid;
  logic [255:0]              link_data;
  logic [DEPTH-1:0][255:0]   entry;
  logic [POINTER_W-1:0]      write_pointer;
  logic [POINTER_W-1:0]      read_pointer;
  logic [QUEUE_COUNT_W-1:0]        count;
  logic [POINTER_W-1:0]      write_pointer_next;
  logic [POINTER_W-1:0]      read_pointer_next;
  logic [QUEUE_COUNT_W-1:0]  count_loaded;
  logic [QUEUE_COUNT_W-1:0]  count_held;
  logic                      empty;
  logic                      pop;
  logic                      load;
  logic                      push;
  logic [255:0]              head_data;
  logic                      link_clk;
  logic                      output_clk;

  // voxel order: x fastest, then y, then z
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      position_last[a] = 6'((7'd1 << dim_log[a]) - 7'd1);
      at_last[a] = position[a] == position_last[a];
    end
    y_shift = {1'b0, dim_log[0]} - 4'd1;
    z_shift = {1'b0, dim_log[0]} + {1'b0, dim_log[1]} - 4'd2;
    voxel = VOXEL_W'(position[0][5:1]) | (VOXEL_W'(position[1][5:1]) << y_shift) | (VOXEL_W'(position[2][5:1]) << z_shift);
    arrived_last = 14'((15'd1 << ({2'b00, dim_log[0]} + {2'b00, dim_log[1]} + {2'b00, dim_log[2]})) - 15'd1);
    issue = active & !issued_all & (credit != '0) & (gap == '0);
  end

  // average requests, one voxel every BEATS cycles
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      position <= '0;
      issued_all <= 1'b0;
      gap <= '0;
      credit <= CREDIT_FULL;
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      credit <= credit + CREDIT_W'(entry_return) - CREDIT_W'(issue);
      if (issue) begin
        gap <= GAP_LAST;
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
      if (issue) begin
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

  always_ff @(posedge clk) begin
    if (issue) begin
      request_bank <= {position[2][0], position[1][0], position[0][0]};
      request_voxel <= voxel;
    end
  end

  // averages back from the queue at the east end of the band
  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
      arrived <= '0;
      entry_return <= 1'b0;
    end else begin
      link_valid <= beat_valid;
      entry_return <= pop;
      if (beat_valid) begin
        link_last <= arrived == arrived_last;
        arrived <= arrived + 14'd1;
      end
    end
  end

  pvb_icg u_link_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= beat_data;
  end

  // queue and output register
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_data = entry[i];
        head_last = entry_last[i];
      end
    end
  end

  assign empty = count == '0;
  assign pop = gout_tvalid & gout_tready;
  assign load = !gout_tvalid | gout_tready;
  assign push = link_valid & !(load & empty);

  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      gout_tvalid <= 1'b0;
    end else if (load) begin
      gout_tvalid <= !empty | link_valid;
    end
  end

  pvb_icg u_output_gate (
    .clk         (clk),
    .enable      (load & (!empty | link_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    gout_tdata <= empty ? link_data : head_data;
  end

  // tlast is on the free clock with a reset, since the output gate stays closed through a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gout_tlast <= 1'b0;
    end else if (load & (!empty | link_valid)) begin
      gout_tlast <= empty ? link_last : head_last;
    end
  end

  // queue state after a cycle in which the output register loads and after one in which it holds
  // gout_tready comes over the partitions from the north pins, so it only picks one of the two.
  always_comb begin
    write_pointer_next = (write_pointer == DEPTH_LAST) ? '0 : write_pointer + 1'b1;
    read_pointer_next = (read_pointer == DEPTH_LAST) ? '0 : read_pointer + 1'b1;
    count_loaded = (!empty && !link_valid) ? count - 1'b1 : count;
    count_held = link_valid ? count + 1'b1 : count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (load) begin
      if (link_valid && !empty) begin
        write_pointer <= write_pointer_next;
      end
      if (!empty) begin
        read_pointer <= read_pointer_next;
      end
      count <= count_loaded;
    end else begin
      if (link_valid) begin
        write_pointer <= write_pointer_next;
      end
      count <= count_held;
    end
  end

  // every beat off the link is written at the write pointer, a free entry, even when it
  // also passes straight to the output register
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [255:0] entry_q;
    logic entry_last_q;

    pvb_icg u_gate (
      .clk         (clk),
      .enable      (link_valid & (write_pointer == POINTER_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= link_data;
      entry_last_q <= link_last;
    end

    assign entry_last[i] = entry_last_q;

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase_init) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= pop & gout_tlast;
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
      assert (!(push && count == QUEUE_COUNT_W'(DEPTH) && !(load && !empty))) else $error("grid-out queue overflow");
      assert (!(credit == CREDIT_FULL && entry_return && !issue)) else $error("grid-out credit returned above its limit");
    end
  end
`endif

endmodule
