package pvb_pkg;

  // channel lanes, even, 6 to 16
  localparam int LANES = 16;
  localparam int HALF_LANES = LANES / 2;
  localparam int BEATS = (16 + LANES - 1) / LANES;
  localparam int BEAT_W = (BEATS > 1) ? $clog2(BEATS) : 1;

  // voxel grid
  localparam int CHANNELS = 16;
  localparam int VOXEL_W = 10;
  localparam int SUM_W = 16;
  localparam int COUNT_W = 8;
  localparam int FEATURE_W = 8;
  localparam int FRAC_W = 8;
  localparam int COORD_W = 6;

  // partition buses
  localparam int REQ_DATA_W = (16 * LANES > 128) ? 16 * LANES : 128;
  localparam int LANE_W = 20;
  localparam int RSP_DATA_W = LANE_W * LANES;

  // bank opcodes
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_CLEAR = 3'd1;
  localparam logic [2:0] OP_ACC = 3'd2;
  localparam logic [2:0] OP_AVG = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_DEVOX = 3'd5;

  // bank response latency, request register to response register
  localparam int BANK_LATENCY = 5;

  // phase codes
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CLEAR = 3'd1;
  localparam logic [2:0] PHASE_SCATTER = 3'd2;
  localparam logic [2:0] PHASE_GRID_OUT = 3'd3;
  localparam logic [2:0] PHASE_GRID_IN = 3'd4;
  localparam logic [2:0] PHASE_DEVOX = 3'd5;

endpackage
