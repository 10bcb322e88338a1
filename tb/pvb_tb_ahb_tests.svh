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
