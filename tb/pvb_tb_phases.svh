  // configuration held in the registers, and the copy that the running phase took
  grid_config_t register_config = default_config();
  grid_config_t active_config = default_config();
  bit irq_enabled = 1'b0;

  // work lists filled by the tests
  point_t scatter_points[2][$];
  point_t devox_points[$];
  logic [255:0] grid_in_beats[$];
  beat_t last_grid[$];

  typedef struct {
    logic [31:0] pts0;
    logic [31:0] pts1;
    logic [31:0] outside;
    logic [31:0] saturated;
    logic [31:0] conflict;
    logic [31:0] cycles;
  } counters_t;

  // figures of the last measured stream
  real last_rate_percent = 0.0;
  int last_latency_max = 0;
  longint last_first_cycle = 0;
  longint last_last_cycle = 0;

  function logic [79:0] filler();
    return {16'($urandom), $urandom, $urandom};
  endfunction

  function point_t random_features(point_t point);
    for (int k = 0; k < 16; k++) point.feature[k] = int'($urandom_range(255)) - 128;
    return point;
  endfunction

  // a coordinate on one axis whose nearest voxel is index, anywhere inside that voxel's cell
  function int coordinate_in_voxel(int index, int origin, int scale);
    longint low;
    longint high;
    longint distance;
    longint u_low;
    longint u_high;
    u_low = 256 * longint'(index) - 128;
    u_high = 256 * longint'(index) + 127;
    low = longint'(floor_divide(u_low * 16 + longint'(scale) - 1, longint'(scale)));
    high = longint'(floor_divide((u_high + 1) * 16 + longint'(scale) - 1, longint'(scale))) - 1;
    if (high < low) high = low;
    distance = low + longint'($urandom_range(int'(high - low)));
    if (nearest(normalize(int'(longint'(origin) + distance), origin, scale)) != index)
      $fatal(1, "bench: no coordinate for voxel %0d at origin %0d scale 0x%04h", index, origin, scale);
    return int'(longint'(origin) + distance);
  endfunction

  function point_t point_in_voxel(grid_config_t grid, int x, int y, int z);
    point_t point;
    point.x = coordinate_in_voxel(x, grid.origin_x, grid.scale_x);
    point.y = coordinate_in_voxel(y, grid.origin_y, grid.scale_y);
    point.z = coordinate_in_voxel(z, grid.origin_z, grid.scale_z);
    return random_features(point);
  endfunction

  // a coordinate for an exact position u, with scale 0x0010 (u = c - origin)
  function int coordinate_at(longint u, int origin);
    return int'(longint'(origin) + u);
  endfunction

  function point_t random_inside_point(grid_config_t grid);
    return point_in_voxel(grid, $urandom_range((1 << grid.lx) - 1), $urandom_range((1 << grid.ly) - 1),
                          $urandom_range((1 << grid.lz) - 1));
  endfunction

  // anywhere from two voxels below the grid to two above it on each axis
  function int coordinate_near(int log2, int origin, int scale);
    longint u;
    longint distance;
    u = longint'($urandom_range(((1 << log2) + 4) * 256)) - 512;
    distance = floor_divide(u * 16, longint'(scale));
    return int'(longint'(origin) + distance);
  endfunction

  function point_t random_near_point(grid_config_t grid);
    point_t point;
    point.x = coordinate_near(grid.lx, grid.origin_x, grid.scale_x);
    point.y = coordinate_near(grid.ly, grid.origin_y, grid.scale_y);
    point.z = coordinate_near(grid.lz, grid.origin_z, grid.scale_z);
    return random_features(point);
  endfunction

  // configuration and commands
  task automatic configure(input grid_config_t grid);
    reg_write(ADDR_DIM, dim_word(grid));
    reg_write(ADDR_ORIGIN_X, 32'(grid.origin_x & 'hffff));
    reg_write(ADDR_ORIGIN_Y, 32'(grid.origin_y & 'hffff));
    reg_write(ADDR_ORIGIN_Z, 32'(grid.origin_z & 'hffff));
    reg_write(ADDR_SCALE_X, 32'(grid.scale_x & 'hffff));
    reg_write(ADDR_SCALE_Y, 32'(grid.scale_y & 'hffff));
    reg_write(ADDR_SCALE_Z, 32'(grid.scale_z & 'hffff));
    register_config = grid;
  endtask

  task automatic enable_irq(input bit enable);
    reg_write(ADDR_IRQ_ENABLE, 32'(enable));
    irq_enabled = enable;
  endtask

  // an accepted command takes the configuration and opens the windows of the streams that its phase uses
  task automatic command_taken(input logic [2:0] phase, input int mask);
    active_config = register_config;
    case (phase)
      PHASE_SCATTER: begin
        if (mask & 1) allow_pt0 <= 1'b1;
        if (mask & 2) allow_pt1 <= 1'b1;
      end
      PHASE_GRID_OUT: allow_gout <= 1'b1;
      PHASE_GRID_IN: begin
        allow_gin <= 1'b1;
        gin_window_left = voxel_total(active_config);
      end
      PHASE_DEVOX: begin
        allow_pt0 <= 1'b1;
        allow_ft <= 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic command_response(input logic [2:0] phase, input int mask, output bit error);
    reg_write_response(ADDR_CMD, 32'(phase) | 32'(mask << 4), error);
    if (!error) command_taken(phase, mask);
  endtask

  task automatic command(input logic [2:0] phase, input int mask);
    bit error;
    command_response(phase, mask, error);
    if (error) fail($sformatf("command %0d mask %0d got ERROR, expected OKAY", phase, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // reads STATUS until one field reads the given value, or the time is up. Loops that wait end on a
  // flag rather than break, because the simulator drops the statements after a break in such loops.
  task automatic poll_status(input int field, input bit value, input longint timeout_cycles,
                             output logic [31:0] status, output bit reached);
    longint start;
    bit polling;
    start = longint'(cycle);
    polling = 1'b1;
    reached = 1'b0;
    while (polling) begin
      read_status(status);
      if (status[field] == value) begin
        reached = 1'b1;
        polling = 1'b0;
      end else if (longint'(cycle) - start > timeout_cycles) begin
        polling = 1'b0;
      end
    end
  endtask

  // waits for the end of a phase, then checks and clears done
  task automatic wait_done(input longint timeout_cycles, input string what, output logic [31:0] status);
    longint start;
    bit reached;
    start = longint'(cycle);
    status = '0;
    reached = 1'b1;
    if (irq_enabled) begin
      while (!irq && reached) begin
        @(posedge hclk);
        if (longint'(cycle) - start > timeout_cycles) reached = 1'b0;
      end
      if (!reached) fail($sformatf("%s: irq not raised within %0d clk cycles", what, timeout_cycles));
    end
    if (reached) begin
      poll_status(ST_BUSY, 1'b0, timeout_cycles, status, reached);
      if (!reached)
        fail($sformatf("%s: STATUS.busy still set after %0d clk cycles (STATUS 0x%08h)", what, timeout_cycles, status));
    end
    if (reached) begin
      reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'hffff_ffff, $sformatf("%s: IRQ_STATUS.done after the phase", what));
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      if (irq) begin
        hclk_cycles(1);
        if (irq) fail($sformatf("%s: irq still high after done was cleared", what));
      end
    end
  endtask

  task automatic read_counters(output counters_t values);
    reg_read(ADDR_CNT_PTS0, values.pts0);
    reg_read(ADDR_CNT_PTS1, values.pts1);
    reg_read(ADDR_CNT_OUTSIDE, values.outside);
    reg_read(ADDR_CNT_SATURATED, values.saturated);
    reg_read(ADDR_CNT_CONFLICT, values.conflict);
    reg_read(ADDR_CNT_CYCLES, values.cycles);
  endtask

  task automatic snapshot(output counters_t values);
    logic [31:0] status;
    bit reached;
    reg_write(ADDR_SNAP, $urandom);
    poll_status(ST_SNAP_BUSY, 1'b0, 400, status, reached);
    if (!reached) fail("snapshot: STATUS.snap_busy still set after 400 clk cycles");
    read_counters(values);
  endtask

  // conflict: -1 not checked, 0 zero, 1 non-zero
  task automatic check_counters(input string what, input longint pts0, input longint pts1, input longint outside,
                                input longint saturated, input int conflict, input longint cycles_min,
                                input longint cycles_max);
    counters_t values;
    snapshot(values);
    if (values.pts0 != 32'(pts0)) fail($sformatf("%s: CNT_PTS0 %0d, expected %0d", what, values.pts0, pts0));
    if (values.pts1 != 32'(pts1)) fail($sformatf("%s: CNT_PTS1 %0d, expected %0d", what, values.pts1, pts1));
    if (values.outside != 32'(outside))
      fail($sformatf("%s: CNT_OUTSIDE %0d, expected %0d", what, values.outside, outside));
    if (values.saturated != 32'(saturated))
      fail($sformatf("%s: CNT_SATURATED %0d, expected %0d", what, values.saturated, saturated));
    if (conflict == 0 && values.conflict != 0)
      fail($sformatf("%s: CNT_CONFLICT %0d, expected zero", what, values.conflict));
    if (conflict == 1 && values.conflict == 0) fail($sformatf("%s: CNT_CONFLICT zero, expected non-zero", what));
    if (longint'(values.cycles) < cycles_min || longint'(values.cycles) > cycles_max)
      fail($sformatf("%s: CNT_CYCLES %0d, expected %0d to %0d", what, values.cycles, cycles_min, cycles_max));
    if (longint'(values.conflict) > longint'(values.cycles))
      fail($sformatf("%s: CNT_CONFLICT %0d above CNT_CYCLES %0d", what, values.conflict, values.cycles));
  endtask

  // phases
  task automatic run_clear(input bit counters);
    logic [31:0] status;
    command(PHASE_CLEAR, 0);
    wait_done(4000, "CLEAR", status);
    model.clear();
    if (status[ST_ABORTED]) fail("CLEAR: STATUS.aborted set after a normal phase");
    if (counters) check_counters("CLEAR", 0, 0, 0, 0, 0, 256, 288);
  endtask

  longint scatter_outside = 0;
  longint scatter_saturated = 0;
  int scatter_mask = 0;

  // points of each enabled port with tlast on its last point; the model takes port 0 first.
  // preloaded: ports whose points already stand on the stream
  task automatic scatter_prepare(input int mask, input int gap0, input int gap1, input int preloaded);
    int hits[int];
    bit mixed[int];
    int ports[int];
    int first_feature[int][16];
    grid_config_t grid;
    grid = register_config;
    scatter_outside = 0;
    scatter_saturated = 0;
    scatter_mask = mask;
    u_pt0.start_measure();
    u_pt1.start_measure();
    u_pt0.gap_percent = gap0;
    u_pt1.gap_percent = gap1;
    for (int p = 0; p < 2; p++) begin
      if (mask & (1 << p)) begin
        foreach (scatter_points[p][i]) begin
          int result;
          int bank;
          int v;
          int key;
          point_t point;
          point = scatter_points[p][i];
          if (!(preloaded & (1 << p))) begin
            if (p == 0) u_pt0.push(point_beat(point, filler()), i == scatter_points[p].size() - 1);
            else u_pt1.push(point_beat(point, filler()), i == scatter_points[p].size() - 1);
          end
          result = model.scatter(grid, point);
          if (result == 1) scatter_outside = scatter_outside + 1;
          if (result == 2) scatter_saturated = scatter_saturated + 1;
          if (result != 1) begin
            model.voxel_of(grid, point, bank, v);
            key = bank * BANK_VOXELS + v;
            if (!hits.exists(key)) begin
              hits[key] = 0;
              mixed[key] = 1'b0;
              ports[key] = 0;
              for (int k = 0; k < 16; k++) first_feature[key][k] = point.feature[k];
            end
            hits[key] = hits[key] + 1;
            ports[key] = ports[key] | (1 << p);
            for (int k = 0; k < 16; k++) if (first_feature[key][k] != point.feature[k]) mixed[key] = 1'b1;
            if (result == 2) hits[key] = hits[key] + 1000000;
          end
        end
      end
    end

    // both ports past 255 on one voxel with differing features: which points are kept is free
    foreach (hits[key]) begin
      if (ports[key] == 3 && hits[key] >= 1000000 && mixed[key]) model.known[key / BANK_VOXELS][key % BANK_VOXELS] = 1'b0;
    end
  endtask

  task automatic scatter_start(input int mask, input int gap0, input int gap1, input int preloaded);
    scatter_prepare(mask, gap0, gap1, preloaded);
    command(PHASE_SCATTER, mask);
  endtask

  task automatic scatter_finish(input int conflict, input bit counters);
    logic [31:0] status;
    longint total;
    int mask;
    mask = scatter_mask;
    total = ((mask & 1) ? scatter_points[0].size() : 0) + ((mask & 2) ? scatter_points[1].size() : 0);
    wait_done(4000 + 8 * total * (100 + u_pt0.gap_percent + u_pt1.gap_percent) / 100, "SCATTER", status);
    if (status[ST_ABORTED]) fail("SCATTER: STATUS.aborted set after a normal phase");
    if ((mask & 1) && u_pt0.taken != scatter_points[0].size())
      fail($sformatf("SCATTER: pt0 took %0d points, expected %0d", u_pt0.taken, scatter_points[0].size()));
    if ((mask & 2) && u_pt1.taken != scatter_points[1].size())
      fail($sformatf("SCATTER: pt1 took %0d points, expected %0d", u_pt1.taken, scatter_points[1].size()));
    if (!(mask & 1) && u_pt0.taken != 0) fail("SCATTER: pt0 took points while not in the port mask");
    if (!(mask & 2) && u_pt1.taken != 0) fail("SCATTER: pt1 took points while not in the port mask");

    // rate over both ports
    begin
      longint first;
      longint last;
      longint count;
      first = -1;
      last = -1;
      count = u_pt0.taken + u_pt1.taken;
      if (u_pt0.taken > 0) begin
        first = u_pt0.first_cycle;
        last = u_pt0.last_cycle;
      end
      if (u_pt1.taken > 0) begin
        if (first < 0 || u_pt1.first_cycle < first) first = u_pt1.first_cycle;
        if (u_pt1.last_cycle > last) last = u_pt1.last_cycle;
      end
      last_first_cycle = first;
      last_last_cycle = last;
      if (count > 0) last_rate_percent = 100.0 * (real'(count) / real'(last - first + 1)) / (2.0 / real'(BEATS));
    end
    if (counters)
      check_counters("SCATTER", (mask & 1) ? scatter_points[0].size() : 0, (mask & 2) ? scatter_points[1].size() : 0,
                     scatter_outside, scatter_saturated, conflict, 1, 64'h7fff_ffff);
  endtask

  task automatic run_scatter(input int mask, input int gap0, input int gap1, input int conflict, input bit counters,
                             input int preloaded = 0);
    scatter_start(mask, gap0, gap1, preloaded);
    scatter_finish(conflict, counters);
  endtask

  expected_beat_t expected_gout[$];
  expected_beat_t expected_ft[$];

  task automatic grid_out_start(input int stall);
    grid_config_t grid;
    grid = register_config;
    expected_gout.delete();
    for (int n = 0; n < voxel_total(grid); n++) expected_gout.push_back(model.grid_out_beat(grid, n));
    u_gout.flush();
    u_gout.stall_percent = stall;
    command(PHASE_GRID_OUT, 0);
  endtask

  // complete: every beat must have arrived; otherwise the beats seen must be a prefix
  task automatic grid_out_check(input bit complete, input string what);
    int total;
    total = expected_gout.size();
    if (complete && u_gout.received.size() != total)
      fail($sformatf("%s: %0d beats on gout, expected %0d", what, u_gout.received.size(), total));
    if (u_gout.received.size() > total)
      fail($sformatf("%s: %0d beats on gout, more than the %0d voxels", what, u_gout.received.size(), total));
    foreach (u_gout.received[n]) begin
      if (n < total) begin
        if (u_gout.received[n].last !== expected_gout[n].last)
          fail($sformatf("%s: beat %0d gout_tlast %0b, expected %0b", what, n, u_gout.received[n].last,
                         expected_gout[n].last));
        if (expected_gout[n].check && u_gout.received[n].data !== expected_gout[n].data) begin
          bit reported;
          reported = 1'b0;
          for (int k = 0; k < 16; k++) begin
            if (!reported && u_gout.received[n].data[16 * k +: 16] !== expected_gout[n].data[16 * k +: 16]) begin
              reported = 1'b1;
              fail($sformatf("%s: voxel %0d channel %0d is 0x%04h, expected 0x%04h", what, n, k,
                             u_gout.received[n].data[16 * k +: 16], expected_gout[n].data[16 * k +: 16]));
            end
          end
        end
      end
    end
    last_grid = u_gout.received;
  endtask

  task automatic run_grid_out(input int stall, input bit counters);
    logic [31:0] status;
    int total;
    total = voxel_total(register_config);
    grid_out_start(stall);
    wait_done(4000 + longint'(total) * 4 * (100 + stall) / (100 - (stall > 90 ? 90 : stall)), "GRID_OUT", status);
    if (status[ST_ABORTED]) fail("GRID_OUT: STATUS.aborted set after a normal phase");
    grid_out_check(1'b1, "GRID_OUT");
    u_gout.stall_percent = 0;
    if (counters) check_counters("GRID_OUT", 0, 0, 0, 0, 0, total, 64'h7fff_ffff);
  endtask

  // grid_in_beats in grid order; tlast_mode 0 correct, 1 early, 2 missing
  task automatic grid_in_start(input int gap, input int tlast_mode);
    int total;
    int early;
    grid_config_t grid;
    grid = register_config;
    total = voxel_total(grid);
    if (grid_in_beats.size() < total) $fatal(1, "bench: %0d grid beats for %0d voxels", grid_in_beats.size(), total);
    early = $urandom_range(total - 2 < 0 ? 0 : total - 2);
    u_gin.start_measure();
    u_gin.gap_percent = gap;
    for (int n = 0; n < total; n++) begin
      logic last;
      last = (n == total - 1);
      if (tlast_mode == 1) last = (n == early) || (n == total - 1);
      if (tlast_mode == 2) last = 1'b0;
      u_gin.push(grid_in_beats[n], last);
      model.grid_in_beat(grid, n, grid_in_beats[n]);
    end
    command(PHASE_GRID_IN, 0);
  endtask

  task automatic run_grid_in(input int gap, input int tlast_mode, input bit counters);
    logic [31:0] status;
    int total;
    total = voxel_total(register_config);
    grid_in_start(gap, tlast_mode);
    wait_done(4000 + longint'(total) * 4 * (100 + gap) / 100, "GRID_IN", status);
    if (status[ST_ABORTED]) fail("GRID_IN: STATUS.aborted set after a normal phase");
    if (u_gin.taken != total) fail($sformatf("GRID_IN: took %0d beats from gin, expected %0d", u_gin.taken, total));
    if (status[ST_TLAST_ERROR] !== (tlast_mode != 0))
      fail($sformatf("GRID_IN: STATUS.tlast_error %0b with tlast mode %0d", status[ST_TLAST_ERROR], tlast_mode));
    if (counters) check_counters("GRID_IN", 0, 0, 0, 0, 0, total, 64'h7fff_ffff);
  endtask

  longint devox_outside = 0;

  // preloaded: the points already stand on pt0 (queued behind another phase)
  task automatic devox_start(input int gap, input int stall, input bit preloaded);
    grid_config_t grid;
    int total;
    grid = register_config;
    total = devox_points.size();
    devox_outside = 0;
    expected_ft.delete();
    foreach (devox_points[i]) begin
      expected_ft.push_back(model.devox_beat(grid, devox_points[i], i == total - 1));
      if (point_outside(grid, devox_points[i])) devox_outside = devox_outside + 1;
      if (!preloaded) u_pt0.push(point_beat(devox_points[i], filler()), i == total - 1);
    end
    u_pt0.start_measure();
    u_pt0.gap_percent = gap;
    u_ft.flush();
    u_ft.stall_percent = stall;
    command(PHASE_DEVOX, 0);
  endtask

  task automatic devox_check(input bit complete, input string what);
    int total;
    total = expected_ft.size();
    if (complete && u_pt0.taken != total) fail($sformatf("%s: pt0 took %0d points, expected %0d", what, u_pt0.taken, total));
    if (complete && u_ft.received.size() != total)
      fail($sformatf("%s: %0d beats on ft, expected %0d", what, u_ft.received.size(), total));
    if (u_ft.received.size() > u_pt0.taken)
      fail($sformatf("%s: %0d beats on ft for %0d points taken", what, u_ft.received.size(), u_pt0.taken));
    foreach (u_ft.received[i]) begin
      if (i < total) begin
        if (u_ft.received[i].last !== expected_ft[i].last)
          fail($sformatf("%s: beat %0d ft_tlast %0b, expected %0b", what, i, u_ft.received[i].last, expected_ft[i].last));
        if (expected_ft[i].check && u_ft.received[i].data !== expected_ft[i].data) begin
          bit reported;
          reported = 1'b0;
          for (int k = 0; k < 16; k++) begin
            if (!reported && u_ft.received[i].data[16 * k +: 16] !== expected_ft[i].data[16 * k +: 16]) begin
              reported = 1'b1;
              fail($sformatf("%s: point %0d (%0d, %0d, %0d) channel %0d is 0x%04h, expected 0x%04h", what, i,
                             devox_points[i].x, devox_points[i].y, devox_points[i].z, k,
                             u_ft.received[i].data[16 * k +: 16], expected_ft[i].data[16 * k +: 16]));
            end
          end
        end
      end
    end

    // rate and latency
    last_latency_max = 0;
    if (u_pt0.taken > 0) begin
      last_first_cycle = u_pt0.first_cycle;
      last_last_cycle = u_pt0.last_cycle;
      last_rate_percent = 100.0 * (real'(u_pt0.taken) / real'(u_pt0.last_cycle - u_pt0.first_cycle + 1)) /
                          (1.0 / real'(BEATS));
      foreach (u_ft.receive_cycle[i]) begin
        if (i < u_pt0.take_cycle.size()) begin
          int latency;
          latency = int'(u_ft.receive_cycle[i] - u_pt0.take_cycle[i]);
          if (latency > last_latency_max) last_latency_max = latency;
        end
      end
    end
  endtask

  task automatic run_devox(input int gap, input int stall, input bit counters, input bit preloaded = 1'b0);
    logic [31:0] status;
    int total;
    total = devox_points.size();
    devox_start(gap, stall, preloaded);
    wait_done(4000 + longint'(total) * 4 * (100 + gap + stall) / (100 - (stall > 90 ? 90 : stall)), "DEVOX", status);
    if (status[ST_ABORTED]) fail("DEVOX: STATUS.aborted set after a normal phase");
    devox_check(1'b1, "DEVOX");
    u_ft.stall_percent = 0;
    if (counters) check_counters("DEVOX", total, 0, devox_outside, 0, -1, total, 64'h7fff_ffff);
  endtask

  // resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(cycles);
    @(negedge hclk);
    hresetn = 1'b1;
    register_config = default_config();
    irq_enabled = 1'b0;
  endtask

  // waits until STATUS.core_in_reset reads 0; the drain is bounded by 64 clk plus 3 hclk cycles
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    bit reached;
    poll_status(ST_CORE_IN_RESET, 1'b0, 200, status, reached);
    if (!reached) fail($sformatf("%s: STATUS.core_in_reset still set 200 clk cycles after the reset", what));
  endtask

  // power-up: both resets together, then wait out the drain
  task automatic power_up(input int core_cycles, input int ahb_cycles);
    rst_n = 1'b0;
    hresetn = 1'b0;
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
      end
    join
    register_config = default_config();
    irq_enabled = 1'b0;
    settled = 1'b1;
    wait_core_ready("power-up");
  endtask
