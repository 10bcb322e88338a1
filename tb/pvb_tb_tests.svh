  function real edge_ns(longint edge_cycle);
    return (real'(edge_cycle) + 0.5) * period_ns;
  endfunction

  function void clear_lists();
    scatter_points[0].delete();
    scatter_points[1].delete();
    devox_points.delete();
    grid_in_beats.delete();
  endfunction

  function grid_config_t small_config(int lx, int ly, int lz, int scale);
    grid_config_t grid;
    grid = default_config();
    grid.lx = lx;
    grid.ly = ly;
    grid.lz = lz;
    grid.origin_x = int'($urandom_range(2000)) - 1000;
    grid.origin_y = int'($urandom_range(2000)) - 1000;
    grid.origin_z = int'($urandom_range(2000)) - 1000;
    grid.scale_x = scale;
    grid.scale_y = scale;
    grid.scale_z = scale;
    return grid;
  endfunction

  function point_t point_in_bank(grid_config_t grid, int bank);
    int x;
    int y;
    int z;
    x = 2 * $urandom_range((1 << (grid.lx - 1)) - 1) + (bank & 1);
    y = 2 * $urandom_range((1 << (grid.ly - 1)) - 1) + ((bank >> 1) & 1);
    z = 2 * $urandom_range((1 << (grid.lz - 1)) - 1) + ((bank >> 2) & 1);
    return point_in_voxel(grid, x, y, z);
  endfunction

  function void random_grid_beats(int total, int percent_from_last);
    grid_in_beats.delete();
    for (int n = 0; n < total; n++) begin
      if (n < last_grid.size() && $urandom_range(99) < percent_from_last) grid_in_beats.push_back(last_grid[n].data);
      else grid_in_beats.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  endfunction

  // a 16-bit grid value, one in eight at or next to the ends of the range
  function int wide_sum();
    int ends[8];
    ends = '{-32768, -32767, -32640, -1, 0, 1, 32385, 32767};
    if ($urandom_range(7) == 0) return ends[$urandom_range(7)];
    return int'($urandom_range(65535)) - 32768;
  endfunction

  function void wide_grid_beats(int total);
    grid_in_beats.delete();
    for (int n = 0; n < total; n++) begin
      logic [255:0] data;
      for (int k = 0; k < 16; k++) data[16 * k +: 16] = 16'(wide_sum());
      grid_in_beats.push_back(data);
    end
  endfunction

  // workload: two full passes with an idle window between them
  task automatic test_workload();
    grid_config_t grid;
    real scatter_rate;
    real devox_rate;
    int latency;
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    scatter_rate = 1000.0;
    devox_rate = 1000.0;
    latency = 0;
    power_up(40, 6);
    enable_irq(1'b1);
    grid = small_config(4, 3, 3, 'h0100);
    configure(grid);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        idle_start_ns = $realtime;
        clk_cycles(2100);
        idle_end_ns = $realtime;
      end
      run_clear(1'b1);

      // point i in bank i mod 8, even points on pt0, odd points on pt1
      clear_lists();
      for (int i = 0; i < 1024; i++) scatter_points[i % 2].push_back(point_in_bank(grid, i % 8));
      // the first pass keeps the phases back to back for the power window, the second reads the counters
      run_scatter(3, 0, 0, 0, pass == 1);
      if (pass == 0) full_start_ns = edge_ns(last_first_cycle);
      if (last_rate_percent < scatter_rate) scatter_rate = last_rate_percent;
      note($sformatf("pass %0d scatter: %0d points in %0d cycles, %0.2f%% of the stated rate", pass, 1024,
                     last_last_cycle - last_first_cycle + 1, last_rate_percent));

      run_grid_out(0, pass == 1);
      random_grid_beats(voxel_total(grid), 100);
      run_grid_in(0, 0, pass == 1);

      for (int i = 0; i < 1024; i++) devox_points.push_back(random_inside_point(grid));
      run_devox(0, 0, pass == 1);
      if (pass == 0) full_end_ns = edge_ns(u_ft.receive_cycle[u_ft.receive_cycle.size() - 1]);
      if (last_rate_percent < devox_rate) devox_rate = last_rate_percent;
      if (last_latency_max > latency) latency = last_latency_max;
      note($sformatf("pass %0d devox: %0d points in %0d cycles, %0.2f%% of the stated rate, latency at most %0d", pass,
                     1024, last_last_cycle - last_first_cycle + 1, last_rate_percent, last_latency_max));
    end
    $display("FIGURE scatter_rate_pct %0.2f", scatter_rate);
    $display("FIGURE devox_rate_pct %0.2f", devox_rate);
    $display("FIGURE devox_latency_cycles %0d", latency);
    $display("FIGURE full_start_ns %0.3f", full_start_ns);
    $display("FIGURE full_end_ns %0.3f", full_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (latency > 18) fail($sformatf("devox latency %0d cycles, above 18", latency));

    // random voxels on both ports, reported only
    run_clear(1'b0);
    clear_lists();
    for (int i = 0; i < 1024; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
    run_scatter(3, 0, 0, -1, 1'b1);
    $display("FIGURE scatter_random_rate_pct %0.2f", last_rate_percent);

    // runs of 16 points on one voxel, both ports on the same voxel, reported only
    clear_lists();
    for (int run = 0; run < 64; run++) begin
      point_t point;
      point = random_inside_point(grid);
      for (int i = 0; i < 16; i++) begin
        point = random_features(point);
        scatter_points[i % 2].push_back(point);
      end
    end
    run_scatter(3, 0, 0, 1, 1'b1);
    $display("FIGURE scatter_same_voxel_rate_pct %0.2f", last_rate_percent);
    run_grid_out(0, 1'b0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // cases written by the reference model, checked bit for bit
  task automatic load_words(input string path, input int count, output logic [31:0] words[$]);
    words.delete();
    for (int i = 0; i < 32; i++) case_words[i] = 'x;
    $readmemh(path, case_words, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      if ($isunknown(case_words[i])) fail($sformatf("%s: word %0d missing", path, i));
      words.push_back(case_words[i]);
    end
  endtask

  task automatic load_beats(input string path, input int count, output logic [255:0] beats[$]);
    beats.delete();
    if (count > 0) begin
      for (int i = 0; i < count; i++) case_beats[i] = 'x;
      $readmemh(path, case_beats, 0, count - 1);
      for (int i = 0; i < count; i++) begin
        if ($isunknown(case_beats[i])) fail($sformatf("%s: beat %0d missing", path, i));
        beats.push_back(case_beats[i]);
      end
    end
  endtask

  function point_t point_of_beat(logic [255:0] beat);
    point_t point;
    point.x = int'($signed(beat[15:0]));
    point.y = int'($signed(beat[31:16]));
    point.z = int'($signed(beat[47:32]));
    for (int k = 0; k < 16; k++) point.feature[k] = int'($signed(beat[48 + 8 * k +: 8]));
    return point;
  endfunction

  task automatic case_counters(input string what, input logic [31:0] expected[$], input int phase_index);
    counters_t values;
    snapshot(values);
    if (values.pts0 !== expected[4 * phase_index] || values.pts1 !== expected[4 * phase_index + 1] ||
        values.outside !== expected[4 * phase_index + 2] || values.saturated !== expected[4 * phase_index + 3])
      fail($sformatf("%s: counters %s, expected pts0 %0d pts1 %0d outside %0d saturated %0d", what,
                     counters_text(values), expected[4 * phase_index], expected[4 * phase_index + 1],
                     expected[4 * phase_index + 2], expected[4 * phase_index + 3]));
  endtask

  task automatic compare_beats(input string what, input beat_t seen[$], input logic [255:0] expected[$]);
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d beats, expected %0d", what, seen.size(), expected.size()));
    foreach (seen[i]) begin
      if (i < expected.size()) begin
        if (seen[i].data !== expected[i])
          fail($sformatf("%s: beat %0d is %064h, expected %064h", what, i, seen[i].data, expected[i]));
        if (seen[i].last !== (i == expected.size() - 1))
          fail($sformatf("%s: beat %0d tlast %0b", what, i, seen[i].last));
      end
    end
  endtask

  task automatic run_case(input string folder);
    logic [31:0] setup[$];
    logic [31:0] sizes[$];
    logic [31:0] counts[$];
    logic [255:0] scatter0[$];
    logic [255:0] scatter1[$];
    logic [255:0] grid_expected[$];
    logic [255:0] grid_returned[$];
    logic [255:0] devox_in[$];
    logic [255:0] devox_expected[$];
    logic [31:0] status;
    grid_config_t grid;
    int mask;
    int model_differs;
    string what;
    load_words({folder, "/config.hex"}, 8, setup);
    load_words({folder, "/sizes.hex"}, 4, sizes);
    load_words({folder, "/counters.hex"}, 20, counts);
    load_beats({folder, "/scatter_pt0.hex"}, sizes[0], scatter0);
    load_beats({folder, "/scatter_pt1.hex"}, sizes[1], scatter1);
    load_beats({folder, "/grid_out.hex"}, sizes[2], grid_expected);
    load_beats({folder, "/grid_in.hex"}, sizes[2], grid_returned);
    load_beats({folder, "/devox_pt0.hex"}, sizes[3], devox_in);
    load_beats({folder, "/devox_ft.hex"}, sizes[3], devox_expected);
    note($sformatf("case %s: %0d and %0d points, %0d voxels, %0d devox points", folder, sizes[0], sizes[1], sizes[2],
                   sizes[3]));

    // configuration as the case gives it
    grid.lx = int'(setup[0][2:0]);
    grid.ly = int'(setup[0][6:4]);
    grid.lz = int'(setup[0][10:8]);
    grid.origin_x = int'($signed(setup[1][15:0]));
    grid.origin_y = int'($signed(setup[2][15:0]));
    grid.origin_z = int'($signed(setup[3][15:0]));
    grid.scale_x = int'(setup[4][15:0]);
    grid.scale_y = int'(setup[5][15:0]);
    grid.scale_z = int'(setup[6][15:0]);
    if (voxel_total(grid) != sizes[2]) fail($sformatf("case %s: DIM 0x%08h for %0d voxels", folder, setup[0], sizes[2]));
    configure(grid);
    mask = int'(setup[7][5:4]);
    if (setup[7][2:0] !== PHASE_SCATTER) fail($sformatf("case %s: CMD word 0x%08h is not SCATTER", folder, setup[7]));

    run_clear(1'b0);
    case_counters({folder, " CLEAR"}, counts, 0);

    // SCATTER with gaps on both ports
    u_pt0.start_measure();
    u_pt1.start_measure();
    u_pt0.gap_percent = $urandom_range(30);
    u_pt1.gap_percent = $urandom_range(30);
    foreach (scatter0[i]) begin
      u_pt0.push(scatter0[i], i == scatter0.size() - 1);
      void'(model.scatter(grid, point_of_beat(scatter0[i])));
    end
    foreach (scatter1[i]) begin
      u_pt1.push(scatter1[i], i == scatter1.size() - 1);
      void'(model.scatter(grid, point_of_beat(scatter1[i])));
    end
    command(PHASE_SCATTER, mask);
    wait_done(20000, {folder, " SCATTER"}, status);
    if (u_pt0.taken != scatter0.size() || u_pt1.taken != scatter1.size())
      fail($sformatf("case %s SCATTER: took %0d and %0d points, expected %0d and %0d", folder, u_pt0.taken, u_pt1.taken,
                     scatter0.size(), scatter1.size()));
    case_counters({folder, " SCATTER"}, counts, 1);

    // GRID_OUT with back-pressure
    u_gout.flush();
    u_gout.stall_percent = $urandom_range(40);
    command(PHASE_GRID_OUT, 0);
    wait_done(40000, {folder, " GRID_OUT"}, status);
    u_gout.stall_percent = 0;
    compare_beats({folder, " GRID_OUT"}, u_gout.received, grid_expected);
    case_counters({folder, " GRID_OUT"}, counts, 2);
    model_differs = 0;
    foreach (grid_expected[n]) begin
      expected_beat_t beat;
      beat = model.grid_out_beat(grid, n);
      if (beat.data !== grid_expected[n]) model_differs = model_differs + 1;
    end
    if (model_differs != 0) fail($sformatf("case %s: the bench's model differs from the case on %0d voxels", folder, model_differs));

    // GRID_IN
    u_gin.start_measure();
    u_gin.gap_percent = $urandom_range(30);
    foreach (grid_returned[n]) begin
      u_gin.push(grid_returned[n], n == grid_returned.size() - 1);
      model.grid_in_beat(grid, n, grid_returned[n]);
    end
    command(PHASE_GRID_IN, 0);
    wait_done(40000, {folder, " GRID_IN"}, status);
    if (status[ST_TLAST_ERROR]) fail($sformatf("case %s GRID_IN: tlast_error set", folder));
    if (u_gin.taken != grid_returned.size()) fail($sformatf("case %s GRID_IN: took %0d beats", folder, u_gin.taken));
    case_counters({folder, " GRID_IN"}, counts, 3);

    // DEVOX with back-pressure
    u_pt0.start_measure();
    u_pt0.gap_percent = $urandom_range(20);
    foreach (devox_in[i]) u_pt0.push(devox_in[i], i == devox_in.size() - 1);
    u_ft.flush();
    u_ft.stall_percent = $urandom_range(40);
    command(PHASE_DEVOX, 0);
    wait_done(20000, {folder, " DEVOX"}, status);
    u_ft.stall_percent = 0;
    compare_beats({folder, " DEVOX"}, u_ft.received, devox_expected);
    case_counters({folder, " DEVOX"}, counts, 4);
    model_differs = 0;
    foreach (devox_in[i]) begin
      expected_beat_t beat;
      beat = model.devox_beat(grid, point_of_beat(devox_in[i]), i == devox_in.size() - 1);
      if (beat.data !== devox_expected[i]) model_differs = model_differs + 1;
    end
    if (model_differs != 0)
      fail($sformatf("case %s: the bench's model differs from the case on %0d devox points", folder, model_differs));
  endtask

  task automatic test_cases();
    power_up(40, 6);
    enable_irq(1'b1);
    run_case("tests/cases/pass_8x4x4");
    run_case("tests/cases/uniform_4x2x8");
    run_case("tests/cases/full_64x16x8");
  endtask

  // random configurations, streams with gaps and back-pressure, points inside, at the edges and outside
  task automatic test_random();
    power_up(32 + $urandom_range(8), 4 + $urandom_range(4));
    enable_irq($urandom_range(1));
    ahb_noise_percent = 20;
    for (int iteration = 0; iteration < 5; iteration++) begin
      grid_config_t grid;
      int lx;
      int ly;
      int lz;
      int mask;
      int total;
      lx = 1 + $urandom_range(3);
      ly = 1 + $urandom_range(3);
      lz = 1 + $urandom_range(9 - lx - ly > 3 ? 3 : 8 - lx - ly);
      grid = small_config(lx, ly, lz, 'h0040 + $urandom_range('h0fc0));
      note($sformatf("iteration %0d: DIM %0d %0d %0d, origin %0d %0d %0d, scale 0x%04h", iteration, grid.lx, grid.ly,
                     grid.lz, grid.origin_x, grid.origin_y, grid.origin_z, grid.scale_x));
      configure(grid);
      run_clear(1'b1);

      // scatter with outside and edge points
      clear_lists();
      mask = 1 + $urandom_range(2);
      for (int p = 0; p < 2; p++) begin
        int count;
        count = 40 + $urandom_range(120);
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(99) < 70) scatter_points[p].push_back(random_inside_point(grid));
          else scatter_points[p].push_back(random_near_point(grid));
        end
      end
      run_scatter(mask, $urandom_range(50), $urandom_range(50), -1, 1'b1);
      run_grid_out($urandom_range(60), 1'b1);

      // the grid returns, partly changed, with tlast right, early or missing
      total = voxel_total(grid);
      random_grid_beats(total, 50);
      run_grid_in($urandom_range(50), iteration % 3, 1'b1);

      // averages of sums written by GRID_IN wrap to 16 bits
      run_grid_out($urandom_range(60), 1'b1);

      // devox, inside, at the edges and outside
      total = 100 + $urandom_range(100);
      for (int i = 0; i < total; i++) begin
        if ($urandom_range(99) < 60) devox_points.push_back(random_inside_point(grid));
        else devox_points.push_back(random_near_point(grid));
      end
      run_devox($urandom_range(40), $urandom_range(60), 1'b1);

      // scatter on top of the returned grid, adding modulo 2^16, read back under another DIM
      clear_lists();
      mask = 1 + $urandom_range(2);
      for (int i = 0; i < 60; i++) scatter_points[i % 2].push_back(random_inside_point(grid));
      run_scatter(mask, $urandom_range(30), $urandom_range(30), -1, 1'b1);
      if ($urandom_range(1)) begin
        grid.lx = 1 + $urandom_range(3);
        configure(grid);
      end
      run_grid_out($urandom_range(50), 1'b1);
    end
  endtask

  // same-voxel runs, bank start spacing and shared count words (R1), saturation and conflicts
  task automatic test_voxel();
    grid_config_t grid;
    point_t point;
    int shared_x[4];
    power_up(40, 6);
    enable_irq(1'b1);
    grid = small_config(3, 2, 2, 'h1000);
    configure(grid);
    run_clear(1'b0);

    // runs of 1 to 8 points on one voxel, all voxels in bank 0, then the same on both ports
    clear_lists();
    for (int length = 1; length <= 8; length++) begin
      point = point_in_voxel(grid, 2 * ((length - 1) % 4), 2 * ((length - 1) / 4), 0);
      for (int i = 0; i < length; i++) scatter_points[0].push_back(random_features(point));
    end
    run_scatter(1, 0, 0, -1, 1'b1);
    run_grid_out(0, 1'b0);
    clear_lists();
    for (int length = 1; length <= 8; length++) begin
      point = point_in_voxel(grid, 2 * ((length - 1) % 4), 2 * ((length - 1) / 4), 2);
      for (int i = 0; i < length; i++) begin
        scatter_points[0].push_back(random_features(point));
        scatter_points[1].push_back(random_features(point));
      end
    end
    run_scatter(3, 0, 0, 1, 1'b1);
    run_grid_out(0, 1'b0);

    // starts in bank 0 at spacing 1 to 4 on voxels v = 0..3, which share one count word
    for (int i = 0; i < 4; i++) shared_x[i] = 2 * i;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      clear_lists();
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        for (int i = 0; i < 4; i++) begin
          scatter_points[0].push_back(point_in_voxel(grid, shared_x[(i + repeat_count) % 4], 0, 0));
          for (int fill = 1; fill < spacing; fill++) scatter_points[0].push_back(point_in_bank(grid, 1 + $urandom_range(6)));
        end
      end
      run_scatter(1, 0, 0, -1, 1'b1);
      run_grid_out(0, 1'b0);
    end

    // patterns A B A B, A A B B, A B B A on the shared word, and both ports on it at once
    clear_lists();
    begin
      int pattern[12];
      pattern = '{0, 1, 0, 1, 2, 2, 3, 3, 1, 3, 3, 1};
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        foreach (pattern[i]) scatter_points[0].push_back(point_in_voxel(grid, shared_x[pattern[i]], 0, 0));
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        foreach (pattern[i]) scatter_points[1].push_back(point_in_voxel(grid, shared_x[(pattern[i] + 1) % 4], 0, 0));
    end
    run_scatter(3, 0, 0, 1, 1'b1);
    run_grid_out(0, 1'b0);

    // two ports on different voxels of one bank in the same cycles
    clear_lists();
    for (int i = 0; i < 64; i++) begin
      int bank;
      bank = $urandom_range(7);
      scatter_points[0].push_back(point_in_bank(grid, bank));
      scatter_points[1].push_back(point_in_bank(grid, bank));
    end
    run_scatter(3, 0, 0, 1, 1'b1);
    run_grid_out(30, 1'b0);

    // saturation: one port keeps the first 255 points in stream order
    run_clear(1'b0);
    clear_lists();
    point = point_in_voxel(grid, 5, 3, 1);
    for (int i = 0; i < 300; i++) scatter_points[0].push_back(random_features(point));
    for (int i = 0; i < 250; i++) scatter_points[0].push_back(random_features(point_in_voxel(grid, 6, 3, 1)));
    run_scatter(1, 0, 0, -1, 1'b1);
    run_grid_out(0, 1'b0);

    // one voxel already at 255 and one at 250, pushed further
    clear_lists();
    for (int i = 0; i < 5; i++) scatter_points[1].push_back(random_features(point));
    for (int i = 0; i < 10; i++) scatter_points[1].push_back(random_features(point_in_voxel(grid, 6, 3, 1)));
    run_scatter(2, 0, 0, -1, 1'b1);
    run_grid_out(0, 1'b0);

    // both ports past 255 on one voxel with equal features: the sums are exact whatever the order
    clear_lists();
    point = random_features(point_in_voxel(grid, 2, 1, 3));
    for (int i = 0; i < 150; i++) begin
      scatter_points[0].push_back(point);
      scatter_points[1].push_back(point);
    end
    run_scatter(3, 0, 0, 1, 1'b1);
    run_grid_out(0, 1'b1);
    average_sweep(2, 8);
  endtask

  // Counts from 1 to 255 spread over the banks, each count at most once in a run. Every grid is
  // read back first with its scattered sums, then with wide sums written by GRID_IN over the same
  // counts.
  task automatic average_sweep(input int grids, input int rounds);
    grid_config_t grid;
    int counts[$];
    grid = small_config(2, 2, 2, 'h1000);
    configure(grid);
    for (int c = 1; c < 255; c++) counts.push_back(c);
    counts.shuffle();
    counts.push_front(255);
    for (int g = 0; g < grids; g++) begin
      run_clear(1'b0);
      clear_lists();
      for (int n = 0; n < voxel_total(grid); n++) begin
        int count;
        int style;
        point_t point;
        count = counts.pop_front();
        style = $urandom_range(3);
        point = point_in_voxel(grid, n & 3, (n >> 2) & 3, n >> 4);
        for (int i = 0; i < count; i++) begin
          point = random_features(point);

          // features near one end of the range take the sum near the end of its range
          for (int k = 0; k < 16; k++) begin
            if (style == 2) point.feature[k] = int'($urandom_range(24)) - 128;
            if (style == 3) point.feature[k] = 127 - int'($urandom_range(24));
          end
          scatter_points[n % 2].push_back(point);
        end
      end
      run_scatter(3, 0, 0, -1, 1'b1);
      run_grid_out(0, 1'b0);
      for (int r = 0; r < rounds; r++) begin
        wide_grid_beats(voxel_total(grid));
        run_grid_in(0, 0, 1'b0);
        run_grid_out($urandom_range(20), 1'b0);
      end
    end
  endtask

  // single-port passes on each port, and tlast of the two ports on different cycles (R7)
  task automatic test_ports();
    grid_config_t grid;
    point_t later[$];
    power_up(40, 6);
    enable_irq(1'b1);
    grid = small_config(2, 2, 2, 'h0800);
    configure(grid);
    run_clear(1'b0);

    // pt0 alone, with the next phase's points already standing on pt1
    clear_lists();
    for (int i = 0; i < 30; i++) scatter_points[0].push_back(random_inside_point(grid));
    for (int i = 0; i < 7; i++) later.push_back(random_inside_point(grid));
    foreach (later[i]) u_pt1.push(point_beat(later[i], filler()), i == later.size() - 1);
    run_scatter(1, 10, 0, -1, 1'b1);
    run_grid_out(0, 1'b0);

    // pt1 alone takes them, with devox points already standing on pt0
    clear_lists();
    scatter_points[1] = later;
    for (int i = 0; i < 20; i++) devox_points.push_back(random_near_point(grid));
    foreach (devox_points[i]) u_pt0.push(point_beat(devox_points[i], filler()), i == devox_points.size() - 1);
    run_scatter(2, 0, 10, -1, 1'b1, 2);
    run_grid_out(0, 1'b0);

    // devox takes pt0 while pt1 holds points for a later scatter
    later.delete();
    for (int i = 0; i < 9; i++) later.push_back(random_inside_point(grid));
    foreach (later[i]) u_pt1.push(point_beat(later[i], filler()), i == later.size() - 1);
    run_devox(0, 20, 1'b1, 1'b1);
    clear_lists();
    scatter_points[1] = later;
    run_scatter(2, 0, 0, -1, 1'b1, 2);

    // both ports, pt0 ends long before pt1, then the reverse; each port holds tready low after its tlast
    for (int order = 0; order < 2; order++) begin
      point_t extra[$];
      clear_lists();
      for (int i = 0; i < 12; i++) scatter_points[order].push_back(random_inside_point(grid));
      for (int i = 0; i < 150; i++) scatter_points[1 - order].push_back(random_inside_point(grid));
      run_scatter(3, 0, 0, -1, 1'b1);
      run_grid_out(0, 1'b0);
    end

    // a port that ends first keeps the next pass's points waiting
    clear_lists();
    for (int i = 0; i < 10; i++) scatter_points[0].push_back(random_inside_point(grid));
    for (int i = 0; i < 80; i++) scatter_points[1].push_back(random_inside_point(grid));
    later.delete();
    for (int i = 0; i < 6; i++) later.push_back(random_inside_point(grid));
    scatter_start(3, 0, 20, 0);
    foreach (later[i]) u_pt0.push(point_beat(later[i], filler()), i == later.size() - 1);
    scatter_finish(-1, 1'b1);
    if (u_pt0.pending() != later.size())
      fail($sformatf("pt0 took %0d points after its tlast", later.size() - u_pt0.pending()));
    clear_lists();
    scatter_points[0] = later;
    run_scatter(1, 0, 0, -1, 1'b1, 1);
    run_grid_out(0, 1'b0);

    // gin_tlast right, early and missing, on grids of 8 to 1,024 voxels
    for (int size = 0; size < 5; size++) begin
      int bits[5];
      bits = '{3, 7, 8, 9, 10};
      grid = small_config(bits[size] - 2 * (bits[size] / 3), bits[size] / 3, bits[size] / 3, 'h1000);
      configure(grid);
      for (int mode = 0; mode < 3; mode++) begin
        random_grid_beats(voxel_total(grid), 0);
        run_grid_in($urandom_range(20), mode, 1'b0);
      end
      run_grid_out(0, 1'b0);
    end

    // GRID_IN takes exactly the voxel count: a long stream leaves its last beats for the next phase,
    // and a short one keeps the phase running
    begin
      logic [31:0] status;
      logic [255:0] stream[$];
      int total;
      grid = small_config(2, 2, 1, 'h1000);
      configure(grid);
      total = voxel_total(grid);
      for (int n = 0; n < 2 * total + 4; n++)
        stream.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      for (int n = 0; n < total + 5; n++) u_gin.push(stream[n], n == total + 4);
      u_gin.start_measure();
      for (int n = 0; n < total; n++) model.grid_in_beat(grid, n, stream[n]);
      command(PHASE_GRID_IN, 0);
      wait_done(4000, "GRID_IN on a long stream", status);
      if (u_gin.taken != total) fail($sformatf("GRID_IN on a long stream took %0d beats, expected %0d", u_gin.taken, total));
      if (!status[ST_TLAST_ERROR]) fail("GRID_IN without tlast on its last beat: tlast_error not set");
      if (u_gin.pending() != 5) fail($sformatf("%0d beats left on gin, expected 5", u_gin.pending()));

      // the leftover beats come first; the stream stops three beats short
      for (int n = total + 5; n < 2 * total - 3; n++) u_gin.push(stream[n], 1'b0);
      u_gin.start_measure();
      for (int n = 0; n < total; n++) model.grid_in_beat(grid, n, stream[total + n]);
      command(PHASE_GRID_IN, 0);
      clk_cycles(200);
      read_status(status);
      if (!status[ST_BUSY]) fail("GRID_IN ended on a short stream");
      if (u_gin.taken != total - 3) fail($sformatf("GRID_IN took %0d beats of a short stream", u_gin.taken));
      for (int n = 2 * total - 3; n < 2 * total; n++) u_gin.push(stream[n], n == 2 * total - 1);
      wait_done(4000, "GRID_IN on a short stream", status);
      if (u_gin.taken != total) fail($sformatf("GRID_IN took %0d beats, expected %0d", u_gin.taken, total));
      if (!status[ST_TLAST_ERROR]) fail("GRID_IN with tlast on its fifth beat: tlast_error not set");
      run_grid_out(0, 1'b0);
    end
  endtask

  // odd and even lower corners on every axis, both edges, every bank (R2)
  function longint devox_position(int log2);
    longint top;
    longint choices[$];
    top = longint'((1 << log2) - 1) * 256;
    choices = '{-300, -129, -128, -127, -1, 0, 1, 127, 128, 129, 255, 256, 257, 300, 383, 384, 511, 512, 513, 700,
                top - 257, top - 256, top - 255, top - 129, top - 128, top - 1, top, top + 1, top + 127, top + 128,
                top + 129, top + 400};
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function point_t devox_point_at(grid_config_t grid, longint ux, longint uy, longint uz);
    point_t point;
    point.x = coordinate_at(ux, grid.origin_x);
    point.y = coordinate_at(uy, grid.origin_y);
    point.z = coordinate_at(uz, grid.origin_z);
    return random_features(point);
  endfunction

  task automatic test_devox();
    power_up(40, 6);
    enable_irq(1'b1);
    for (int round = 0; round < 2; round++) begin
      grid_config_t grid;
      if (round == 0) grid = small_config(3, 2, 2, 'h0010);
      else grid = small_config(2, 3, 3, 'h0010);
      configure(grid);
      if (round == 0) run_clear(1'b0);
      random_grid_beats(voxel_total(grid), 0);
      run_grid_in(20, 0, 1'b0);
      clear_lists();

      // each listed position on each axis at least once, the others at random
      for (int axis = 0; axis < 3; axis++) begin
        for (int i = 0; i < 40; i++) begin
          longint u[3];
          u[0] = devox_position(grid.lx);
          u[1] = devox_position(grid.ly);
          u[2] = devox_position(grid.lz);
          devox_points.push_back(devox_point_at(grid, u[0], u[1], u[2]));
        end
      end

      // every voxel centre, which reads its sums unweighted
      for (int n = 0; n < voxel_total(grid); n++) begin
        int x;
        int y;
        int z;
        x = n & ((1 << grid.lx) - 1);
        y = (n >> grid.lx) & ((1 << grid.ly) - 1);
        z = n >> (grid.lx + grid.ly);
        devox_points.push_back(devox_point_at(grid, 256 * x, 256 * y, 256 * z));
      end

      // anywhere in and around the grid, with any fraction
      for (int i = 0; i < 200; i++) devox_points.push_back(random_near_point(grid));
      run_devox(20, 30, 1'b1);
    end
    isolated_corners(4);
  endtask

  // A sum s for a corner of weight w. Most fall just below (s w < T) or on (s w >= T) a step
  // T = (16 q + 8) 2^20 of the feature's rounding, nearest to a random s, so that the last bit of
  // the lane shows in the feature; the rest are wide.
  function int stepped_sum(longint weight);
    int mode;
    int sum;
    longint step;
    longint candidate;
    mode = $urandom_range(9);
    sum = wide_sum();
    if (mode < 8) begin
      step = (((longint'(sum) * weight) >>> 24) * 16 + 8) <<< 20;
      candidate = longint'(floor_divide(step + weight - 1, weight));
      if (mode < 5) candidate = candidate - 1;
      if (candidate >= -32768 && candidate <= 32767) sum = int'(candidate);
    end
    return sum;
  endfunction

  // Only one voxel in each 2x2x2 block of the grid holds sums, the others zero, so that a point
  // reads a single corner. Along each axis the active voxel is even below a threshold block and
  // odd from it on, so no two active voxels share a cell, and the eight regions give the eight
  // banks. Each active voxel is read by one point with its weight mostly small (256 to 8,192),
  // where the products come within a few units of a rounding step, and then by random points.
  task automatic isolated_corners(input int rounds);
    grid_config_t grid;
    int log2[3];
    grid = small_config(5, 4, 4, 'h0010);
    configure(grid);
    log2[0] = grid.lx;
    log2[1] = grid.ly;
    log2[2] = grid.lz;
    for (int round = 0; round < rounds; round++) begin
      int threshold[3];
      int blocks[3];
      int total;
      clear_lists();
      total = voxel_total(grid);
      for (int n = 0; n < total; n++) grid_in_beats.push_back('0);
      for (int a = 0; a < 3; a++) begin
        blocks[a] = 1 << (log2[a] - 1);
        threshold[a] = blocks[a] / 2 - 1 + $urandom_range(2);
      end

      for (int block = 0; block < total / 8; block++) begin
        int voxel[3];
        int lower[3];
        int fraction[3];
        int factor[3];
        int style;
        int target;
        int rotation;
        longint weight;
        logic [255:0] data;
        voxel[0] = 2 * (block % blocks[0]);
        voxel[1] = 2 * ((block / blocks[0]) % blocks[1]);
        voxel[2] = 2 * (block / (blocks[0] * blocks[1]));
        for (int a = 0; a < 3; a++) if (voxel[a] / 2 >= threshold[a]) voxel[a] = voxel[a] + 1;

        // factors: small (weight 256 to 640), medium (to 8,192) or any
        style = $urandom_range(9);
        if (style < 6) begin
          factor[0] = 1 + $urandom_range(15);
          factor[1] = 1 + $urandom_range(15);
          target = 256 + $urandom_range(384);
        end else if (style < 9) begin
          factor[0] = 1 + $urandom_range(31);
          factor[1] = 1 + $urandom_range(31);
          target = 1024 + $urandom_range(7168);
        end else begin
          factor[0] = 1 + $urandom_range(254);
          factor[1] = 1 + $urandom_range(254);
          target = 1 + $urandom_range(255 * 255 * 255);
        end
        factor[2] = target / (factor[0] * factor[1]);
        if (factor[2] < 1) factor[2] = 1;
        if (factor[2] > 255) factor[2] = 255;

        // the voxel is the upper or the lower corner of the point's cell on each axis
        rotation = $urandom_range(2);
        weight = 1;
        for (int a = 0; a < 3; a++) begin
          bit upper;
          int value;
          value = factor[(a + rotation) % 3];
          if (voxel[a] == 0) upper = 1'b0;
          else if (voxel[a] == (1 << log2[a]) - 1) upper = 1'b1;
          else upper = 1'($urandom_range(1));
          if (upper) begin
            lower[a] = voxel[a] - 1;
            fraction[a] = value;
          end else begin
            lower[a] = voxel[a];
            fraction[a] = 256 - value;
          end
          weight = weight * longint'(value);
        end

        for (int k = 0; k < 16; k++) data[16 * k +: 16] = 16'(stepped_sum(weight));
        grid_in_beats[voxel[0] | (voxel[1] << grid.lx) | (voxel[2] << (grid.lx + grid.ly))] = data;
        devox_points.push_back(devox_point_at(grid, 256 * lower[0] + fraction[0], 256 * lower[1] + fraction[1],
                                              256 * lower[2] + fraction[2]));
      end
      devox_points.shuffle();
      for (int i = 0; i < 256; i++) devox_points.push_back(random_near_point(grid));
      run_grid_in(0, 0, 1'b0);
      run_devox(0, 10, 1'b1);
    end
  endtask

  // uniform field: constant features come back unchanged through the grid and devox (R4)
  task automatic test_uniform();
    power_up(40, 6);
    enable_irq(1'b1);
    for (int round = 0; round < 2; round++) begin
      grid_config_t grid;
      point_t constant;
      int total;
      grid = small_config(3, 2, 2, 'h0100);
      configure(grid);
      run_clear(1'b0);
      constant = random_inside_point(grid);
      for (int k = 0; k < 16; k++) begin
        if (round == 0) constant.feature[k] = (k % 2) ? 127 : -128;
        else constant.feature[k] = int'($urandom_range(255)) - 128;
      end

      // every voxel at least once, then more at random
      clear_lists();
      total = voxel_total(grid);
      for (int n = 0; n < total; n++) begin
        point_t point;
        point = point_in_voxel(grid, n & 7, (n >> 3) & 3, n >> 5);
        point.feature = constant.feature;
        scatter_points[n % 2].push_back(point);
      end
      for (int i = 0; i < 200; i++) begin
        point_t point;
        point = random_inside_point(grid);
        point.feature = constant.feature;
        scatter_points[i % 2].push_back(point);
      end
      run_scatter(3, 10, 10, -1, 1'b1);

      // every average is the constant in Q8.8
      run_grid_out(20, 1'b0);
      foreach (last_grid[n]) begin
        for (int k = 0; k < 16; k++)
          if (channel_of(last_grid[n].data, k) != 256 * constant.feature[k])
            fail($sformatf("uniform field: voxel %0d channel %0d average %0d, expected %0d", n, k,
                           channel_of(last_grid[n].data, k), 256 * constant.feature[k]));
      end

      // the grid returns unchanged, and every point reads the constant back
      grid_in_beats.delete();
      foreach (last_grid[n]) grid_in_beats.push_back(last_grid[n].data);
      run_grid_in(10, 0, 1'b0);
      for (int i = 0; i < 300; i++) begin
        point_t point;
        if (i < 100) begin
          point.x = coordinate_near(grid.lx, grid.origin_x, grid.scale_x);
          point.y = coordinate_near(grid.ly, grid.origin_y, grid.scale_y);
          point.z = coordinate_near(grid.lz, grid.origin_z, grid.scale_z);
        end else begin
          point = random_inside_point(grid);
        end
        devox_points.push_back(random_features(point));
      end
      run_devox(10, 20, 1'b1);
      foreach (u_ft.received[i]) begin
        bit outside;
        outside = point_outside(grid, devox_points[i]);
        for (int k = 0; k < 16; k++) begin
          int expected;
          expected = outside ? 0 : 256 * constant.feature[k];
          if (channel_of(u_ft.received[i].data, k) != expected)
            fail($sformatf("uniform field: point %0d channel %0d is %0d, expected %0d", i, k,
                           channel_of(u_ft.received[i].data, k), expected));
        end
      end
    end
  endtask

  `include "pvb_tb_ahb_tests.svh"
  `include "pvb_tb_reset_tests.svh"
