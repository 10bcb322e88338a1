  // every register, reset values, W1C, unlisted addresses, ERROR cases and wait states of other slaves
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    grid_config_t grid;
    logic [11:0] rw_address[8];
    logic [31:0] rw_mask[8];
    logic [31:0] rw_value[8];
    logic [11:0] ro_address[8];
    logic [11:0] unlisted[$];
    logic [31:0] id_value;
    power_up(40, 6);
    ahb_noise_percent = 30;
    id_value = {16'h5056, 8'(LANES), 8'h01};

    // values after reset
    reg_expect(ADDR_ID, id_value, '1, "ID");
    reg_expect(ADDR_CMD, 32'h0, '1, "CMD after reset");
    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    reg_expect(ADDR_DIM, 32'h445, '1, "DIM after reset");
    reg_expect(ADDR_ORIGIN_X, 32'h0, '1, "ORIGIN_X after reset");
    reg_expect(ADDR_ORIGIN_Y, 32'h0, '1, "ORIGIN_Y after reset");
    reg_expect(ADDR_ORIGIN_Z, 32'h0, '1, "ORIGIN_Z after reset");
    reg_expect(ADDR_SCALE_X, 32'h1000, '1, "SCALE_X after reset");
    reg_expect(ADDR_SCALE_Y, 32'h1000, '1, "SCALE_Y after reset");
    reg_expect(ADDR_SCALE_Z, 32'h1000, '1, "SCALE_Z after reset");
    reg_expect(ADDR_SNAP, 32'h0, '1, "SNAP reads 0");
    for (int i = 0; i < 6; i++) reg_expect(ADDR_CNT_PTS0 + 12'(4 * i), 32'h0, '1, "counter after reset");
    if (irq) fail("irq high after reset");

    // read-write registers take their fields only
    rw_address = '{ADDR_IRQ_ENABLE, ADDR_DIM, ADDR_ORIGIN_X, ADDR_ORIGIN_Y, ADDR_ORIGIN_Z, ADDR_SCALE_X, ADDR_SCALE_Y,
                   ADDR_SCALE_Z};
    rw_mask = '{32'h1, 32'h777, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff};
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        rw_value[i] = $urandom;
        if (round == 3) rw_value[i] = '1;
        reg_write(rw_address[i], rw_value[i]);
      end
      for (int i = 0; i < 8; i++)
        reg_expect(rw_address[i], rw_value[i] & rw_mask[i], '1, $sformatf("read back of 0x%03h", rw_address[i]));
    end

    // a write followed at once by a read of the same register
    begin
      int write_id;
      int read_id;
      bit lost;
      ahb_enqueue(1'b1, ADDR_ORIGIN_Y, 32'h0000_5a5a, 1'b0, write_id);
      ahb_enqueue(1'b0, ADDR_ORIGIN_Y, 32'h0, 1'b1, read_id);
      ahb_collect(write_id, data, error, lost);
      if (error || lost) fail("back-to-back write to ORIGIN_Y failed");
      ahb_collect(read_id, data, error, lost);
      if (error || lost || data !== 32'h0000_5a5a)
        fail($sformatf("read right after a write of ORIGIN_Y gave 0x%08h", data));
      rw_value[3] = 32'h0000_5a5a;
    end

    // read-only registers ignore writes with OKAY
    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_CNT_PTS0, ADDR_CNT_PTS1, ADDR_CNT_OUTSIDE, ADDR_CNT_SATURATED,
                   ADDR_CNT_CONFLICT, ADDR_CNT_CYCLES};
    foreach (ro_address[i]) begin
      reg_write(ro_address[i], $urandom | 32'h1);
    end
    reg_expect(ADDR_ID, id_value, '1, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
    for (int i = 0; i < 6; i++) reg_expect(ADDR_CNT_PTS0 + 12'(4 * i), 32'h0, '1, "counter after a write");

    // unlisted addresses read 0 and ignore writes
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h05C, 12'h060, 12'h080, 12'h100, 12'h444, 12'h800, 12'hFFC};
    for (int i = 0; i < 12; i++) unlisted.push_back(12'h060 + 12'(4 * $urandom_range(1000)));
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      reg_expect(unlisted[i], 32'h0, '1, $sformatf("unlisted address 0x%03h", unlisted[i]));
    end
    for (int i = 0; i < 8; i++)
      reg_expect(rw_address[i], rw_value[i] & rw_mask[i], '1, $sformatf("0x%03h after writes elsewhere", rw_address[i]));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // done is write-one-to-clear, and irq is done and its enable
    grid = small_config(2, 2, 1, 'h1000);
    configure(grid);
    command(PHASE_CLEAR, 0);
    model.clear();
    do begin
      read_status(status);
    end while (status[ST_BUSY]);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, "done after CLEAR");
    hclk_cycles(2);
    if (irq) fail("irq high while IRQ_ENABLE is 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    hclk_cycles(2);
    if (!irq) fail("irq low with done and IRQ_ENABLE set");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hffff_fffe);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, '1, "done after writes of 0");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, "done after a write of 1");
    hclk_cycles(2);
    if (irq) fail("irq high after done was cleared");
    reg_expect(ADDR_CMD, 32'h1, '1, "CMD reads the last accepted command");
    reg_expect(ADDR_STATUS, 32'h100, '1, "STATUS after CLEAR");
    irq_enabled = 1'b1;

    // invalid phase codes and an empty port mask
    begin
      int codes[4];
      int masks[4];
      codes = '{0, 6, 7, 2};
      masks = '{3, 1, 2, 0};
      foreach (codes[i]) begin
        reg_write_response(ADDR_CMD, 32'(codes[i]) | 32'(masks[i] << 4), error);
        if (!error) fail($sformatf("CMD code %0d mask %0d answered OKAY, expected ERROR", codes[i], masks[i]));
      end
    end
    reg_expect(ADDR_CMD, 32'h1, '1, "CMD after refused commands");
    reg_expect(ADDR_STATUS, 32'h100, '1, "STATUS after refused commands");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, "done after refused commands");

    // invalid DIM refuses every command
    begin
      int dims[6][3];
      dims = '{'{0, 4, 4}, '{7, 1, 1}, '{6, 6, 2}, '{1, 0, 1}, '{2, 2, 7}, '{5, 5, 4}};
      foreach (dims[i]) begin
        grid_config_t bad;
        bad = grid;
        bad.lx = dims[i][0];
        bad.ly = dims[i][1];
        bad.lz = dims[i][2];
        reg_write(ADDR_DIM, dim_word(bad));
        reg_expect(ADDR_DIM, dim_word(bad), '1, "DIM holds an invalid value");
        reg_write_response(ADDR_CMD, 32'(PHASE_CLEAR), error);
        if (!error) fail($sformatf("CMD with DIM %0d,%0d,%0d answered OKAY", bad.lx, bad.ly, bad.lz));
        reg_write_response(ADDR_CMD, 32'(PHASE_SCATTER) | 32'h10, error);
        if (!error) fail($sformatf("SCATTER with DIM %0d,%0d,%0d answered OKAY", bad.lx, bad.ly, bad.lz));
      end
    end
    reg_expect(ADDR_STATUS, 32'h100, '1, "STATUS after commands with an invalid DIM");

    // the largest grid, 13 bits of voxels, is valid
    grid = small_config(6, 4, 3, 'h1000);
    configure(grid);
    run_clear(1'b1);

    // a command while another runs gets ERROR and changes nothing (R15)
    grid = small_config(2, 2, 2, 'h1000);
    configure(grid);
    command(PHASE_CLEAR, 0);
    hclk_cycles(3);
    reg_write_response(ADDR_CMD, 32'(PHASE_SCATTER) | 32'h30, error);
    if (!error) fail("SCATTER written while CLEAR runs answered OKAY");
    reg_write_response(ADDR_CMD, 32'(PHASE_GRID_OUT), error);
    if (!error) fail("GRID_OUT written while CLEAR runs answered OKAY");
    reg_expect(ADDR_CMD, 32'(PHASE_CLEAR), '1, "CMD while CLEAR runs");
    reg_expect(ADDR_STATUS, 32'h101, 32'h71f, "STATUS while CLEAR runs");
    wait_done(4000, "CLEAR with refused commands", status);
    reg_expect(ADDR_CMD, 32'(PHASE_CLEAR), '1, "CMD after CLEAR with refused commands");

    // the same, back to back in the cycle after the accepted write, on a pending SNAP too
    begin
      int first_id;
      int second_id;
      int third_id;
      bit lost;
      ahb_enqueue(1'b1, ADDR_CMD, 32'(PHASE_CLEAR), 1'b0, first_id);
      ahb_enqueue(1'b1, ADDR_CMD, 32'(PHASE_GRID_OUT), 1'b1, second_id);
      ahb_collect(first_id, data, error, lost);
      if (error || lost) fail("CLEAR refused");
      ahb_collect(second_id, data, error, lost);
      if (!error) fail("GRID_OUT in the cycle after an accepted CLEAR answered OKAY");
      ahb_enqueue(1'b1, ADDR_SNAP, 32'h0, 1'b0, first_id);
      ahb_enqueue(1'b1, ADDR_SNAP, 32'h0, 1'b1, second_id);
      ahb_enqueue(1'b0, ADDR_STATUS, 32'h0, 1'b1, third_id);
      ahb_collect(first_id, data, error, lost);
      if (error || lost) fail("SNAP while a phase runs refused");
      ahb_collect(second_id, data, error, lost);
      if (!error) fail("SNAP in the cycle after an accepted SNAP answered OKAY");
      ahb_collect(third_id, data, error, lost);
      if (!data[ST_BUSY]) fail($sformatf("STATUS 0x%08h right after CLEAR and SNAP", data));
      wait_done(4000, "CLEAR", status);
      model.clear();
    end

    // the refused SCATTER never ran; a new one is accepted now
    clear_lists();
    for (int i = 0; i < 5; i++) scatter_points[0].push_back(random_inside_point(grid));
    run_scatter(1, 0, 0, -1, 1'b1);

    // grid written during a phase takes effect at the next command
    grid = small_config(3, 2, 2, 'h1000);
    configure(grid);
    grid_out_start(70);
    hclk_cycles(5);
    grid.lx = 2;
    configure(grid);
    reg_expect(ADDR_DIM, dim_word(grid), '1, "DIM written during GRID_OUT");
    wait_done(8000, "GRID_OUT with DIM written", status);
    grid_out_check(1'b1, "GRID_OUT with DIM written during it");
    run_grid_out(0, 1'b1);

    // commands and snapshots while the core is in reset
    fork
      core_reset(140);
      begin
        clk_cycles(5);
        hclk_cycles(4);
        read_status(status);
        if (!status[ST_CORE_IN_RESET]) fail($sformatf("STATUS 0x%08h 3 clk and 3 hclk cycles into rst_n", status));
        reg_write_response(ADDR_CMD, 32'(PHASE_CLEAR), error);
        if (!error) fail("CLEAR during core reset answered OKAY");
        reg_write_response(ADDR_SNAP, 32'h0, error);
        if (!error) fail("SNAP during core reset answered OKAY");
        reg_write(ADDR_ORIGIN_X, 32'h0000_1234);
        grid.origin_x = 'h1234;
        register_config = grid;
        reg_expect(ADDR_ORIGIN_X, 32'h1234, '1, "ORIGIN_X written during core reset");
      end
    join
    clk_cycles(65);
    hclk_cycles(4);
    read_status(status);
    if (status[ST_CORE_IN_RESET] || status[ST_BUSY])
      fail($sformatf("STATUS 0x%08h 64 clk and 3 hclk cycles after rst_n rose", status));
    reg_expect(ADDR_DIM, dim_word(grid), '1, "DIM kept through core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE kept through core reset");
    reg_expect(ADDR_CMD, 32'(PHASE_GRID_OUT), '1, "CMD kept through core reset");
    run_clear(1'b1);
    reg_expect(ADDR_STATUS, 32'h100, '1, "STATUS after CLEAR");
  endtask

  // a CMD write with register writes right behind it: each address phase lies in the data phase of the
  // transfer before, with no idle cycle and no wait state between them
  task automatic command_then_writes(input logic [2:0] phase, input int mask, input logic [11:0] addresses[$],
                                     input logic [31:0] values[$], input string what);
    int ids[$];
    int id;
    logic [31:0] data;
    bit error;
    bit lost;
    string ends;
    ahb_end_hcycle.delete();
    ahb_timing = 1'b1;
    ahb_enqueue(1'b1, ADDR_CMD, 32'(phase) | 32'(mask << 4), 1'b0, id);
    ids.push_back(id);
    foreach (addresses[i]) begin
      ahb_enqueue(1'b1, addresses[i], values[i], 1'b0, id);
      ids.push_back(id);
    end

    ahb_collect(ids[0], data, error, lost);
    if (error || lost) fail($sformatf("%s: CMD write of phase %0d mask %0d %s, expected OKAY", what, phase, mask,
                                      lost ? "lost" : "got ERROR"));
    else command_taken(phase, mask);
    for (int i = 1; i < ids.size(); i++) begin
      ahb_collect(ids[i], data, error, lost);
      if (error || lost) fail($sformatf("%s: write of 0x%08h to 0x%03h %s, expected OKAY", what, values[i - 1],
                                        addresses[i - 1], lost ? "lost" : "got ERROR"));
    end

    // each transfer ends at the hclk edge after the one before
    ends = "";
    foreach (ids[i]) begin
      if (!ahb_end_hcycle.exists(ids[i])) begin
        fail($sformatf("%s: transfer %0d of the sequence has no end", what, i));
        ahb_end_hcycle[ids[i]] = -1;
      end
      ends = {ends, $sformatf(" %0d", ahb_end_hcycle[ids[i]])};
      if (i > 0 && ahb_end_hcycle[ids[i]] != ahb_end_hcycle[ids[i - 1]] + 1)
        fail($sformatf("%s: transfer %0d ended at hclk cycle %0d, not right after the one before at %0d", what, i,
                       ahb_end_hcycle[ids[i]], ahb_end_hcycle[ids[i - 1]]));
    end
    note($sformatf("%s: the transfers ended at hclk cycles%s", what, ends));
    ahb_timing = 1'b0;
    ahb_end_hcycle.delete();
  endtask

  // gout against the model, with every differing beat in one error so that a later case still runs
  task automatic grid_out_summary(input string what);
    int total;
    int data_wrong;
    int last_wrong;
    int first_wrong;
    total = expected_gout.size();
    data_wrong = 0;
    last_wrong = 0;
    first_wrong = -1;
    if (u_gout.received.size() != total)
      fail($sformatf("%s: %0d beats on gout, expected %0d", what, u_gout.received.size(), total));
    foreach (u_gout.received[n]) begin
      if (n < total) begin
        bit data_differs;
        bit last_differs;
        last_differs = u_gout.received[n].last !== expected_gout[n].last;
        data_differs = expected_gout[n].check && u_gout.received[n].data !== expected_gout[n].data;
        if (last_differs) last_wrong = last_wrong + 1;
        if (data_differs) data_wrong = data_wrong + 1;
        if ((last_differs || data_differs) && first_wrong < 0) first_wrong = n;
      end
    end
    if (first_wrong >= 0) begin
      fail($sformatf("%s: of %0d beats, %0d differ from the model in data and %0d in gout_tlast, the first at voxel %0d",
                     what, total, data_wrong, last_wrong, first_wrong));
      note($sformatf("voxel %0d: %064h tlast %0b, expected %064h tlast %0b", first_wrong,
                     u_gout.received[first_wrong].data, u_gout.received[first_wrong].last,
                     expected_gout[first_wrong].data, expected_gout[first_wrong].last));
    end
    last_grid = u_gout.received;
  endtask

  // DIM, ORIGIN_X to SCALE_Z by index in address order
  function logic [31:0] config_word(grid_config_t grid, int index);
    case (index)
      0: return dim_word(grid);
      1: return 32'(grid.origin_x & 'hffff);
      2: return 32'(grid.origin_y & 'hffff);
      3: return 32'(grid.origin_z & 'hffff);
      4: return 32'(grid.scale_x & 'hffff);
      5: return 32'(grid.scale_y & 'hffff);
      default: return 32'(grid.scale_z & 'hffff);
    endcase
  endfunction

  function grid_config_t config_with(grid_config_t grid, int index, grid_config_t source);
    case (index)
      0: begin
        grid.lx = source.lx;
        grid.ly = source.ly;
        grid.lz = source.lz;
      end
      1: grid.origin_x = source.origin_x;
      2: grid.origin_y = source.origin_y;
      3: grid.origin_z = source.origin_z;
      4: grid.scale_x = source.scale_x;
      5: grid.scale_y = source.scale_y;
      default: grid.scale_z = source.scale_z;
    endcase
    return grid;
  endfunction

  // whether two SCATTERs of the points, under first and then second rather than both under grid, differ in
  // CNT_OUTSIDE or in the grid read back under grid
  function bit points_move(grid_config_t grid, grid_config_t first, grid_config_t second, point_t points[$]);
    grid_model kept;
    grid_model moved;
    bit differs;
    kept = new();
    moved = new();
    kept.clear();
    moved.clear();
    differs = 1'b0;
    for (int turn = 0; turn < 2; turn++) begin
      int kept_outside;
      int moved_outside;
      kept_outside = 0;
      moved_outside = 0;
      foreach (points[i]) begin
        if (kept.scatter(grid, points[i]) == 1) kept_outside = kept_outside + 1;
        if (moved.scatter(turn == 0 ? first : second, points[i]) == 1) moved_outside = moved_outside + 1;
      end
      if (kept_outside != moved_outside) differs = 1'b1;
    end
    for (int n = 0; n < voxel_total(grid); n++)
      if (kept.grid_out_beat(grid, n).data !== moved.grid_out_beat(grid, n).data) differs = 1'b1;
    return differs;
  endfunction

  // DIM, ORIGIN and SCALE written in the transfers right behind an accepted CMD write take effect at the
  // next command, and the phase runs to its end on the copy taken by the CMD write
  task automatic test_config_behind_cmd();
    grid_config_t first;
    grid_config_t second;
    grid_config_t cube;
    grid_config_t base;
    grid_config_t moved;
    grid_config_t again;
    logic [11:0] config_addresses[7];
    string config_names[7];
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] status;
    string what;
    power_up(40, 6);
    enable_irq(1'b1);

    // SCATTER of 100 points on pt0 under DIM 0x241, with DIM 0x325 and new origins and scales behind it
    first = small_config(1, 4, 2, 'h0c00);
    second = first;
    second.lx = 5;
    second.ly = 2;
    second.lz = 3;
    second.origin_x = first.origin_x + 300;
    second.origin_y = first.origin_y - 200;
    second.origin_z = first.origin_z + 100;
    second.scale_x = 'h1800;
    second.scale_y = 'h0400;
    second.scale_z = 'h2000;
    configure(first);
    run_clear(1'b0);
    clear_lists();
    for (int i = 0; i < 100; i++) scatter_points[0].push_back(random_inside_point(first));
    scatter_prepare(1, 0, 0, 0);
    hclk_cycles(2);
    what = "SCATTER with DIM, ORIGIN and SCALE written behind it";
    addresses = '{ADDR_DIM, ADDR_ORIGIN_X, ADDR_ORIGIN_Y, ADDR_ORIGIN_Z, ADDR_SCALE_X, ADDR_SCALE_Y, ADDR_SCALE_Z};
    values = '{dim_word(second), 32'(second.origin_x & 'hffff), 32'(second.origin_y & 'hffff),
               32'(second.origin_z & 'hffff), 32'(second.scale_x), 32'(second.scale_y), 32'(second.scale_z)};
    command_then_writes(PHASE_SCATTER, 1, addresses, values, what);
    register_config = second;
    foreach (addresses[i])
      reg_expect(addresses[i], values[i], '1, $sformatf("%s: 0x%03h during the phase", what, addresses[i]));
    scatter_finish(-1, 1'b1);

    // the grid read back under the old configuration, restored by register writes
    configure(first);
    grid_out_start(0);
    wait_done(4000 + 4 * voxel_total(first), "GRID_OUT after the SCATTER", status);
    grid_out_summary({what, ", read back under DIM 0x241"});

    // each register in turn written twice right behind the CMD of a SCATTER, then the others
    base = small_config(2, 2, 2, 'h0800);
    moved = base;
    moved.lx = 3;
    moved.ly = 2;
    moved.lz = 1;
    moved.origin_x = base.origin_x + 2;
    moved.origin_y = base.origin_y + 2;
    moved.origin_z = base.origin_z + 2;
    moved.scale_x = 'h1000;
    moved.scale_y = 'h1000;
    moved.scale_z = 'h1000;
    again = base;
    again.lx = 1;
    again.ly = 3;
    again.lz = 2;
    again.origin_x = base.origin_x - 4;
    again.origin_y = base.origin_y - 4;
    again.origin_z = base.origin_z - 4;
    again.scale_x = 'h0400;
    again.scale_y = 'h0400;
    again.scale_z = 'h0400;
    config_addresses = '{ADDR_DIM, ADDR_ORIGIN_X, ADDR_ORIGIN_Y, ADDR_ORIGIN_Z, ADDR_SCALE_X, ADDR_SCALE_Y,
                         ADDR_SCALE_Z};
    config_names = '{"DIM", "ORIGIN_X", "ORIGIN_Y", "ORIGIN_Z", "SCALE_X", "SCALE_Y", "SCALE_Z"};
    clear_lists();
    for (int i = 0; i < 100; i++) scatter_points[0].push_back(random_inside_point(base));
    for (int target = 0; target < 7; target++) begin
      grid_config_t written;
      grid_config_t leaks[2];
      what = $sformatf("SCATTERs with %s written twice behind them", config_names[target]);

      // a late copy holds the first or the second new value, in the SCATTER behind which it was written or, if
      // taken after the core sampled the payload, in the next one. The two are set one at a time: in an
      // assignment pattern the simulator mishandles these calls, and the check below falls silent.
      leaks[0] = config_with(base, target, moved);
      leaks[1] = config_with(base, target, again);
      foreach (leaks[i]) begin
        if (!points_move(base, leaks[i], base, scatter_points[0]) ||
            !points_move(base, base, leaks[i], scatter_points[0]))
          fail($sformatf("%s: the points land alike under %s 0x%0h, so a late copy would pass", what,
                         config_names[target], config_word(leaks[i], target)));
      end

      configure(base);
      run_clear(1'b0);

      // twice with no other command between
      for (int turn = 0; turn < 2; turn++) begin
        what = $sformatf("SCATTER %0d of 2 with %s written twice behind it", turn + 1, config_names[target]);
        scatter_prepare(1, 0, 0, 0);
        hclk_cycles(2);
        addresses = '{config_addresses[target], config_addresses[target]};
        values = '{config_word(moved, target), config_word(again, target)};
        for (int other = 0; other < 7; other++) begin
          if (other != target) begin
            addresses.push_back(config_addresses[other]);
            values.push_back(config_word(moved, other));
          end
        end
        command_then_writes(PHASE_SCATTER, 1, addresses, values, what);
        written = config_with(moved, target, again);
        register_config = written;
        for (int other = 0; other < 7; other++)
          reg_expect(config_addresses[other], config_word(written, other), '1,
                     $sformatf("%s: %s during the phase", what, config_names[other]));
        scatter_finish(-1, 1'b1);
        configure(base);
      end

      what = $sformatf("SCATTERs with %s written twice behind them", config_names[target]);
      grid_out_start(0);
      wait_done(4000 + 4 * voxel_total(base), {what, ": GRID_OUT"}, status);
      grid_out_summary({what, ", read back"});
    end

    // GRID_OUT under DIM 0x222 with the invalid DIM 0x707 written behind it
    cube = small_config(2, 2, 2, 'h1000);
    configure(cube);
    run_clear(1'b0);
    expected_gout.delete();
    for (int n = 0; n < voxel_total(cube); n++) expected_gout.push_back(model.grid_out_beat(cube, n));
    u_gout.flush();
    u_gout.stall_percent = 0;
    what = "GRID_OUT with DIM 0x707 written behind it";
    addresses = '{ADDR_DIM};
    values = '{32'h707};
    command_then_writes(PHASE_GRID_OUT, 0, addresses, values, what);
    register_config.lx = 7;
    register_config.ly = 7;
    register_config.lz = 7;
    reg_expect(ADDR_DIM, 32'h707, '1, {what, ": DIM during the phase"});

    // 64 beats, the last with gout_tlast, then busy falls and done is set
    wait_done(2000, what, status);
    if (status[ST_ABORTED]) fail({what, ": STATUS.aborted set after a normal phase"});
    clk_cycles(100);
    grid_out_summary(what);

    // a valid DIM again, taken by the next command
    configure(cube);
    run_grid_out(0, 1'b0);
  endtask
