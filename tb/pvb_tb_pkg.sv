package pvb_tb_pkg;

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

  // STATUS fields
  localparam int ST_BUSY = 0;
  localparam int ST_CORE_IN_RESET = 1;
  localparam int ST_SNAP_BUSY = 2;
  localparam int ST_ABORTED = 3;
  localparam int ST_TLAST_ERROR = 4;

  localparam int MAX_VOXELS = 8192;
  localparam int BANK_VOXELS = 1024;

  typedef struct {
    int lx;
    int ly;
    int lz;
    int origin_x;
    int origin_y;
    int origin_z;
    int scale_x;
    int scale_y;
    int scale_z;
  } grid_config_t;

  typedef struct {
    int x;
    int y;
    int z;
    int feature[16];
  } point_t;

  typedef struct {
    logic [255:0] data;
    logic last;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic last;
    bit check;
  } expected_beat_t;

  typedef struct {
    longint pts0;
    longint pts1;
    longint outside;
    longint saturated;
  } phase_counts_t;

  function automatic grid_config_t default_config();
    grid_config_t grid;
    grid.lx = 5;
    grid.ly = 4;
    grid.lz = 4;
    grid.origin_x = 0;
    grid.origin_y = 0;
    grid.origin_z = 0;
    grid.scale_x = 'h1000;
    grid.scale_y = 'h1000;
    grid.scale_z = 'h1000;
    return grid;
  endfunction

  function automatic logic [31:0] dim_word(grid_config_t grid);
    return 32'((grid.lz << 8) | (grid.ly << 4) | grid.lx);
  endfunction

  function automatic int voxel_total(grid_config_t grid);
    return 1 << (grid.lx + grid.ly + grid.lz);
  endfunction

  function automatic bit config_valid(grid_config_t grid);
    if (grid.lx < 1 || grid.lx > 6) return 0;
    if (grid.ly < 1 || grid.ly > 6) return 0;
    if (grid.lz < 1 || grid.lz > 6) return 0;
    return (grid.lx + grid.ly + grid.lz) <= 13;
  endfunction

  // point beat packing
  function automatic logic [255:0] point_beat(point_t point, logic [79:0] filler);
    logic [255:0] beat;
    beat = '0;
    beat[15:0] = 16'(point.x);
    beat[31:16] = 16'(point.y);
    beat[47:32] = 16'(point.z);
    for (int i = 0; i < 16; i++) beat[48 + 8 * i +: 8] = 8'(point.feature[i]);
    beat[255:176] = filler;
    return beat;
  endfunction

  function automatic int channel_of(logic [255:0] beat, int channel);
    return int'($signed(beat[16 * channel +: 16]));
  endfunction

  // normalization: u in voxel units with 8 fraction bits
  function automatic longint normalize(int coordinate, int origin, int scale);
    longint distance;
    longint product;
    distance = longint'($signed(16'(coordinate))) - longint'($signed(16'(origin)));
    product = distance * longint'(scale & 'hffff);
    return product >>> 4;
  endfunction

  function automatic longint nearest(longint u);
    return (u + 128) >>> 8;
  endfunction

  function automatic void position(grid_config_t grid, point_t point, output longint u[3]);
    u[0] = normalize(point.x, grid.origin_x, grid.scale_x);
    u[1] = normalize(point.y, grid.origin_y, grid.scale_y);
    u[2] = normalize(point.z, grid.origin_z, grid.scale_z);
  endfunction

  function automatic bit point_outside(grid_config_t grid, point_t point);
    longint u[3];
    int log2[3];
    log2[0] = grid.lx;
    log2[1] = grid.ly;
    log2[2] = grid.lz;
    position(grid, point, u);
    for (int a = 0; a < 3; a++) begin
      longint r;
      r = nearest(u[a]);
      if (r < 0 || r >= (longint'(1) << log2[a])) return 1;
    end
    return 0;
  endfunction

  function automatic void bank_index(grid_config_t grid, int x, int y, int z, output int bank, output int v);
    bank = (x & 1) | ((y & 1) << 1) | ((z & 1) << 2);
    v = (x >> 1) | ((y >> 1) << (grid.lx - 1)) | ((z >> 1) << (grid.lx + grid.ly - 2));
  endfunction

  // coordinate on one axis that gives exactly position u (scale 0x0010 makes u = d)
  function automatic int floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) quotient = quotient - 1;
    return int'(quotient);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // GRID_OUT channel value: round(256 s / c), low 16 bits
  function automatic int average(int sum, int count);
    longint numerator;
    longint denominator;
    if (count == 0) return 0;
    numerator = 512 * longint'(sum) + longint'(count);
    denominator = 2 * longint'(count);
    return int'($signed(16'(floor_divide(numerator, denominator))));
  endfunction

  // voxel memories as the banks hold them, so that a change of DIM between phases reads back
  // the same words that the hardware does
  class grid_model;
    int sums[8][BANK_VOXELS][16];
    int counts[8][BANK_VOXELS];
    bit known[8][BANK_VOXELS];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int b = 0; b < 8; b++)
        for (int v = 0; v < BANK_VOXELS; v++) known[b][v] = 0;
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++)
        for (int v = 0; v < BANK_VOXELS; v++) begin
          known[b][v] = 1;
          counts[b][v] = 0;
          for (int k = 0; k < 16; k++) sums[b][v][k] = 0;
        end
    endfunction

    function void voxel_of(grid_config_t grid, point_t point, output int bank, output int v);
      longint u[3];
      position(grid, point, u);
      bank_index(grid, int'(nearest(u[0])), int'(nearest(u[1])), int'(nearest(u[2])), bank, v);
    endfunction

    // one point in stream order; returns 0 inside, 1 outside, 2 saturated
    function int scatter(grid_config_t grid, point_t point);
      int bank;
      int v;
      if (point_outside(grid, point)) return 1;
      voxel_of(grid, point, bank, v);
      if (counts[bank][v] == 255) return 2;
      counts[bank][v] = counts[bank][v] + 1;
      for (int k = 0; k < 16; k++) sums[bank][v][k] = int'($signed(16'(sums[bank][v][k] + point.feature[k])));
      return 0;
    endfunction

    function void forget_point(grid_config_t grid, point_t point);
      int bank;
      int v;
      if (point_outside(grid, point)) return;
      voxel_of(grid, point, bank, v);
      known[bank][v] = 0;
    endfunction

    function expected_beat_t grid_out_beat(grid_config_t grid, int n);
      expected_beat_t beat;
      int x;
      int y;
      int z;
      int bank;
      int v;
      x = n & ((1 << grid.lx) - 1);
      y = (n >> grid.lx) & ((1 << grid.ly) - 1);
      z = n >> (grid.lx + grid.ly);
      bank_index(grid, x, y, z, bank, v);
      beat.data = '0;
      beat.last = (n == voxel_total(grid) - 1);
      beat.check = known[bank][v];
      for (int k = 0; k < 16; k++) beat.data[16 * k +: 16] = 16'(average(sums[bank][v][k], counts[bank][v]));
      return beat;
    endfunction

    function void grid_in_beat(grid_config_t grid, int n, logic [255:0] data);
      int x;
      int y;
      int z;
      int bank;
      int v;
      x = n & ((1 << grid.lx) - 1);
      y = (n >> grid.lx) & ((1 << grid.ly) - 1);
      z = n >> (grid.lx + grid.ly);
      bank_index(grid, x, y, z, bank, v);
      for (int k = 0; k < 16; k++) sums[bank][v][k] = channel_of(data, k);
    endfunction

    function expected_beat_t devox_beat(grid_config_t grid, point_t point, logic last);
      expected_beat_t beat;
      longint u[3];
      int log2[3];
      int corner[8][3];
      longint weight[8];
      longint total[16];
      beat.data = '0;
      beat.last = last;
      beat.check = 1;
      if (point_outside(grid, point)) return beat;
      log2[0] = grid.lx;
      log2[1] = grid.ly;
      log2[2] = grid.lz;
      position(grid, point, u);
      for (int b = 0; b < 8; b++) weight[b] = 1;
      for (int a = 0; a < 3; a++) begin
        longint top;
        longint clamped;
        int lower;
        int fraction;
        top = longint'((1 << log2[a]) - 1) << 8;
        clamped = u[a] < 0 ? 0 : (u[a] > top ? top : u[a]);
        lower = int'(clamped >>> 8);
        fraction = int'(clamped & 255);
        for (int b = 0; b < 8; b++) begin
          int parity;
          parity = (b >> a) & 1;
          if ((lower & 1) == parity) begin
            corner[b][a] = lower;
            weight[b] = weight[b] * (256 - fraction);
          end else begin
            corner[b][a] = lower + 1;
            weight[b] = weight[b] * fraction;
          end
          if (corner[b][a] >= (1 << log2[a])) weight[b] = 0;
        end
      end
      for (int k = 0; k < 16; k++) total[k] = 0;
      for (int b = 0; b < 8; b++) begin
        int bank;
        int v;
        if (weight[b] != 0) begin
          bank_index(grid, corner[b][0], corner[b][1], corner[b][2], bank, v);
          if (bank != b) $fatal(1, "bench model: corner bank %0d for bank %0d", bank, b);
          if (!known[bank][v]) beat.check = 0;
          for (int k = 0; k < 16; k++) total[k] = total[k] + ((longint'(sums[bank][v][k]) * weight[b]) >>> 20);
        end
      end
      for (int k = 0; k < 16; k++) beat.data[16 * k +: 16] = 16'(saturate16((total[k] + 8) >>> 4));
      return beat;
    endfunction
  endclass

endpackage
