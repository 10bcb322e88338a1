module pvb
  import pvb_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  input  logic [255:0] pt0_tdata,
  input  logic         pt0_tvalid,
  input  logic         pt0_tlast,
  output logic         pt0_tready,
  input  logic [255:0] pt1_tdata,
  input  logic         pt1_tvalid,
  input  logic         pt1_tlast,
  output logic         pt1_tready,

  output logic [255:0] ft_tdata,
  output logic         ft_tvalid,
  output logic         ft_tlast,
  input  logic         ft_tready,

  output logic [255:0] gout_tdata,
  output logic         gout_tvalid,
  output logic         gout_tlast,
  input  logic         gout_tready,
  input  logic [255:0] gin_tdata,
  input  logic         gin_tvalid,
  input  logic         gin_tlast,
  output logic         gin_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq
);

  // credited entries of the output queues, enough for the full rate
  localparam int FEATURE_CREDITS = (12 + 2 * BEATS) / BEATS;
  localparam int GRID_ENTRIES = 3;
  localparam int GRID_CREDITS = FEATURE_CREDITS - 1 + GRID_ENTRIES;

  logic                          hrst_n;
  logic                          core_rst_n;
  logic                          cmd_accept;
  logic                          cmd_issue;
  logic [2:0]                    issue_phase;
  logic [1:0]                    issue_ports;
  logic [2:0]                    issue_lx;
  logic [2:0]                    issue_ly;
  logic [2:0]                    issue_lz;
  logic [15:0]                   issue_origin_x;
  logic [15:0]                   issue_origin_y;
  logic [15:0]                   issue_origin_z;
  logic [15:0]                   issue_scale_x;
  logic [15:0]                   issue_scale_y;
  logic [15:0]                   issue_scale_z;
  logic                          snap_issue;
  logic                          busy;
  logic                          core_in_reset;
  logic                          snap_busy;
  logic                          done;
  logic                          aborted;
  logic                          tlast_error_last;
  logic                          snap_done;
  logic [31:0]                   snap_pts0;
  logic [31:0]                   snap_pts1;
  logic [31:0]                   snap_outside;
  logic [31:0]                   snap_saturated;
  logic [31:0]                   snap_conflict;
  logic [31:0]                   snap_cycles;

  logic                          cmd_start;
  logic [2:0]                    cmd_phase;
  logic [1:0]                    cmd_ports;
  logic [2:0]                    cfg_lx;
  logic [2:0]                    cfg_ly;
  logic [2:0]                    cfg_lz;
  logic [15:0]                   cfg_origin_x;
  logic [15:0]                   cfg_origin_y;
  logic [15:0]                   cfg_origin_z;
  logic [15:0]                   cfg_scale_x;
  logic [15:0]                   cfg_scale_y;
  logic [15:0]                   cfg_scale_z;
  logic                          core_ready;
  logic                          phase_busy;
  logic                          tlast_error;
  logic [31:0]                   cnt_pts0;
  logic [31:0]                   cnt_pts1;
  logic [31:0]                   cnt_outside;
  logic [31:0]                   cnt_saturated;
  logic [31:0]                   cnt_conflict;
  logic [31:0]                   cnt_cycles;

  logic                          phase_init;
  logic                          scatter;
  logic                          devox;
  logic                          grid_out;
  logic                          grid_in;
  logic [1:0]                    port_enable;
  logic [2:0][2:0]               dim_log;
  logic [2:0][15:0]              scale;
  logic [2:0][33:0]              offset;
  logic                          clear_valid;
  logic [7:0]                    clear_address;

  logic [7:0]                    bank_enable;
  logic [3:0]                    slice_enable;
  logic                          point_enable;
  logic                          east_enable;
  logic                          grid_out_enable;
  logic                          grid_in_enable;
  logic [7:0]                    bank_clk;
  logic [3:0]                    slice_clk;
  logic                          point_clk;
  logic                          east_clk;
  logic                          grid_out_clk;
  logic                          grid_in_clk;

  logic [1:0]                    port_done;
  logic [1:0]                    port_busy;
  logic [1:0]                    accepted;
  logic [1:0]                    head_valid;
  logic [1:0][2:0][5:0]          head_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                    head_last;
  logic [1:0][2:0][7:0]          head_frac;
  logic [1:0][2:0]               head_edge;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                    head_outside;
  logic [1:0][127:0]             head_features;
  logic [1:0]                    advance;
  logic [1:0]                    outside_count;
  logic                          conflict;
  logic                          xbar_busy;
  logic                          credit_return;
  logic                          devox_sent;
  logic                          devox_last;

  logic                          average_valid;
  logic [2:0]                    average_bank;
  logic [VOXEL_W-1:0]            average_voxel;
  logic                          write_valid;
  logic [2:0]                    write_bank;
  logic [VOXEL_W-1:0]            write_voxel;
  logic [BEAT_W-1:0]             write_beat;
  logic [16*LANES-1:0]           write_data;
  logic                          grid_issued_all;
  logic                          grid_tlast_error;
  logic                          feature_last_sent;
  logic                          grid_last_sent;

  logic [7:0]                    bank_rst_n;
  logic [7:0]                    req_valid;
  logic [7:0][2:0]               req_op;
  logic [7:0][VOXEL_W-1:0]       req_voxel;
  logic [7:0][BEAT_W-1:0]        req_beat;
  logic [7:0][2:0][FRAC_W-1:0]   req_frac;
  logic [7:0][2:0]               req_sel;
  logic [7:0]                    req_outside;
  logic [7:0][REQ_DATA_W-1:0]    req_data;
  logic [7:0]                    rsp_valid;
  logic [7:0]                    rsp_sat;
  logic [7:0][RSP_DATA_W-1:0]    rsp_data;
  logic [7:0]                    saturated;
  logic                          beat_valid;
  logic [255:0]                  beat_data;
  logic                          grid_valid;
  logic [255:0]                  grid_data;
  logic                          grid_return;
  logic [31:0]                   bank_scan_in;
  logic [31:0]                   bank_scan_out;

  // top scan chains are stitched after placement
  assign scan_out[39:32] = 8'h00;

  // partition chain pipeline
  // Chain 4k+j of the top is chain j of bank k with one flop at each end, beside the scan pins,
  // as the partitions' chains end at their pin edges, up to 480 um of wire from those pins.
  // These flops belong to the partitions' chains and are not stitched into the top's own.
  for (genvar chain = 0; chain < 32; chain++) begin : gen_scan_pipe
    logic to_bank;
    logic from_bank;

    always_ff @(posedge clk) begin
      to_bank <= scan_in[chain];
      from_bank <= bank_scan_out[chain];
    end

    assign bank_scan_in[chain] = to_bank;
    assign scan_out[chain] = from_bank;
  end

  // register file and clock crossing
  pvb_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .cmd_accept       (cmd_accept),
    .cmd_issue        (cmd_issue),
    .issue_phase      (issue_phase),
    .issue_ports      (issue_ports),
    .issue_lx         (issue_lx),
    .issue_ly         (issue_ly),
    .issue_lz         (issue_lz),
    .issue_origin_x   (issue_origin_x),
    .issue_origin_y   (issue_origin_y),
    .issue_origin_z   (issue_origin_z),
    .issue_scale_x    (issue_scale_x),
    .issue_scale_y    (issue_scale_y),
    .issue_scale_z    (issue_scale_z),
    .snap_issue       (snap_issue),
    .busy             (busy),
    .core_in_reset    (core_in_reset),
    .snap_busy        (snap_busy),
    .done             (done),
    .aborted          (aborted),
    .tlast_error_last (tlast_error_last),
    .snap_done        (snap_done),
    .snap_pts0        (snap_pts0),
    .snap_pts1        (snap_pts1),
    .snap_outside     (snap_outside),
    .snap_saturated   (snap_saturated),
    .snap_conflict    (snap_conflict),
    .snap_cycles      (snap_cycles)
  );

  pvb_cdc u_cdc (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .hrst_n           (hrst_n),
    .cmd_accept       (cmd_accept),
    .cmd_issue        (cmd_issue),
    .issue_phase      (issue_phase),
    .issue_ports      (issue_ports),
    .issue_lx         (issue_lx),
    .issue_ly         (issue_ly),
    .issue_lz         (issue_lz),
    .issue_origin_x   (issue_origin_x),
    .issue_origin_y   (issue_origin_y),
    .issue_origin_z   (issue_origin_z),
    .issue_scale_x    (issue_scale_x),
    .issue_scale_y    (issue_scale_y),
    .issue_scale_z    (issue_scale_z),
    .busy             (busy),
    .core_in_reset    (core_in_reset),
    .snap_busy        (snap_busy),
    .done             (done),
    .aborted          (aborted),
    .tlast_error_last (tlast_error_last),
    .snap_issue       (snap_issue),
    .snap_done        (snap_done),
    .snap_pts0        (snap_pts0),
    .snap_pts1        (snap_pts1),
    .snap_outside     (snap_outside),
    .snap_saturated   (snap_saturated),
    .snap_conflict    (snap_conflict),
    .snap_cycles      (snap_cycles),
    .core_rst_n       (core_rst_n),
    .cmd_start        (cmd_start),
    .cmd_phase        (cmd_phase),
    .cmd_ports        (cmd_ports),
    .cfg_lx           (cfg_lx),
    .cfg_ly           (cfg_ly),
    .cfg_lz           (cfg_lz),
    .cfg_origin_x     (cfg_origin_x),
    .cfg_origin_y     (cfg_origin_y),
    .cfg_origin_z     (cfg_origin_z),
    .cfg_scale_x      (cfg_scale_x),
    .cfg_scale_y      (cfg_scale_y),
    .cfg_scale_z      (cfg_scale_z),
    .core_ready       (core_ready),
    .phase_busy       (phase_busy),
    .tlast_error      (tlast_error),
    .cnt_pts0         (cnt_pts0),
    .cnt_pts1         (cnt_pts1),
    .cnt_outside      (cnt_outside),
    .cnt_saturated    (cnt_saturated),
    .cnt_conflict     (cnt_conflict),
    .cnt_cycles       (cnt_cycles)
  );

  // phase control
  pvb_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cmd_start         (cmd_start),
    .cmd_phase         (cmd_phase),
    .cmd_ports         (cmd_ports),
    .cfg_lx            (cfg_lx),
    .cfg_ly            (cfg_ly),
    .cfg_lz            (cfg_lz),
    .cfg_origin_x      (cfg_origin_x),
    .cfg_origin_y      (cfg_origin_y),
    .cfg_origin_z      (cfg_origin_z),
    .cfg_scale_x       (cfg_scale_x),
    .cfg_scale_y       (cfg_scale_y),
    .cfg_scale_z       (cfg_scale_z),
    .core_ready        (core_ready),
    .phase_busy        (phase_busy),
    .cnt_pts0          (cnt_pts0),
    .cnt_pts1          (cnt_pts1),
    .cnt_outside       (cnt_outside),
    .cnt_saturated     (cnt_saturated),
    .cnt_conflict      (cnt_conflict),
    .cnt_cycles        (cnt_cycles),
    .tlast_error       (tlast_error),
    .phase_init        (phase_init),
    .scatter           (scatter),
    .devox             (devox),
    .grid_out          (grid_out),
    .grid_in           (grid_in),
    .port_enable       (port_enable),
    .dim_log           (dim_log),
    .scale             (scale),
    .offset            (offset),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .bank_enable       (bank_enable),
    .slice_enable      (slice_enable),
    .point_enable      (point_enable),
    .east_enable       (east_enable),
    .grid_out_enable   (grid_out_enable),
    .grid_in_enable    (grid_in_enable),
    .port_done         (port_done),
    .port_busy         (port_busy),
    .xbar_busy         (xbar_busy),
    .accepted          (accepted),
    .outside_count     (outside_count),
    .conflict          (conflict),
    .saturated         (saturated),
    .feature_last_sent (feature_last_sent),
    .grid_last_sent    (grid_last_sent),
    .grid_issued_all   (grid_issued_all),
    .grid_tlast_error  (grid_tlast_error)
  );

  // root clock gates of the banks
  for (genvar k = 0; k < 8; k++) begin : gen_bank_gate
    pvb_icg u_gate (
      .clk         (clk),
      .enable      (bank_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[k])
    );
  end

  // group clock gates of the top
  for (genvar c = 0; c < 4; c++) begin : gen_slice_gate
    pvb_icg u_gate (
      .clk         (clk),
      .enable      (slice_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[c])
    );
  end

  pvb_icg u_point_gate (
    .clk         (clk),
    .enable      (point_enable),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  pvb_icg u_east_gate (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  pvb_icg u_grid_out_gate (
    .clk         (clk),
    .enable      (grid_out_enable),
    .test_enable (scan_en),
    .gated_clk   (grid_out_clk)
  );

  pvb_icg u_grid_in_gate (
    .clk         (clk),
    .enable      (grid_in_enable),
    .test_enable (scan_en),
    .gated_clk   (grid_in_clk)
  );

  // point ingress at the west end
  pvb_point_in u_point_in0 (
    .clk           (point_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_init    (phase_init),
    .scatter       (scatter),
    .devox         (devox),
    .port_enable   (port_enable[0]),
    .dim_log       (dim_log),
    .scale         (scale),
    .offset        (offset),
    .tdata         (pt0_tdata),
    .tvalid        (pt0_tvalid),
    .tlast         (pt0_tlast),
    .tready        (pt0_tready),
    .advance       (advance[0]),
    .accepted      (accepted[0]),
    .done          (port_done[0]),
    .busy          (port_busy[0]),
    .head_valid    (head_valid[0]),
    .head_index    (head_index[0]),
    .head_frac     (head_frac[0]),
    .head_edge     (head_edge[0]),
    .head_outside  (head_outside[0]),
    .head_last     (head_last[0]),
    .head_features (head_features[0])
  );

  pvb_point_in u_point_in1 (
    .clk           (point_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_init    (phase_init),
    .scatter       (scatter),
    .devox         (1'b0),
    .port_enable   (port_enable[1]),
    .dim_log       (dim_log),
    .scale         (scale),
    .offset        (offset),
    .tdata         (pt1_tdata),
    .tvalid        (pt1_tvalid),
    .tlast         (pt1_tlast),
    .tready        (pt1_tready),
    .advance       (advance[1]),
    .accepted      (accepted[1]),
    .done          (port_done[1]),
    .busy          (port_busy[1]),
    .head_valid    (head_valid[1]),
    .head_index    (head_index[1]),
    .head_frac     (head_frac[1]),
    .head_edge     (head_edge[1]),
    .head_outside  (head_outside[1]),
    .head_last     (head_last[1]),
    .head_features (head_features[1])
  );

  // scheduler, broadcast and column slices
  pvb_xbar #(
    .CREDITS (FEATURE_CREDITS)
  ) u_xbar (
    .clk           (clk),
    .point_clk     (point_clk),
    .slice_clk     (slice_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_init    (phase_init),
    .scatter       (scatter),
    .devox         (devox),
    .credit_return (credit_return),
    .dim_log       (dim_log),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_frac     (head_frac[0]),
    .head_edge     (head_edge[0]),
    .head_outside  (head_outside),
    .head_features (head_features),
    .head_last     (head_last[0]),
    .advance       (advance),
    .outside_count (outside_count),
    .conflict      (conflict),
    .busy          (xbar_busy),
    .devox_sent    (devox_sent),
    .devox_last    (devox_last),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .average_valid (average_valid),
    .average_bank  (average_bank),
    .average_voxel (average_voxel),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_voxel   (write_voxel),
    .write_beat    (write_beat),
    .write_data    (write_data),
    .bank_rst_n    (bank_rst_n),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_voxel     (req_voxel),
    .req_beat      (req_beat),
    .req_frac      (req_frac),
    .req_sel       (req_sel),
    .req_outside   (req_outside),
    .req_data      (req_data)
  );

  // banks: south row 0 to 3, north row 4 to 7, bank k = {z0, y0, x0}
  pvb_bank u_bank0 (
    .clk         (bank_clk[0]),
    .rst_n       (bank_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[3:0]),
    .scan_out    (bank_scan_out[3:0]),
    .req_valid   (req_valid[0]),
    .req_op      (req_op[0]),
    .req_voxel   (req_voxel[0]),
    .req_beat    (req_beat[0]),
    .req_frac_x  (req_frac[0][0]),
    .req_frac_y  (req_frac[0][1]),
    .req_frac_z  (req_frac[0][2]),
    .req_sel_x   (req_sel[0][0]),
    .req_sel_y   (req_sel[0][1]),
    .req_sel_z   (req_sel[0][2]),
    .req_outside (req_outside[0]),
    .req_data    (req_data[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_sat     (rsp_sat[0]),
    .rsp_data    (rsp_data[0])
  );

  pvb_bank u_bank1 (
    .clk         (bank_clk[1]),
    .rst_n       (bank_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[7:4]),
    .scan_out    (bank_scan_out[7:4]),
    .req_valid   (req_valid[1]),
    .req_op      (req_op[1]),
    .req_voxel   (req_voxel[1]),
    .req_beat    (req_beat[1]),
    .req_frac_x  (req_frac[1][0]),
    .req_frac_y  (req_frac[1][1]),
    .req_frac_z  (req_frac[1][2]),
    .req_sel_x   (req_sel[1][0]),
    .req_sel_y   (req_sel[1][1]),
    .req_sel_z   (req_sel[1][2]),
    .req_outside (req_outside[1]),
    .req_data    (req_data[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_sat     (rsp_sat[1]),
    .rsp_data    (rsp_data[1])
  );

  pvb_bank u_bank2 (
    .clk         (bank_clk[2]),
    .rst_n       (bank_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[11:8]),
    .scan_out    (bank_scan_out[11:8]),
    .req_valid   (req_valid[2]),
    .req_op      (req_op[2]),
    .req_voxel   (req_voxel[2]),
    .req_beat    (req_beat[2]),
    .req_frac_x  (req_frac[2][0]),
    .req_frac_y  (req_frac[2][1]),
    .req_frac_z  (req_frac[2][2]),
    .req_sel_x   (req_sel[2][0]),
    .req_sel_y   (req_sel[2][1]),
    .req_sel_z   (req_sel[2][2]),
    .req_outside (req_outside[2]),
    .req_data    (req_data[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_sat     (rsp_sat[2]),
    .rsp_data    (rsp_data[2])
  );

  pvb_bank u_bank3 (
    .clk         (bank_clk[3]),
    .rst_n       (bank_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[15:12]),
    .scan_out    (bank_scan_out[15:12]),
    .req_valid   (req_valid[3]),
    .req_op      (req_op[3]),
    .req_voxel   (req_voxel[3]),
    .req_beat    (req_beat[3]),
    .req_frac_x  (req_frac[3][0]),
    .req_frac_y  (req_frac[3][1]),
    .req_frac_z  (req_frac[3][2]),
    .req_sel_x   (req_sel[3][0]),
    .req_sel_y   (req_sel[3][1]),
    .req_sel_z   (req_sel[3][2]),
    .req_outside (req_outside[3]),
    .req_data    (req_data[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_sat     (rsp_sat[3]),
    .rsp_data    (rsp_data[3])
  );

  pvb_bank u_bank4 (
    .clk         (bank_clk[4]),
    .rst_n       (bank_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[19:16]),
    .scan_out    (bank_scan_out[19:16]),
    .req_valid   (req_valid[4]),
    .req_op      (req_op[4]),
    .req_voxel   (req_voxel[4]),
    .req_beat    (req_beat[4]),
    .req_frac_x  (req_frac[4][0]),
    .req_frac_y  (req_frac[4][1]),
    .req_frac_z  (req_frac[4][2]),
    .req_sel_x   (req_sel[4][0]),
    .req_sel_y   (req_sel[4][1]),
    .req_sel_z   (req_sel[4][2]),
    .req_outside (req_outside[4]),
    .req_data    (req_data[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_sat     (rsp_sat[4]),
    .rsp_data    (rsp_data[4])
  );

  pvb_bank u_bank5 (
    .clk         (bank_clk[5]),
    .rst_n       (bank_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[23:20]),
    .scan_out    (bank_scan_out[23:20]),
    .req_valid   (req_valid[5]),
    .req_op      (req_op[5]),
    .req_voxel   (req_voxel[5]),
    .req_beat    (req_beat[5]),
    .req_frac_x  (req_frac[5][0]),
    .req_frac_y  (req_frac[5][1]),
    .req_frac_z  (req_frac[5][2]),
    .req_sel_x   (req_sel[5][0]),
    .req_sel_y   (req_sel[5][1]),
    .req_sel_z   (req_sel[5][2]),
    .req_outside (req_outside[5]),
    .req_data    (req_data[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_sat     (rsp_sat[5]),
    .rsp_data    (rsp_data[5])
  );

  pvb_bank u_bank6 (
    .clk         (bank_clk[6]),
    .rst_n       (bank_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[27:24]),
    .scan_out    (bank_scan_out[27:24]),
    .req_valid   (req_valid[6]),
    .req_op      (req_op[6]),
    .req_voxel   (req_voxel[6]),
    .req_beat    (req_beat[6]),
    .req_frac_x  (req_frac[6][0]),
    .req_frac_y  (req_frac[6][1]),
    .req_frac_z  (req_frac[6][2]),
    .req_sel_x   (req_sel[6][0]),
    .req_sel_y   (req_sel[6][1]),
    .req_sel_z   (req_sel[6][2]),
    .req_outside (req_outside[6]),
    .req_data    (req_data[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_sat     (rsp_sat[6]),
    .rsp_data    (rsp_data[6])
  );

  pvb_bank u_bank7 (
    .clk         (bank_clk[7]),
    .rst_n       (bank_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[31:28]),
    .scan_out    (bank_scan_out[31:28]),
    .req_valid   (req_valid[7]),
    .req_op      (req_op[7]),
    .req_voxel   (req_voxel[7]),
    .req_beat    (req_beat[7]),
    .req_frac_x  (req_frac[7][0]),
    .req_frac_y  (req_frac[7][1]),
    .req_frac_z  (req_frac[7][2]),
    .req_sel_x   (req_sel[7][0]),
    .req_sel_y   (req_sel[7][1]),
    .req_sel_z   (req_sel[7][2]),
    .req_outside (req_outside[7]),
    .req_data    (req_data[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_sat     (rsp_sat[7]),
    .rsp_data    (rsp_data[7])
  );

  // adder tree of the eight corners
  pvb_reduce u_reduce (
    .slice_clk  (slice_clk),
    .east_clk   (east_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .phase_init (phase_init),
    .rsp_valid  (rsp_valid),
    .rsp_sat    (rsp_sat),
    .rsp_data   (rsp_data),
    .saturated  (saturated),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  // feature stream at the east end
  pvb_feat_out #(
    .CREDITS      (FEATURE_CREDITS),
    .GRID_ENTRIES (GRID_ENTRIES)
  ) u_feat_out (
    .clk            (east_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .phase_init     (phase_init),
    .devox          (devox),
    .grid_out       (grid_out),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .point_accepted (devox_sent),
    .point_last     (devox_last),
    .ft_tdata       (ft_tdata),
    .ft_tvalid      (ft_tvalid),
    .ft_tlast       (ft_tlast),
    .ft_tready      (ft_tready),
    .credit_return  (credit_return),
    .last_sent      (feature_last_sent),
    .grid_valid     (grid_valid),
    .grid_data      (grid_data),
    .grid_return    (grid_return)
  );

  // grid streams at the north middle
  pvb_grid_out #(
    .CREDITS (GRID_CREDITS),
    .ENTRIES (GRID_ENTRIES)
  ) u_grid_out (
    .clk           (grid_out_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_init    (phase_init),
    .active        (grid_out),
    .dim_log       (dim_log),
    .request_valid (average_valid),
    .request_bank  (average_bank),
    .request_voxel (average_voxel),
    .beat_valid    (grid_valid),
    .beat_data     (grid_data),
    .entry_return  (grid_return),
    .gout_tdata    (gout_tdata),
    .gout_tvalid   (gout_tvalid),
    .gout_tlast    (gout_tlast),
    .gout_tready   (gout_tready),
    .last_sent     (grid_last_sent)
  );

  pvb_grid_in u_grid_in (
    .clk           (grid_in_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_init    (phase_init),
    .active        (grid_in),
    .dim_log       (dim_log),
    .gin_tdata     (gin_tdata),
    .gin_tvalid    (gin_tvalid),
    .gin_tlast     (gin_tlast),
    .gin_tready    (gin_tready),
    .request_valid (write_valid),
    .request_bank  (write_bank),
    .request_voxel (write_voxel),
    .request_beat  (write_beat),
    .request_data  (write_data),
    .issued_all    (grid_issued_all),
    .tlast_error   (grid_tlast_error)
  );

endmodule
