module pvb_cdc (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  output logic        hrst_n,
  input  logic        cmd_accept,
  input  logic        cmd_issue,
  input  logic [2:0]  issue_phase,
  input  logic [1:0]  issue_ports,
  input  logic [2:0]  issue_lx,
  input  logic [2:0]  issue_ly,
  input  logic [2:0]  issue_lz,
  input  logic [15:0] issue_origin_x,
  input  logic [15:0] issue_origin_y,
  input  logic [15:0] issue_origin_z,
  input  logic [15:0] issue_scale_x,
  input  logic [15:0] issue_scale_y,
  input  logic [15:0] issue_scale_z,
  output logic        busy,
  output logic        core_in_reset,
  output logic        snap_busy,
  output logic        done,
  output logic        aborted,
  output logic        tlast_error_last,
  input  logic        snap_issue,
  output logic        snap_done,
  output logic [31:0] snap_pts0,
  output logic [31:0] snap_pts1,
  output logic [31:0] snap_outside,
  output logic [31:0] snap_saturated,
  output logic [31:0] snap_conflict,
  output logic [31:0] snap_cycles,

  output logic        core_rst_n,
  output logic        cmd_start,
  output logic [2:0]  cmd_phase,
  output logic [1:0]  cmd_ports,
  output logic [2:0]  cfg_lx,
  output logic [2:0]  cfg_ly,
  output logic [2:0]  cfg_lz,
  output logic [15:0] cfg_origin_x,
  output logic [15:0] cfg_origin_y,
  output logic [15:0] cfg_origin_z,
  output logic [15:0] cfg_scale_x,
  output logic [15:0] cfg_scale_y,
  output logic [15:0] cfg_scale_z,
  input  logic        core_ready,
  input  logic        phase_busy,
  input  logic        tlast_error,
  input  logic [31:0] cnt_pts0,
  input  logic [31:0] cnt_pts1,
  input  logic [31:0] cnt_outside,
  input  logic [31:0] cnt_saturated,
  input  logic [31:0] cnt_conflict,
  input  logic [31:0] cnt_cycles
);

  // hclk reset synchronizer
  // A request that this reset drops at the third edge of hresetn low can still have been taken by
  // the core, which then raises its acknowledge up to two clk cycles and two 714 ps crossings later,
  // within two hclk periods. The acknowledge therefore shows in busy from the third hclk edge after
  // the request fell, which with hresetn low for four edges is the edge that ends the reset, so no
  // command can be accepted and mistaken for the dropped one.
  pvb_sync u_hreset_sync (
    .clk(hclk),
    .d(hresetn),
    .q(hrst_n)
  );

  // clk reset synchronizer
  pvb_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n)
  );

  // command request, hclk side
  logic command_request;
  logic command_acknowledge;
  logic command_acknowledge_sync;
  logic command_acknowledge_previous;
  logic result_aborted;
  logic result_tlast_error;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      command_request <= 1'b0;
    end else if (cmd_issue) begin
      command_request <= 1'b1;
    end else if (command_acknowledge_sync) begin
      command_request <= 1'b0;
    end
  end

  pvb_sync u_command_acknowledge_sync (
    .clk(hclk),
    .d(command_acknowledge),
    .q(command_acknowledge_sync)
  );

  always_ff @(posedge hclk) begin
    command_acknowledge_previous <= command_acknowledge_sync;
  end

  // busy holds one edge past the synchronized acknowledge, so that the result below is loaded at
  // the edge at which busy reads 0
  assign busy = command_request | command_acknowledge_sync | command_acknowledge_previous;
  assign done = command_acknowledge_previous & !command_acknowledge_sync;

  // results are held by the core from the acknowledge's fall until its next rise
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      aborted <= 1'b0;
      tlast_error_last <= 1'b0;
    end else if (done) begin
      aborted <= result_aborted;
      tlast_error_last <= result_tlast_error;
    end
  end

  // command payload, hclk side
  // Loaded at the edge that accepts the command, two edges before its request rises, and held
  // until the next accepted command, which busy keeps back until the acknowledge has fallen.
  // No reset: the core may still be sampling it for a request that the hclk reset dropped.
  logic [2:0]  payload_phase;
  logic [1:0]  payload_ports;
  logic [2:0]  payload_lx;
  logic [2:0]  payload_ly;
  logic [2:0]  payload_lz;
  logic [15:0] payload_origin_x;
  logic [15:0] payload_origin_y;
  logic [15:0] payload_origin_z;
  logic [15:0] payload_scale_x;
  logic [15:0] payload_scale_y;
  logic [15:0] payload_scale_z;

  always_ff @(posedge hclk) begin
    if (hrst_n && cmd_accept) begin
      payload_phase <= issue_phase;
      payload_ports <= issue_ports;
      payload_lx <= issue_lx;
      payload_ly <= issue_ly;
      payload_lz <= issue_lz;
      payload_origin_x <= issue_origin_x;
      payload_origin_y <= issue_origin_y;
      payload_origin_z <= issue_origin_z;
      payload_scale_x <= issue_scale_x;
      payload_scale_y <= issue_scale_y;
      payload_scale_z <= issue_scale_z;
    end
  end

  // command request, clk side
  logic command_request_sync;
  logic follow;
  logic start;
  logic running;
  logic phase_end;
  logic capture;

  pvb_sync u_command_request_sync (
    .clk(clk),
    .d(command_request),
    .q(command_request_sync)
  );

  // in reset and drain the acknowledge follows the request, so a pending command is dropped
  assign follow = !core_rst_n || !core_ready;
  assign start = !follow && !command_acknowledge && command_request_sync && !phase_busy;
  assign phase_end = running && !phase_busy && !cmd_start;
  assign capture = command_request_sync && !command_acknowledge;

  always_ff @(posedge clk) begin
    if (follow) begin
      command_acknowledge <= command_request_sync;
      running <= 1'b0;
      cmd_start <= 1'b0;
    end else if (start) begin
      command_acknowledge <= 1'b1;
      running <= 1'b1;
      cmd_start <= 1'b1;
    end else begin
      cmd_start <= 1'b0;
      if (phase_end) begin
        running <= 1'b0;
      end
      if (!running && !command_request_sync) begin
        command_acknowledge <= 1'b0;
      end
    end
  end

  // command result
  // The result changes only while the acknowledge is high or rising, so it is stable when hclk
  // sees the acknowledge fall. A phase that ended in the cycle before a core reset ended normally.
  always_ff @(posedge clk) begin
    if (phase_end) begin
      result_tlast_error <= tlast_error;
    end else if (follow) begin
      if (running || (command_request_sync && !command_acknowledge)) begin
        result_aborted <= 1'b1;
        result_tlast_error <= 1'b0;
      end
    end else if (start) begin
      result_aborted <= 1'b0;
      result_tlast_error <= 1'b0;
    end
  end

  // command payload, clk side
  // Loaded while a request waits, whether or not it will start, so that the wide enable does not
  // depend on the core's status inputs. The payload is stable while the request is seen high.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_phase <= '0;
      cmd_ports <= '0;
      cfg_lx <= '0;
      cfg_ly <= '0;
      cfg_lz <= '0;
      cfg_origin_x <= '0;
      cfg_origin_y <= '0;
      cfg_origin_z <= '0;
      cfg_scale_x <= '0;
      cfg_scale_y <= '0;
      cfg_scale_z <= '0;
    end else if (capture) begin
      cmd_phase <= payload_phase;
      cmd_ports <= payload_ports;
      cfg_lx <= payload_lx;
      cfg_ly <= payload_ly;
      cfg_lz <= payload_lz;
      cfg_origin_x <= payload_origin_x;
      cfg_origin_y <= payload_origin_y;
      cfg_origin_z <= payload_origin_z;
      cfg_scale_x <= payload_scale_x;
      cfg_scale_y <= payload_scale_y;
      cfg_scale_z <= payload_scale_z;
    end
  end

  // core readiness into hclk
  logic ready_level;
  logic ready_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= core_ready;
    end
  end

  pvb_sync u_ready_sync (
    .clk(hclk),
    .d(ready_level),
    .q(ready_sync)
  );

  assign core_in_reset = !ready_sync;

  // snapshot request, hclk side
  logic snap_request;
  logic snap_acknowledge;
  logic snap_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_request <= 1'b0;
    end else if (snap_issue) begin
      snap_request <= 1'b1;
    end else if (snap_acknowledge_sync) begin
      snap_request <= 1'b0;
    end
  end

  pvb_sync u_snap_acknowledge_sync (
    .clk(hclk),
    .d(snap_acknowledge),
    .q(snap_acknowledge_sync)
  );

  assign snap_busy = snap_request | snap_acknowledge_sync;
  assign snap_done = snap_request & snap_acknowledge_sync;

  // snapshot, clk side
  // The acknowledge follows the request in every state, core reset included, so the
  // snapshot register is written only on its rise and cleared only while it is low.
  logic snap_request_sync;
  logic snap_capture;

  pvb_sync u_snap_request_sync (
    .clk(clk),
    .d(snap_request),
    .q(snap_request_sync)
  );

  assign snap_capture = snap_request_sync && !snap_acknowledge;

  always_ff @(posedge clk) begin
    snap_acknowledge <= snap_request_sync;
  end

  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_pts0 <= cnt_pts0;
      snap_pts1 <= cnt_pts1;
      snap_outside <= cnt_outside;
      snap_saturated <= cnt_saturated;
      snap_conflict <= cnt_conflict;
      snap_cycles <= cnt_cycles;
    end else if (!core_rst_n && !snap_acknowledge) begin
      snap_pts0 <= '0;
      snap_pts1 <= '0;
      snap_outside <= '0;
      snap_saturated <= '0;
      snap_conflict <= '0;
      snap_cycles <= '0;
    end
  end

endmodule
