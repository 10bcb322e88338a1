module pvb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pvb_pkg::*;
  import pvb_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 0.714;
  real hclk_offset_ns = 0.0;
  logic [63:0] cycle = '0;
  logic [63:0] hcycle = '0;

  // dut ports
  logic [255:0] pt0_tdata;
  logic pt0_tvalid;
  logic pt0_tlast;
  logic pt0_tready;
  logic [255:0] pt1_tdata;
  logic pt1_tvalid;
  logic pt1_tlast;
  logic pt1_tready;
  logic [255:0] ft_tdata;
  logic ft_tvalid;
  logic ft_tlast;
  logic ft_tready;
  logic [255:0] gout_tdata;
  logic gout_tvalid;
  logic gout_tlast;
  logic gout_tready;
  logic [255:0] gin_tdata;
  logic gin_tvalid;
  logic gin_tlast;
  logic gin_tready;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  pvb dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .pt0_tdata     (pt0_tdata),
    .pt0_tvalid    (pt0_tvalid),
    .pt0_tlast     (pt0_tlast),
    .pt0_tready    (pt0_tready),
    .pt1_tdata     (pt1_tdata),
    .pt1_tvalid    (pt1_tvalid),
    .pt1_tlast     (pt1_tlast),
    .pt1_tready    (pt1_tready),
    .ft_tdata      (ft_tdata),
    .ft_tvalid     (ft_tvalid),
    .ft_tlast      (ft_tlast),
    .ft_tready     (ft_tready),
    .gout_tdata    (gout_tdata),
    .gout_tvalid   (gout_tvalid),
    .gout_tlast    (gout_tlast),
    .gout_tready   (gout_tready),
    .gin_tdata     (gin_tdata),
    .gin_tvalid    (gin_tvalid),
    .gin_tlast     (gin_tlast),
    .gin_tready    (gin_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // stream agents
  pvb_stream_source u_pt0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tready (pt0_tready),
    .tvalid (pt0_tvalid),
    .tdata  (pt0_tdata),
    .tlast  (pt0_tlast)
  );

  pvb_stream_source u_pt1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tready (pt1_tready),
    .tvalid (pt1_tvalid),
    .tdata  (pt1_tdata),
    .tlast  (pt1_tlast)
  );

  pvb_stream_source u_gin (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tready (gin_tready),
    .tvalid (gin_tvalid),
    .tdata  (gin_tdata),
    .tlast  (gin_tlast)
  );

  pvb_stream_sink u_ft (
    .clk    (clk),
    .cycle  (cycle),
    .tvalid (ft_tvalid),
    .tdata  (ft_tdata),
    .tlast  (ft_tlast),
    .tready (ft_tready)
  );

  pvb_stream_sink u_gout (
    .clk    (clk),
    .cycle  (cycle),
    .tvalid (gout_tvalid),
    .tdata  (gout_tdata),
    .tlast  (gout_tlast),
    .tready (gout_tready)
  );

  // port checks
  logic armed = 1'b0;
  logic settled = 1'b0;
  logic allow_pt0 = 1'b0;
  logic allow_pt1 = 1'b0;
  logic allow_gin = 1'b0;
  logic allow_gout = 1'b0;
  logic allow_ft = 1'b0;
  logic ahb_ours;

  pvb_port_checks u_checks (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .armed         (armed),
    .settled       (settled),
    .pt0_tvalid    (pt0_tvalid),
    .pt0_tready    (pt0_tready),
    .pt0_tlast     (pt0_tlast),
    .pt0_tdata     (pt0_tdata),
    .pt1_tvalid    (pt1_tvalid),
    .pt1_tready    (pt1_tready),
    .pt1_tlast     (pt1_tlast),
    .pt1_tdata     (pt1_tdata),
    .gin_tvalid    (gin_tvalid),
    .gin_tready    (gin_tready),
    .gin_tlast     (gin_tlast),
    .gin_tdata     (gin_tdata),
    .ft_tvalid     (ft_tvalid),
    .ft_tready     (ft_tready),
    .ft_tlast      (ft_tlast),
    .ft_tdata      (ft_tdata),
    .gout_tvalid   (gout_tvalid),
    .gout_tready   (gout_tready),
    .gout_tlast    (gout_tlast),
    .gout_tdata    (gout_tdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .allow_pt0     (allow_pt0),
    .allow_pt1     (allow_pt1),
    .allow_gin     (allow_gin),
    .allow_gout    (allow_gout),
    .allow_ft      (allow_ft),
    .ahb_ours      (ahb_ours)
  );

  // case files, read by $readmemh
  logic [31:0] case_words [0:31];
  logic [255:0] case_beats [0:8191];

  // run state
  string test_name = "";
  int errors = 0;
  int seed = 1;
  grid_model model;
  longint watchdog_ns = 120000;

  function void fail(string message);
    errors = errors + 1;
    $display("BENCH ERROR [%s] at %0.3f ns, clk cycle %0d: %s", test_name, $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function void note(string message);
    $display("[%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // clocks: clk at +period_ns, hclk at 2.0 ns with a seeded phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    hclk_offset_ns = real'($urandom_range(999)) / 1000.0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #1.0;
          hclk = ~hclk;
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = watchdog_ns;
    #(real'(limit_ns));
    $display("BENCH ERROR [%s] watchdog: run still going at %0d ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // stream windows: opened by the bench's own commands, closed at the end of the stream's work
  // or from the third edge that samples rst_n low
  int core_low_edges = 0;
  longint gin_window_left = 0;

  always @(posedge clk) begin
    if (!rst_n) core_low_edges <= core_low_edges + 1;
    else core_low_edges <= 0;
    if (pt0_tvalid && pt0_tready && pt0_tlast) allow_pt0 <= 1'b0;
    if (pt1_tvalid && pt1_tready && pt1_tlast) allow_pt1 <= 1'b0;
    if (gout_tvalid && gout_tready && gout_tlast) allow_gout <= 1'b0;
    if (ft_tvalid && ft_tready && ft_tlast) allow_ft <= 1'b0;
    if (gin_tvalid && gin_tready) begin
      gin_window_left = gin_window_left - 1;
      if (gin_window_left <= 0) allow_gin <= 1'b0;
    end
    if (!rst_n && core_low_edges >= 2) begin
      allow_pt0 <= 1'b0;
      allow_pt1 <= 1'b0;
      allow_gin <= 1'b0;
      allow_gout <= 1'b0;
      allow_ft <= 1'b0;
    end
  end

  // a state of the register file forced by tb/pvb_tb_state.sv (RTL runs): the test sets held_addr and
  // counts held_request up, the forcing module answers in held_done and shows the state in held_seen
  // (pending, pending_write, pending_word, error_second, the two stages of the hclk reset synchronizer)
  logic [11:0] held_addr = '0;
  int held_request = 0;
  int held_done = 0;
  logic [14:0] held_seen;

  // watches of the runs that start the unit from a forced state: hreadyout high, hresp and irq low at
  // every hclk edge from the third that samples hresetn low on, while ready_watch is set (the bus then
  // idle); and the clk edges at which each stream control output of the unit is high, while
  // stream_watch is set (pt0_tready, pt1_tready, gin_tready, gout_tvalid, ft_tvalid)
  bit ready_watch = 1'b0;
  bit ready_reached = 1'b0;
  int ready_low_run = 0;
  int ready_faults = 0;
  bit stream_watch = 1'b0;
  int stream_seen[5] = '{0, 0, 0, 0, 0};

  always @(posedge hclk) begin
    int low;
    low = hresetn ? 0 : ready_low_run + 1;
    ready_low_run <= low;
    if (!ready_watch) begin
      ready_reached <= 1'b0;
    end else if (ready_reached || low >= 3) begin
      ready_reached <= 1'b1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
        if (ready_faults == 0)
          fail($sformatf("hreadyout %b, hresp %b, irq %b at an hclk edge %s (later ones are counted)", ahb_hreadyout,
                         ahb_hresp, irq, hresetn ? "after hresetn, bus idle" : $sformatf("%0d of hresetn low", low)));
        ready_faults = ready_faults + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (stream_watch) begin
      if (pt0_tready) stream_seen[0] = stream_seen[0] + 1;
      if (pt1_tready) stream_seen[1] = stream_seen[1] + 1;
      if (gin_tready) stream_seen[2] = stream_seen[2] + 1;
      if (gout_tvalid) stream_seen[3] = stream_seen[3] + 1;
      if (ft_tvalid) stream_seen[4] = stream_seen[4] + 1;
    end
  end

  `include "pvb_tb_ahb.svh"

  // sequences run as methods of one object: the simulator compiles a class task once, where it would
  // copy a module task into every caller
  class pvb_tb_runner;

    task automatic clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic hclk_cycles(int count);
      repeat (count) @(posedge hclk);
    endtask

    `include "pvb_tb_bus.svh"
    `include "pvb_tb_phases.svh"
    `include "pvb_tb_tests.svh"

  endclass

  pvb_tb_runner runner;

  // run selection
  initial begin
    string name;
    model = new();
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    note($sformatf("seed %0d, clk %0.3f ns, hclk phase %0.3f ns, LANES %0d, BEATS %0d", seed, period_ns,
                   hclk_offset_ns, LANES, BEATS));
    runner = new();
    case (name)
      "workload": runner.test_workload();
      "cases": runner.test_cases();
      "random": runner.test_random();
      "voxel": runner.test_voxel();
      "ports": runner.test_ports();
      "devox": runner.test_devox();
      "uniform": runner.test_uniform();
      "ahb": runner.test_ahb();
      "reset_traffic": runner.test_reset_traffic();
      "reset_handshake": runner.test_reset_handshake();
      "reset_both": runner.test_reset_both();
      "reset_power": runner.test_reset_power();
      "reset_data_phase": runner.test_reset_data_phase();
      "config_behind_cmd": runner.test_config_behind_cmd();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
    repeat (20) @(posedge clk);
    if (ahb_wait_faults > 0) note($sformatf("%0d OKAY transfers had wait states", ahb_wait_faults));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
