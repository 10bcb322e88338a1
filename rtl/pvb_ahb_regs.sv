module pvb_ahb_regs
  import pvb_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        ahb_hsel,
  // every access is taken as a word, so size, byte address and the upper half of most
  // writes are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        cmd_accept,
  output logic        cmd_issue,
  output logic [2:0]  issue_phase,
  output logic [1:0]  issue_ports,
  output logic [2:0]  issue_lx,
  output logic [2:0]  issue_ly,
  output logic [2:0]  issue_lz,
  output logic [15:0] issue_origin_x,
  output logic [15:0] issue_origin_y,
  output logic [15:0] issue_origin_z,
  output logic [15:0] issue_scale_x,
  output logic [15:0] issue_scale_y,
  output logic [15:0] issue_scale_z,
  output logic        snap_issue,

  input  logic        busy,
  input  logic        core_in_reset,
  input  logic        snap_busy,
  input  logic        done,
  input  logic        aborted,
  input  logic        tlast_error_last,
  input  logic        snap_done,
  input  logic [31:0] snap_pts0,
  input  logic [31:0] snap_pts1,
  input  logic [31:0] snap_outside,
  input  logic [31:0] snap_saturated,
  input  logic [31:0] snap_conflict,
  input  logic [31:0] snap_cycles
);

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_DIM = 12'h020;
  localparam logic [11:0] ADDR_ORIGIN_X = 12'h024;
  localparam logic [11:0] ADDR_ORIGIN_Y = 12'h028;
  localparam logic [11:0] ADDR_ORIGIN_Z = 12'h02C;
  localparam logic [11:0] ADDR_SCALE_X = 12'h030;
  localparam logic [11:0] ADDR_SCALE_Y = 12'h034;
  localparam logic [11:0] ADDR_SCALE_Z = 12'h038;
  localparam logic [11:0] ADDR_SNAP = 12'h040;
  localparam logic [11:0] ADDR_CNT_PTS0 = 12'h044;
  localparam logic [11:0] ADDR_CNT_PTS1 = 12'h048;
  localparam logic [11:0] ADDR_CNT_OUTSIDE = 12'h04C;
  localparam logic [11:0] ADDR_CNT_SATURATED = 12'h050;
  localparam logic [11:0] ADDR_CNT_CONFLICT = 12'h054;
  localparam logic [11:0] ADDR_CNT_CYCLES = 12'h058;

  localparam logic [31:0] ID_VALUE = {16'h5056, 8'(LANES), 8'h01};

  // address phase capture
  // No reset: a transfer sampled at the first edge after hresetn rises is kept, and its data phase
  // waits with hreadyout low until the reset ends. Only a transfer sampled at the edge before is
  // held, so the capture left from power-up or from before the reset cannot hold the bus.
  logic       pending;
  logic       pending_write;
  logic [9:0] pending_word;
  logic       pending_fresh;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      pending <= ahb_hsel & ahb_htrans[1];
      pending_write <= ahb_hwrite;
      pending_word <= ahb_haddr[11:2];
    end
  end

  always_ff @(posedge hclk) begin
    pending_fresh <= ahb_hready;
  end

  // address decode
  logic select_cmd;
  logic select_irq_status;
  logic select_irq_enable;
  logic select_dim;
  logic select_origin_x;
  logic select_origin_y;
  logic select_origin_z;
  logic select_scale_x;
  logic select_scale_y;
  logic select_scale_z;
  logic select_snap;

  assign select_cmd = pending_word == ADDR_CMD[11:2];
  assign select_irq_status = pending_word == ADDR_IRQ_STATUS[11:2];
  assign select_irq_enable = pending_word == ADDR_IRQ_ENABLE[11:2];
  assign select_dim = pending_word == ADDR_DIM[11:2];
  assign select_origin_x = pending_word == ADDR_ORIGIN_X[11:2];
  assign select_origin_y = pending_word == ADDR_ORIGIN_Y[11:2];
  assign select_origin_z = pending_word == ADDR_ORIGIN_Z[11:2];
  assign select_scale_x = pending_word == ADDR_SCALE_X[11:2];
  assign select_scale_y = pending_word == ADDR_SCALE_Y[11:2];
  assign select_scale_z = pending_word == ADDR_SCALE_Z[11:2];
  assign select_snap = pending_word == ADDR_SNAP[11:2];

  // command and dimension checks
  logic [2:0] dim_lx;
  logic [2:0] dim_ly;
  logic [2:0] dim_lz;
  logic [4:0] dim_sum;
  logic       dim_valid;
  logic [2:0] write_phase;
  logic [1:0] write_ports;
  logic       phase_valid;
  logic       command_busy;
  logic       command_accepted;
  logic       snapshot_busy;
  logic       command_write;
  logic       command_blocked;
  logic       snap_refused;
  logic       write_error;

  assign dim_sum = 5'(dim_lx) + 5'(dim_ly) + 5'(dim_lz);
  assign dim_valid = dim_lx >= 3'd1 && dim_lx <= 3'd6
                  && dim_ly >= 3'd1 && dim_ly <= 3'd6
                  && dim_lz >= 3'd1 && dim_lz <= 3'd6
                  && dim_sum <= 5'd13;

  assign write_phase = ahb_hwdata[2:0];
  assign write_ports = ahb_hwdata[5:4];
  assign phase_valid = write_phase >= PHASE_CLEAR && write_phase <= PHASE_DEVOX
                    && !(write_phase == PHASE_SCATTER && write_ports == 2'b00);

  // an issue pulse has not reached the handshake yet, so it counts as busy
  assign command_busy = busy | command_accepted | cmd_issue;
  assign snapshot_busy = snap_busy | snap_issue;

  assign command_write = pending_write && select_cmd;
  assign command_blocked = command_busy || core_in_reset || !dim_valid;
  assign snap_refused = pending_write && select_snap && (snapshot_busy || core_in_reset);
  assign write_error = snap_refused || (command_write && (command_blocked || !phase_valid));

  // data phase
  // An OKAY transfer has no wait state, so the phase code in hwdata reaches hreadyout and hresp in
  // the same cycle. The response is formed for both outcomes of the phase check, which selects one
  // last to keep this path from input port to output port short.
  logic access;
  logic refuse;
  logic refuse_valid;
  logic refuse_invalid;
  logic waiting;
  logic write_now;
  logic error_second;

  assign access = pending && hrst_n && !error_second;
  assign refuse_valid = access && (snap_refused || (command_write && command_blocked));
  assign refuse_invalid = access && (snap_refused || command_write);
  assign refuse = phase_valid ? refuse_valid : refuse_invalid;
  assign waiting = pending && pending_fresh && !hrst_n;
  assign write_now = access && pending_write && !write_error;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= refuse;
    end
  end

  assign ahb_hreadyout = error_second || !(waiting || refuse);
  assign ahb_hresp = refuse || error_second;

  // command and snapshot issue
  // The payload is loaded at the edge that accepts the command, from hwdata and from DIM, ORIGIN and
  // SCALE as they stand before that edge, so a write completed at the next edge is left to the next
  // command. The request waits one more edge: a write completed at the first or second edge that
  // samples hresetn low takes hwdata from a master in reset, and its request would then meet the
  // synchronized reset and be dropped before it rises.
  logic [2:0] command_phase;
  logic [1:0] command_ports;

  assign cmd_accept = write_now && select_cmd;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      command_accepted <= 1'b0;
      cmd_issue <= 1'b0;
      snap_issue <= 1'b0;
      command_phase <= '0;
      command_ports <= '0;
    end else begin
      command_accepted <= cmd_accept;
      cmd_issue <= command_accepted;
      snap_issue <= write_now && select_snap;
      if (cmd_accept) begin
        command_phase <= write_phase;
        command_ports <= write_ports;
      end
    end
  end

  // configuration
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;
  logic [15:0] scale_x;
  logic [15:0] scale_y;
  logic [15:0] scale_z;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      dim_lx <= 3'd5;
      dim_ly <= 3'd4;
      dim_lz <= 3'd4;
      origin_x <= '0;
      origin_y <= '0;
      origin_z <= '0;
      scale_x <= 16'h1000;
      scale_y <= 16'h1000;
      scale_z <= 16'h1000;
    end else if (write_now) begin
      if (select_dim) begin
        dim_lx <= ahb_hwdata[2:0];
        dim_ly <= ahb_hwdata[6:4];
        dim_lz <= ahb_hwdata[10:8];
      end
      if (select_origin_x) begin
        origin_x <= ahb_hwdata[15:0];
      end
      if (select_origin_y) begin
        origin_y <= ahb_hwdata[15:0];
      end
      if (select_origin_z) begin
        origin_z <= ahb_hwdata[15:0];
      end
      if (select_scale_x) begin
        scale_x <= ahb_hwdata[15:0];
      end
      if (select_scale_y) begin
        scale_y <= ahb_hwdata[15:0];
      end
      if (select_scale_z) begin
        scale_z <= ahb_hwdata[15:0];
      end
    end
  end

  assign issue_phase = write_phase;
  assign issue_ports = write_ports;
  assign issue_lx = dim_lx;
  assign issue_ly = dim_ly;
  assign issue_lz = dim_lz;
  assign issue_origin_x = origin_x;
  assign issue_origin_y = origin_y;
  assign issue_origin_z = origin_z;
  assign issue_scale_x = scale_x;
  assign issue_scale_y = scale_y;
  assign issue_scale_z = scale_z;

  // interrupt
  logic irq_status;
  logic irq_enable;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      if (done) begin
        irq_status <= 1'b1;
      end else if (write_now && select_irq_status && ahb_hwdata[0]) begin
        irq_status <= 1'b0;
      end
      if (write_now && select_irq_enable) begin
        irq_enable <= ahb_hwdata[0];
      end
    end
  end

  assign irq = irq_status & irq_enable;

  // counter snapshot
  logic [31:0] count_pts0;
  logic [31:0] count_pts1;
  logic [31:0] count_outside;
  logic [31:0] count_saturated;
  logic [31:0] count_conflict;
  logic [31:0] count_cycles;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      count_pts0 <= '0;
      count_pts1 <= '0;
      count_outside <= '0;
      count_saturated <= '0;
      count_conflict <= '0;
      count_cycles <= '0;
    end else if (snap_done) begin
      count_pts0 <= snap_pts0;
      count_pts1 <= snap_pts1;
      count_outside <= snap_outside;
      count_saturated <= snap_saturated;
      count_conflict <= snap_conflict;
      count_cycles <= snap_cycles;
    end
  end

  // read data
  logic [31:0] status_value;

  assign status_value = {21'd0, command_phase, 3'd0, tlast_error_last, aborted,
                         snapshot_busy, core_in_reset, command_busy};

  always_comb begin
    case (pending_word)
      ADDR_ID[11:2]: ahb_hrdata = ID_VALUE;
      ADDR_CMD[11:2]: ahb_hrdata = {26'd0, command_ports, 1'b0, command_phase};
      ADDR_STATUS[11:2]: ahb_hrdata = status_value;
      ADDR_IRQ_STATUS[11:2]: ahb_hrdata = {31'd0, irq_status};
      ADDR_IRQ_ENABLE[11:2]: ahb_hrdata = {31'd0, irq_enable};
      ADDR_DIM[11:2]: ahb_hrdata = {21'd0, dim_lz, 1'b0, dim_ly, 1'b0, dim_lx};
      ADDR_ORIGIN_X[11:2]: ahb_hrdata = {16'd0, origin_x};
      ADDR_ORIGIN_Y[11:2]: ahb_hrdata = {16'd0, origin_y};
      ADDR_ORIGIN_Z[11:2]: ahb_hrdata = {16'd0, origin_z};
      ADDR_SCALE_X[11:2]: ahb_hrdata = {16'd0, scale_x};
      ADDR_SCALE_Y[11:2]: ahb_hrdata = {16'd0, scale_y};
      ADDR_SCALE_Z[11:2]: ahb_hrdata = {16'd0, scale_z};
      ADDR_CNT_PTS0[11:2]: ahb_hrdata = count_pts0;
      ADDR_CNT_PTS1[11:2]: ahb_hrdata = count_pts1;
      ADDR_CNT_OUTSIDE[11:2]: ahb_hrdata = count_outside;
      ADDR_CNT_SATURATED[11:2]: ahb_hrdata = count_saturated;
      ADDR_CNT_CONFLICT[11:2]: ahb_hrdata = count_conflict;
      ADDR_CNT_CYCLES[11:2]: ahb_hrdata = count_cycles;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
