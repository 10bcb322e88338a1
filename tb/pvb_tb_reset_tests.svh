  // releases hresetn at a falling hclk edge; offset 0 puts a transfer's address phase on the bus as
  // the pin rises, so that the first hclk edge samples it, offset n > 0 has the master start it at
  // edge n and the unit sample it at edge n + 1
  task automatic ahb_release(input int offset, input bit access, input bit write, input logic [11:0] addr,
                             input logic [31:0] wdata, output int id);
    id = -1;
    if (access && offset == 0) begin
      ahb_enqueue(write, addr, wdata, 1'b0, id);
      ahb_early <= 1'b1;
    end
    @(negedge hclk);
    hresetn = 1'b1;
    register_config = default_config();
    irq_enabled = 1'b0;
    if (access && offset > 0) begin
      if (offset > 1) hclk_cycles(offset - 1);
      ahb_enqueue(write, addr, wdata, 1'b0, id);
    end
  endtask

  task automatic wait_idle(input longint timeout_cycles, input string what, output logic [31:0] status);
    bit reached;
    poll_status(ST_BUSY, 1'b0, timeout_cycles, status, reached);
    if (!reached)
      fail($sformatf("%s: STATUS.busy still set after %0d clk cycles (STATUS 0x%08h)", what, timeout_cycles, status));
  endtask

  task automatic wait_snapshot(input string what);
    logic [31:0] status;
    bit reached;
    poll_status(ST_SNAP_BUSY, 1'b0, 400, status, reached);
    if (!reached) fail($sformatf("%s: STATUS.snap_busy still set after 400 clk cycles", what));
  endtask

  function bit counters_zero(counters_t values);
    return values.pts0 == 0 && values.pts1 == 0 && values.outside == 0 && values.saturated == 0 &&
           values.conflict == 0 && values.cycles == 0;
  endfunction

  function string counters_text(counters_t values);
    return $sformatf("pts0 %0d pts1 %0d outside %0d saturated %0d conflict %0d cycles %0d", values.pts0, values.pts1,
                     values.outside, values.saturated, values.conflict, values.cycles);
  endfunction

  // a command refused only while the core drains, at most 64 clk plus 3 hclk cycles after rst_n rose;
  // first_refused: the first attempt falls in the first hclk cycles after the release and must get ERROR
  task automatic command_when_ready(input logic [2:0] phase, input int mask, input real release_ns,
                                    input bit first_refused, input string what);
    bit error;
    bit trying;
    int attempt;
    real sent_ns;
    attempt = 0;
    trying = 1'b1;
    while (trying) begin
      sent_ns = $realtime;
      command_response(phase, mask, error);
      if (!error) begin
        trying = 1'b0;
      end else if (sent_ns - release_ns > 64.0 * period_ns + 3.0 * 2.0) begin
        fail($sformatf("%s: command refused %0.1f ns after rst_n rose", what, sent_ns - release_ns));
        trying = 1'b0;
      end else begin
        attempt = attempt + 1;
      end
    end
    if (first_refused && attempt == 0) fail($sformatf("%s: command accepted in the first hclk cycles after rst_n rose", what));
  endtask

  function bit counters_equal(counters_t a, counters_t b);
    return a.pts0 == b.pts0 && a.pts1 == b.pts1 && a.outside == b.outside && a.saturated == b.saturated &&
           a.conflict == b.conflict && a.cycles == b.cycles;
  endfunction

  // starts a phase with traffic and back-pressure; the model takes its effect at once
  task automatic start_with_traffic(input logic [2:0] phase);
    grid_config_t grid;
    grid = register_config;
    clear_lists();
    case (phase)
      PHASE_CLEAR: begin
        command(PHASE_CLEAR, 0);
        model.clear();
      end
      PHASE_SCATTER: begin
        for (int i = 0; i < 300; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
        scatter_start(3, 30, 30, 0);
      end
      PHASE_GRID_OUT: grid_out_start(60);
      PHASE_GRID_IN: begin
        random_grid_beats(voxel_total(grid), 30);
        grid_in_start(40, 0);
      end
      default: begin
        for (int i = 0; i < 200; i++) devox_points.push_back(random_inside_point(grid));
        devox_start(10, 60, 1'b0);
      end
    endcase
  endtask

  task automatic recover_and_check();
    run_clear(1'b1);
    clear_lists();
    for (int i = 0; i < 40; i++) scatter_points[i % 2].push_back(random_inside_point(register_config));
    run_scatter(3, 10, 10, -1, 1'b1);
    run_grid_out(20, 1'b1);

    // weights and products after the reset
    wide_grid_beats(voxel_total(register_config));
    run_grid_in(10, 0, 1'b1);
    for (int i = 0; i < 60; i++) devox_points.push_back(random_near_point(register_config));
    run_devox(10, 20, 1'b1);
  endtask

  task automatic expect_config_kept(input string what);
    reg_expect(ADDR_DIM, dim_word(register_config), '1, what);
    reg_expect(ADDR_ORIGIN_X, 32'(register_config.origin_x & 'hffff), '1, what);
    reg_expect(ADDR_ORIGIN_Z, 32'(register_config.origin_z & 'hffff), '1, what);
    reg_expect(ADDR_SCALE_Y, 32'(register_config.scale_y & 'hffff), '1, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'(irq_enabled), '1, what);
  endtask

  task automatic expect_register_defaults(input string what);
    reg_expect(ADDR_DIM, 32'h445, '1, what);
    reg_expect(ADDR_ORIGIN_X, 32'h0, '1, what);
    reg_expect(ADDR_ORIGIN_Y, 32'h0, '1, what);
    reg_expect(ADDR_SCALE_Z, 32'h1000, '1, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, what);
    reg_expect(ADDR_CMD, 32'h0, '1, what);
  endtask

  // each reset alone in mid-traffic of every phase
  task automatic test_reset_traffic();
    grid_config_t grid;
    logic [2:0] phases[5];
    logic [31:0] status;
    power_up(40, 6);
    enable_irq(1'b1);
    grid = small_config(3, 2, 2, 'h0100);
    configure(grid);
    run_clear(1'b0);
    phases = '{PHASE_CLEAR, PHASE_SCATTER, PHASE_GRID_OUT, PHASE_GRID_IN, PHASE_DEVOX};

    // rst_n alone: the phase is cut short, the registers stay
    foreach (phases[i]) begin
      bit finished;
      string what;
      what = $sformatf("phase %0d cut by rst_n", phases[i]);
      start_with_traffic(phases[i]);
      clk_cycles(10 + $urandom_range(40));
      finished = irq;
      core_reset(32 + $urandom_range(16));
      wait_core_ready(what);
      wait_idle(400, what, status);
      if (finished) note($sformatf("%s: the phase had ended before the reset", what));
      else if (!status[ST_ABORTED]) fail($sformatf("%s: STATUS.aborted not set (STATUS 0x%08h)", what, status));
      reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, $sformatf("%s: done", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      expect_config_kept($sformatf("%s: register kept", what));
      if (phases[i] == PHASE_GRID_OUT) grid_out_check(1'b0, what);
      if (phases[i] == PHASE_DEVOX) devox_check(1'b0, what);
      u_gout.flush();
      u_ft.flush();
      u_ft.stall_percent = 0;
      u_gout.stall_percent = 0;
      model.forget_all();
      recover_and_check();
    end

    // rst_n alone while idle with every bank clock stopped, then the first CLEAR as soon as accepted
    clear_lists();
    for (int i = 0; i < 30; i++) scatter_points[0].push_back(random_inside_point(grid));
    run_scatter(1, 0, 0, -1, 1'b0);
    clk_cycles(50);
    core_reset(32);
    command_when_ready(PHASE_CLEAR, 0, $realtime, 1'b1, "CLEAR after rst_n while idle");
    wait_done(4000, "CLEAR after rst_n while idle", status);
    model.clear();
    clear_lists();
    for (int i = 0; i < 40; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
    run_scatter(3, 0, 0, -1, 1'b1);
    run_grid_out(0, 1'b1);

    // hresetn alone: the registers return to reset values, the phase runs on with its own copy
    foreach (phases[i]) begin
      bit finished;
      bit saw_busy;
      string what;
      what = $sformatf("phase %0d through hresetn", phases[i]);
      start_with_traffic(phases[i]);
      clk_cycles(10 + $urandom_range(30));
      finished = irq;
      ahb_reset(4 + $urandom_range(4));
      read_status(status);
      saw_busy = status[ST_BUSY];
      if (irq) fail($sformatf("%s: irq high after hresetn", what));
      expect_register_defaults($sformatf("%s: register after hresetn", what));
      wait_idle(8000, what, status);
      if (status[ST_ABORTED]) fail($sformatf("%s: STATUS.aborted set (STATUS 0x%08h)", what, status));
      if (finished) note($sformatf("%s: the phase had ended before the reset", what));
      if (saw_busy) reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, $sformatf("%s: done when busy fell", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      case (phases[i])
        PHASE_SCATTER: begin
          if (u_pt0.taken != scatter_points[0].size() || u_pt1.taken != scatter_points[1].size())
            fail($sformatf("%s: took %0d and %0d points, expected %0d and %0d", what, u_pt0.taken, u_pt1.taken,
                           scatter_points[0].size(), scatter_points[1].size()));
        end
        PHASE_GRID_OUT: grid_out_check(1'b1, what);
        PHASE_GRID_IN: begin
          if (u_gin.taken != voxel_total(grid))
            fail($sformatf("%s: took %0d beats, expected %0d", what, u_gin.taken, voxel_total(grid)));
        end
        PHASE_DEVOX: devox_check(1'b1, what);
        default: ;
      endcase
      u_ft.stall_percent = 0;
      u_gout.stall_percent = 0;
      configure(grid);
      enable_irq(1'b1);
      run_grid_out(0, 1'b1);
    end
  endtask

  // a command and a snapshot met by each reset alone at every cycle offset of their handshakes (R6),
  // and the first access after each reset (R5, R13)
  task automatic test_reset_handshake();
    grid_config_t grid;
    logic [31:0] status;
    counters_t previous;
    counters_t current;
    power_up(40, 6);
    enable_irq(1'b1);
    grid = small_config(1, 1, 1, 'h1000);
    configure(grid);
    run_clear(1'b0);
    clear_lists();
    for (int i = 0; i < 24; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
    run_scatter(3, 0, 0, -1, 1'b0);

    // GRID_OUT met by rst_n at each clk offset from the accepted write
    for (int offset = 0; offset < 48; offset++) begin
      bit finished;
      int beats;
      string what;
      what = $sformatf("GRID_OUT with rst_n %0d clk cycles after CMD", offset);
      grid_out_start(0);
      clk_cycles(offset);
      finished = irq;
      core_reset(32);
      wait_core_ready(what);
      wait_idle(400, what, status);
      beats = u_gout.received.size();
      grid_out_check(1'b0, what);
      if (finished && beats != 8) fail($sformatf("%s: %0d beats from a phase that had ended", what, beats));
      if (finished && status[ST_ABORTED]) fail($sformatf("%s: aborted set, but the phase had ended before", what));
      if (!finished && beats < 8 && !status[ST_ABORTED])
        fail($sformatf("%s: %0d beats and aborted not set (STATUS 0x%08h)", what, beats, status));
      reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, $sformatf("%s: done", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      if (!finished) model.forget_all();

      // the next command runs once, in full
      run_grid_out(0, 1'b0);
      if (offset % 12 == 11) begin
        run_clear(1'b0);
        clear_lists();
        for (int i = 0; i < 24; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
        run_scatter(3, 0, 0, -1, 1'b0);
      end
    end

    // GRID_OUT met by hresetn at each hclk offset: dropped, or run once in full
    for (int offset = 0; offset < 21; offset++) begin
      bit finished;
      bit saw_busy;
      int beats;
      string what;
      what = $sformatf("GRID_OUT with hresetn %0d hclk cycles after CMD", offset);
      grid_out_start(0);
      hclk_cycles(offset);
      finished = irq;
      ahb_reset(4);
      read_status(status);
      saw_busy = status[ST_BUSY];
      wait_idle(400, what, status);
      clk_cycles(30);
      read_status(status);
      if (status[ST_BUSY]) fail($sformatf("%s: busy rose again after it fell (STATUS 0x%08h)", what, status));
      if (status[ST_ABORTED]) fail($sformatf("%s: aborted set by hresetn alone", what));
      beats = u_gout.received.size();
      if (beats != 0 && beats != 8) fail($sformatf("%s: %0d beats, neither dropped nor run once", what, beats));
      grid_out_check(beats == 8, what);
      if (finished && beats != 8) fail($sformatf("%s: %0d beats from a phase that had ended", what, beats));
      if (saw_busy) reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, $sformatf("%s: done when busy fell", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      configure(grid);
      enable_irq(1'b1);
      run_grid_out(0, 1'b0);
    end

    // a snapshot met by rst_n: it completes with the counters' values or zero
    run_grid_out(0, 1'b0);
    snapshot(previous);
    for (int offset = 0; offset < 40; offset++) begin
      string what;
      what = $sformatf("SNAP with rst_n %0d clk cycles after the write", offset);
      reg_write(ADDR_SNAP, 32'h0);
      clk_cycles(offset);
      core_reset(32);
      wait_snapshot(what);
      read_counters(current);
      if (!counters_equal(current, previous) && !counters_zero(current))
        fail($sformatf("%s: CNT_* %s, expected %s or zero", what, counters_text(current), counters_text(previous)));
      wait_core_ready(what);
      snapshot(current);
      if (!counters_zero(current)) fail($sformatf("%s: counters %s after core reset", what, counters_text(current)));
      run_grid_out(0, 1'b0);
      snapshot(previous);
    end

    // a snapshot met by hresetn: it completes or is dropped, and the core keeps its counters
    for (int offset = 0; offset < 14; offset++) begin
      string what;
      what = $sformatf("SNAP with hresetn %0d hclk cycles after the write", offset);
      reg_write(ADDR_SNAP, 32'h0);
      hclk_cycles(offset);
      ahb_reset(4);
      wait_snapshot(what);
      read_counters(current);
      if (!counters_equal(current, previous) && !counters_zero(current))
        fail($sformatf("%s: CNT_* %s, expected %s or zero", what, counters_text(current), counters_text(previous)));
      snapshot(current);
      if (!counters_equal(current, previous)) fail($sformatf("%s: counters %s, expected %s", what, counters_text(current), counters_text(previous)));
      configure(grid);
      enable_irq(1'b1);
    end

    // a command in each hclk cycle after rst_n rises: ERROR while the core drains, then a full run
    for (int offset = 0; offset < 30; offset++) begin
      real release_ns;
      string what;
      what = $sformatf("GRID_OUT %0d hclk cycles after rst_n rose", offset);
      core_reset(32);
      release_ns = $realtime;
      hclk_cycles(offset);
      expected_gout.delete();
      for (int n = 0; n < voxel_total(grid); n++) expected_gout.push_back(model.grid_out_beat(grid, n));
      u_gout.flush();
      command_when_ready(PHASE_GRID_OUT, 0, release_ns, offset == 0, what);
      wait_done(2000, what, status);
      grid_out_check(1'b1, what);
      if (offset == 0) begin
        if ($realtime - release_ns > 64.0 * period_ns + 16.0)
          note("first command after rst_n took longer than the drain bound to be accepted");
      end
    end

    // an access in each of the first hclk cycles after hresetn rises is not lost (R13)
    for (int offset = 0; offset < 4; offset++) begin
      for (int kind = 0; kind < 5; kind++) begin
        int id;
        logic [31:0] data;
        bit error;
        bit lost;
        string what;
        point_t point;
        what = $sformatf("access kind %0d sampled %0d hclk edges after hresetn rose", kind, offset + 1);
        if (kind == 3) begin
          point.x = 3;
          point.y = 5;
          point.z = 7;
          point = random_features(point);
          u_pt0.push(point_beat(point, filler()), 1'b1);
          allow_pt0 <= 1'b1;
        end
        @(negedge hclk);
        hresetn = 1'b0;
        hclk_cycles(4);
        case (kind)
          0: ahb_release(offset, 1'b1, 1'b1, ADDR_IRQ_ENABLE, 32'h1, id);
          1: ahb_release(offset, 1'b1, 1'b1, ADDR_DIM, 32'h0000_0223, id);
          2: ahb_release(offset, 1'b1, 1'b0, ADDR_ID, 32'h0, id);
          3: ahb_release(offset, 1'b1, 1'b1, ADDR_CMD, 32'(PHASE_SCATTER) | 32'h10, id);
          default: ahb_release(offset, 1'b1, 1'b1, ADDR_SNAP, 32'h0, id);
        endcase
        ahb_collect(id, data, error, lost);
        if (lost) fail($sformatf("%s: lost", what));
        else if (error) fail($sformatf("%s: ERROR", what));
        case (kind)
          0: begin
            reg_expect(ADDR_IRQ_ENABLE, 32'h1, '1, what);
            irq_enabled = 1'b1;
          end
          1: reg_expect(ADDR_DIM, 32'h223, '1, what);
          2: if (data !== {16'h5056, 8'(LANES), 8'h01}) fail($sformatf("%s: ID read 0x%08h", what, data));
          3: begin
            void'(model.scatter(default_config(), point));
            wait_idle(400, what, status);
            if (u_pt0.pending() != 0) fail($sformatf("%s: the point was not taken", what));
            reg_expect(ADDR_CMD, 32'h12, '1, what);
          end
          default: wait_snapshot(what);
        endcase
      end
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  // both resets together at their minimum lengths, with an access as hresetn ends and a command as
  // rst_n ends
  task automatic both_resets(input int access_kind);
    int id;
    logic [31:0] data;
    bit error;
    bit lost;
    real release_ns;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        clk_cycles(32);
        @(negedge clk);
        rst_n = 1'b1;
        release_ns = $realtime;
      end
      begin
        hclk_cycles(4);
        case (access_kind)
          0: ahb_release(0, 1'b1, 1'b1, ADDR_ORIGIN_Y, 32'h0000_0777, id);
          1: ahb_release(0, 1'b1, 1'b0, ADDR_DIM, 32'h0, id);
          2: ahb_release(0, 1'b1, 1'b1, ADDR_CMD, 32'(PHASE_CLEAR), id);
          default: ahb_release(0, 1'b1, 1'b1, ADDR_SNAP, 32'h0, id);
        endcase
        ahb_collect(id, data, error, lost);
        if (lost) fail($sformatf("access kind %0d in the first cycle after both resets: lost", access_kind));
        case (access_kind)
          0: begin
            if (error) fail("ORIGIN_Y write in the first cycle after both resets: ERROR");
            reg_expect(ADDR_ORIGIN_Y, 32'h777, '1, "ORIGIN_Y written in the first cycle after both resets");
          end
          1: if (error || data !== 32'h445) fail($sformatf("DIM read in the first cycle after both resets: 0x%08h", data));
          default: if (!error) fail($sformatf("access kind %0d during core reset answered OKAY", access_kind));
        endcase
      end
    join
    command_when_ready(PHASE_CLEAR, 0, release_ns, ($realtime - release_ns) < 1.0, "CLEAR after both resets");
  endtask

  // the first CLEAR after a reset clears address 0 of every SRAM (R12)
  task automatic check_first_clear(input bit both);
    grid_config_t full;
    grid_config_t low;
    logic [31:0] status;
    string what;
    what = both ? "first CLEAR after both resets" : "first CLEAR after rst_n";
    full = default_config();
    configure(full);
    run_clear(1'b0);

    // v = 0..3 in every bank (count word 0, sum SRAMs 0 and 1), and v = 256, 512, 768 (SRAMs 2 to 7)
    clear_lists();
    for (int n = 0; n < 32; n++)
      for (int i = 0; i < 3; i++) scatter_points[(n + i) % 2].push_back(random_features(point_in_voxel(full, n & 7, (n >> 3) & 1, n >> 4)));
    for (int block = 1; block < 4; block++)
      for (int n = 0; n < 8; n++)
        for (int i = 0; i < 3; i++)
          scatter_points[i % 2].push_back(random_features(point_in_voxel(full, n & 1, (n >> 1) & 1, 4 * block + (n >> 2))));
    run_scatter(3, 0, 0, -1, 1'b0);

    if (both) both_resets(3);
    else begin
      clk_cycles($urandom_range(20));
      core_reset(32);
      command_when_ready(PHASE_CLEAR, 0, $realtime, 1'b1, what);
    end
    wait_done(4000, what, status);
    model.clear();

    // one point on each of the 32 low voxels: any count or sum left over shows in the average
    low = full;
    low.lx = 3;
    low.ly = 1;
    low.lz = 1;
    enable_irq(1'b1);
    configure(low);
    clear_lists();
    for (int n = 0; n < 32; n++) scatter_points[n % 2].push_back(point_in_voxel(low, n & 7, (n >> 3) & 1, n >> 4));
    run_scatter(3, 0, 0, -1, 1'b1);
    run_grid_out(0, 1'b1);

    // voxel centres read their sums unweighted
    configure(full);
    clear_lists();
    for (int n = 0; n < 32; n++) devox_points.push_back(random_features(point_in_voxel(full, n & 7, (n >> 3) & 1, n >> 4)));
    for (int block = 1; block < 4; block++)
      for (int n = 0; n < 8; n++) begin
        point_t point;
        point.x = n & 1;
        point.y = (n >> 1) & 1;
        point.z = 4 * block + (n >> 2);
        devox_points.push_back(random_features(point));
      end
    foreach (devox_points[i]) begin
      devox_points[i].x = int'(nearest(normalize(devox_points[i].x, 0, 'h1000)));
      devox_points[i].y = int'(nearest(normalize(devox_points[i].y, 0, 'h1000)));
      devox_points[i].z = int'(nearest(normalize(devox_points[i].z, 0, 'h1000)));
    end
    run_devox(0, 0, 1'b1);
  endtask

  // both resets at their minimum lengths from random states
  task automatic test_reset_both();
    grid_config_t grid;
    logic [31:0] status;
    power_up(32, 4);
    enable_irq(1'b1);
    grid = small_config(3, 2, 2, 'h0100);
    configure(grid);
    recover_and_check();
    for (int iteration = 0; iteration < 6; iteration++) begin
      logic [2:0] phase;
      phase = 3'(1 + $urandom_range(4));
      start_with_traffic(phase);
      clk_cycles($urandom_range(80));
      both_resets(iteration % 4);
      wait_done(4000, "CLEAR after both resets", status);
      model.clear();
      u_gout.flush();
      u_ft.flush();
      u_ft.stall_percent = 0;
      u_gout.stall_percent = 0;
      if (iteration == 0) reg_expect(ADDR_ORIGIN_Y, 32'h777, '1, "ORIGIN_Y written in the first cycle");
      enable_irq(1'b1);
      configure(grid);
      recover_and_check();
    end
    check_first_clear(1'b1);
    check_first_clear(1'b0);
  endtask

  // the state left in the register file by power-up: the address-phase capture, which has no reset,
  // holding a write to one register, the register file's error stage clear, the hclk reset
  // synchronizer low in both stages, and the idle master's last write data on ahb_hwdata
  task automatic force_held_capture(input logic [11:0] addr, input logic [31:0] wdata);
    logic [14:0] expected;
    held_addr = addr;
    held_request = held_request + 1;
    ahb_hwdata <= wdata;
    #0.001;
    expected = {1'b1, 1'b1, addr[11:2], 1'b0, 1'b0, 1'b0};
    if (held_done != held_request)
      fail("the register file's state cannot be forced in this build (tb/pvb_tb_state.sv is RTL only)");
    else if (held_seen !== expected)
      fail($sformatf("forced state 0x%04h of the register file, expected 0x%04h", held_seen, expected));
  endtask

  // both resets fall together with that state forced, the master idle and ahb_hready tied to
  // ahb_hreadyout: hreadyout is high, hresp and irq low from the third edge that samples hresetn low,
  // through the reset and the idle bus after it, no stream moves, no command starts and every register
  // reads its value from the table
  task automatic power_up_held(input logic [11:0] addr, input int core_cycles, input int ahb_cycles,
                               input string what);
    logic [31:0] status;
    counters_t values;
    ahb_tied = 1'b1;
    ready_faults = 0;
    foreach (stream_seen[i]) stream_seen[i] = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ready_watch = 1'b1;
    force_held_capture(addr, 32'h0000_0003);
    fork
      begin
        clk_cycles(core_cycles);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        hclk_cycles(ahb_cycles);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        // streams are quiet from the fifth clk edge of a power-up reset
        clk_cycles(5);
        armed = 1'b1;
        stream_watch = 1'b1;
      end
    join
    register_config = default_config();
    irq_enabled = 1'b0;
    settled = 1'b1;

    // the bus stays idle past the drain (64 clk and 3 hclk cycles) and as long again
    clk_cycles(200);
    ready_watch = 1'b0;
    if (ready_faults > 0) fail($sformatf("%s: hreadyout low, hresp or irq high at %0d hclk edges", what, ready_faults));
    read_status(status);
    if (status !== 32'h0) fail($sformatf("%s: STATUS 0x%08h after both resets, expected 0x00000000", what, status));
    reg_expect(ADDR_CMD, 32'h0, '1, $sformatf("%s: CMD", what));
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, $sformatf("%s: IRQ_STATUS", what));
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, $sformatf("%s: IRQ_ENABLE", what));
    reg_expect(ADDR_DIM, 32'h445, '1, $sformatf("%s: DIM", what));
    reg_expect(ADDR_ORIGIN_X, 32'h0, '1, $sformatf("%s: ORIGIN_X", what));
    reg_expect(ADDR_ORIGIN_Y, 32'h0, '1, $sformatf("%s: ORIGIN_Y", what));
    reg_expect(ADDR_ORIGIN_Z, 32'h0, '1, $sformatf("%s: ORIGIN_Z", what));
    reg_expect(ADDR_SCALE_X, 32'h1000, '1, $sformatf("%s: SCALE_X", what));
    reg_expect(ADDR_SCALE_Y, 32'h1000, '1, $sformatf("%s: SCALE_Y", what));
    reg_expect(ADDR_SCALE_Z, 32'h1000, '1, $sformatf("%s: SCALE_Z", what));
    read_status(status);
    if (status[ST_BUSY]) fail($sformatf("%s: STATUS.busy set after the register reads (STATUS 0x%08h)", what, status));
    stream_watch = 1'b0;
    if (stream_seen[0] != 0 || stream_seen[1] != 0 || stream_seen[2] != 0 || stream_seen[3] != 0 || stream_seen[4] != 0)
      fail($sformatf("%s: an idle unit moved its streams (clk edges high: pt0_tready %0d, pt1_tready %0d, gin_tready %0d, gout_tvalid %0d, ft_tvalid %0d)",
                     what, stream_seen[0], stream_seen[1], stream_seen[2], stream_seen[3], stream_seen[4]));

    // the counters of the last phase: none ran since the resets
    snapshot(values);
    if (!counters_zero(values)) fail($sformatf("%s: counters %s, a phase ran", what, counters_text(values)));
  endtask

  // power-up from the state that the register file can hold with no reset: first from time 0, then
  // with both resets asserted again over the same state and a capture of each register
  task automatic test_reset_power();
    logic [11:0] first;
    logic [11:0] words[6];
    int core_cycles[6];
    int ahb_cycles[6];
    int value;
    first = ADDR_CMD;
    if ($value$plusargs("word=%h", value)) first = 12'(value);
    power_up_held(first, 32 + $urandom_range(8), 4 + $urandom_range(8),
                  $sformatf("power-up with a write to 0x%03h held", first));
    // the last holds hresetn past the core's drain, so that a command would find the core ready
    words = '{ADDR_DIM, ADDR_ORIGIN_X, ADDR_SCALE_X, ADDR_IRQ_ENABLE, ADDR_CMD, ADDR_CMD};
    core_cycles = '{32, 40, 32, 40, 36, 32};
    ahb_cycles = '{4, 12, 12, 4, 8, 48};
    foreach (words[i]) begin
      @(negedge hclk);
      power_up_held(words[i], core_cycles[i], ahb_cycles[i],
                    $sformatf("both resets over a held write to 0x%03h (%0d clk, %0d hclk)", words[i], core_cycles[i],
                              ahb_cycles[i]));
    end

    // the unit then runs a command as usual
    configure(small_config(1, 1, 1, 'h1000));
    run_clear(1'b1);
    run_grid_out(0, 1'b0);
  endtask

  // a CMD write whose data phase meets hresetn. Its address phase is sampled at edge N; just after edge
  // N + offset (offset -1, 0 or 1) hresetn falls for seven edges, the master drives IDLE and ahb_hwdata
  // carries another valid phase code. For offset -1 and 0 the data phase ends at an edge that samples
  // hresetn low, and no phase may run; for offset 1 it ended before, and the written phase runs once.
  // Busy falls in a bounded time, and a new command is taken and runs.
  task automatic data_phase_reset(input grid_config_t grid, input logic [2:0] written, input logic [31:0] bus_data,
                                  input int offset);
    int id;
    int waited;
    int beats;
    int total;
    bit found;
    bit lost;
    bit error;
    bit saw_busy;
    bit reached;
    bit ran;
    logic [31:0] data;
    logic [31:0] status;
    counters_t previous;
    counters_t current;
    string what;
    string edge_name;
    bit late;
    late = offset > 0;
    edge_name = (offset < 0) ? "N - 1" : (offset == 0) ? "N" : "N + 1";
    what = $sformatf("CMD write of %0d with hresetn falling after edge %s and 0x%08h on hwdata", written, edge_name,
                     bus_data);

    // a grid with sums, and the counters of the SCATTER that made it
    configure(grid);
    total = voxel_total(grid);
    run_clear(1'b0);
    clear_lists();
    for (int i = 0; i < 24; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
    run_scatter(3, 0, 0, -1, 1'b0);
    snapshot(previous);

    // only the written phase may move a stream
    expected_gout.delete();
    if (written == PHASE_GRID_OUT) begin
      for (int n = 0; n < total; n++) expected_gout.push_back(model.grid_out_beat(grid, n));
      allow_gout <= 1'b1;
    end
    u_gout.flush();
    foreach (stream_seen[i]) stream_seen[i] = 0;
    stream_watch = 1'b1;
    ready_faults = 0;

    // the master drives the address phase from edge N - 1 (which may be the present one), and edge N
    // samples it
    ahb_enqueue(1'b1, ADDR_CMD, 32'(written), 1'b0, id);
    #0.1;
    found = ap_valid && ap_ours && ap_id == id;
    waited = 0;
    while (!found && waited < 600) begin
      @(posedge hclk);
      #0.1;
      waited = waited + 1;
      found = ap_valid && ap_ours && ap_id == id;
    end
    if (!found) fail($sformatf("%s: the address phase was not driven within 600 hclk cycles", what));
    for (int edge_after = -1; edge_after < offset; edge_after++) begin
      @(posedge hclk);
      #0.1;
      if (edge_after == -1 && !(dp_valid && dp_ours && dp_id == id))
        fail($sformatf("%s: the address phase was not sampled at the edge after it was driven", what));
    end
    hresetn = 1'b0;
    ahb_hwdata <= bus_data;
    ready_watch = 1'b1;
    hclk_cycles(7);
    @(negedge hclk);
    hresetn = 1'b1;
    ready_watch = 1'b0;
    register_config = default_config();
    irq_enabled = 1'b0;
    if (ready_faults > 0) fail($sformatf("%s: hreadyout low, hresp or irq high at %0d hclk edges of the reset", what,
                                         ready_faults));
    ahb_collect(id, data, error, lost);
    if (late && (lost || error)) fail($sformatf("%s: the write %s, expected OKAY before hresetn fell", what,
                                                lost ? "was not completed" : "got ERROR"));

    // busy falls within the longest of the phases and stays low
    read_status(status);
    saw_busy = status[ST_BUSY];
    poll_status(ST_BUSY, 1'b0, 1000, status, reached);
    if (reached) begin
      clk_cycles(30);
      read_status(status);
      if (status[ST_BUSY]) fail($sformatf("%s: busy rose again after it fell (STATUS 0x%08h)", what, status));
    end
    stream_watch = 1'b0;
    if (stream_seen[0] != 0 || stream_seen[1] != 0)
      fail($sformatf("%s: pt0_tready high at %0d and pt1_tready at %0d clk edges, a SCATTER ran", what,
                     stream_seen[0], stream_seen[1]));
    if (stream_seen[2] != 0) fail($sformatf("%s: gin_tready high at %0d clk edges, a GRID_IN ran", what, stream_seen[2]));
    if (stream_seen[4] != 0) fail($sformatf("%s: ft_tvalid high at %0d clk edges, a DEVOX ran", what, stream_seen[4]));
    if (written != PHASE_GRID_OUT && stream_seen[3] != 0)
      fail($sformatf("%s: gout_tvalid high at %0d clk edges, a GRID_OUT ran", what, stream_seen[3]));

    if (!reached) begin
      // a phase that waits for a stream holds busy until rst_n ends it
      fail($sformatf("%s: STATUS.busy still set 1000 clk cycles after hresetn (STATUS 0x%08h)", what, status));
      core_reset(32);
      wait_core_ready(what);
      wait_idle(400, what, status);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      model.forget_all();
      allow_gout <= 1'b0;
      run_clear(1'b0);
    end else begin
      // what ran shows in the beats and in the counters of the last phase
      beats = u_gout.received.size();
      snapshot(current);
      if (written == PHASE_GRID_OUT) begin
        ran = beats != 0;
        if (beats != 0 && beats != total)
          fail($sformatf("%s: %0d beats on gout, neither dropped nor run once", what, beats));
        grid_out_check(ran, what);
        if (ran && (current.pts0 != 0 || current.pts1 != 0 || current.cycles < total))
          fail($sformatf("%s: counters %s after GRID_OUT", what, counters_text(current)));
        if (!ran && !counters_equal(current, previous))
          fail($sformatf("%s: no beat on gout, but counters %s, not those of the SCATTER before (%s): another phase ran",
                         what, counters_text(current), counters_text(previous)));
      end else begin
        ran = !counters_equal(current, previous);
        if (ran && !(current.pts0 == 0 && current.pts1 == 0 && current.outside == 0 && current.saturated == 0 &&
                     current.conflict == 0 && current.cycles >= 256 && current.cycles <= 288))
          fail($sformatf("%s: counters %s, not those of a CLEAR nor of the SCATTER before: another phase ran", what,
                         counters_text(current)));
      end
      if (late && !ran) fail($sformatf("%s: the write completed before hresetn, but its phase did not run", what));
      if (!late && ran)
        fail($sformatf("%s: the write's data phase ended at an edge that samples hresetn low, but its phase ran", what));
      if (ran) note($sformatf("%s: the written phase ran once", what));
      else note($sformatf("%s: the written phase did not run", what));
      if (saw_busy) reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, $sformatf("%s: done when busy fell", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      if (ran && written == PHASE_CLEAR) model.clear();
      allow_gout <= 1'b0;
    end

    // a new command is taken with OKAY and runs, with every voxel as the model has it
    configure(grid);
    run_grid_out(0, 1'b0);
  endtask

  // a CMD write met by hresetn in its address phase, in its data phase and in the cycle after, with the
  // data bus of a master in reset carrying another phase code, and ahb_hready tied to ahb_hreadyout
  task automatic test_reset_data_phase();
    grid_config_t grid;
    logic [2:0] written[3];
    logic [31:0] bus[3];
    ahb_tied = 1'b1;
    power_up(40, 6);
    grid = small_config(1, 1, 1, 'h1000);
    written = '{PHASE_CLEAR, PHASE_GRID_OUT, PHASE_CLEAR};
    bus = '{32'h5152_3594, 32'he6d8_0601, 32'h99c0_8c3a};
    for (int offset = 0; offset < 2; offset++)
      foreach (written[i]) data_phase_reset(grid, written[i], bus[i], offset);
    foreach (written[i]) data_phase_reset(grid, written[i], bus[i], -1);
  endtask
