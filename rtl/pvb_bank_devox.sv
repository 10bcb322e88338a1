module pvb_bank_devox
  import pvb_pkg::*;
(
  input  logic                      clk,
  input  logic                      front_clk,
  input  logic                      hold_clk,
  input  logic                      sums_clk,
  input  logic [1:0]                column_clk,
  input  logic                      reset_n,
  input  logic [FRAC_W-1:0]         request_frac_x,
  input  logic [FRAC_W-1:0]         request_frac_y,
  input  logic [FRAC_W-1:0]         request_frac_z,
  input  logic                      request_sel_x,
  input  logic                      request_sel_y,
  input  logic                      request_sel_z,
  input  logic                      request_outside,
  input  logic                      load,
  input  logic                      load_average,
  input  logic [24:0]               reciprocal,
  input  logic [3:0]                reciprocal_shift,
  input  logic [CHANNELS*SUM_W-1:0] sum_read_data,
  output logic                      operand_valid,
  output logic                      lane_valid,
  output logic [RSP_DATA_W-1:0]     lanes
);

  logic [FRAC_W-1:0]         frac_x_q;
  logic [FRAC_W-1:0]         frac_y_q;
  logic [FRAC_W-1:0]         frac_z_q;
  logic                      sel_x_q;
  logic                      sel_y_q;
  logic                      sel_z_q;
  logic                      outside_q;
  logic [FRAC_W:0]           factor_x;
  logic [FRAC_W:0]           factor_y;
  logic [FRAC_W:0]           factor_z;
  logic [16:0]               factor_xy;
  logic [16:0]               factor_xy_q;
  logic [FRAC_W:0]           factor_z_q;
  logic                      zero_q;
  logic [24:0]               weight;
  logic [24:0]               coef_q;
  logic [3:0]                shift_q;
  logic                      average_q;
  logic [CHANNELS*SUM_W-1:0] voxel_sums_q;
  logic [CHANNELS*SUM_W-1:0] next_sums;
  logic                      beat_active;
  logic [BEAT_W-1:0]         beat_q;
  logic                      product_valid;
  logic                      product_average;
  logic [3:0]                product_shift;

  // corner fractions
  always_ff @(posedge front_clk) begin
    frac_x_q <= request_frac_x;
    frac_y_q <= request_frac_y;
    frac_z_q <= request_frac_z;
    sel_x_q <= request_sel_x;
    sel_y_q <= request_sel_y;
    sel_z_q <= request_sel_z;
    outside_q <= request_outside;
  end

  // factors, f or 256 - f
  assign factor_x = sel_x_q ? {1'b0, frac_x_q} : 9'd256 - {1'b0, frac_x_q};
  assign factor_y = sel_y_q ? {1'b0, frac_y_q} : 9'd256 - {1'b0, frac_y_q};
  assign factor_z = sel_z_q ? {1'b0, frac_z_q} : 9'd256 - {1'b0, frac_z_q};

  // weight, first product
  assign factor_xy = {8'b0, factor_x} * {8'b0, factor_y};

  always_ff @(posedge front_clk) begin
    factor_xy_q <= factor_xy;
    factor_z_q <= factor_z;
    zero_q <= outside_q;
  end

  // weight, second product
  assign weight = zero_q ? '0 : {8'b0, factor_xy_q} * {16'b0, factor_z_q};

  // coefficient for the beats of one request
  always_ff @(posedge hold_clk) begin
    coef_q <= load_average ? reciprocal : weight;
    shift_q <= reciprocal_shift;
    average_q <= load_average;
  end

  // Channel sums, moved on by HALF_LANES channels in each column at every beat, so that a
  // lane always reads the same place and no beat mux stands before the multipliers.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_next
    localparam int NEXT = k + HALF_LANES;
    if (NEXT < 8 * (k / 8 + 1)) begin : g_move
      assign next_sums[SUM_W*k +: SUM_W] = load ? sum_read_data[SUM_W*k +: SUM_W] : voxel_sums_q[SUM_W*NEXT +: SUM_W];
    end else begin : g_fill
      assign next_sums[SUM_W*k +: SUM_W] = load ? sum_read_data[SUM_W*k +: SUM_W] : '0;
    end
  end

  always_ff @(posedge sums_clk) begin
    voxel_sums_q <= next_sums;
  end

  // beat stepping
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_active <= 1'b0;
      beat_q <= '0;
    end else if (load) begin
      beat_active <= 1'b1;
      beat_q <= '0;
    end else if (beat_active && beat_q != BEAT_W'(BEATS - 1)) begin
      beat_q <= beat_q + BEAT_W'(1);
    end else begin
      beat_active <= 1'b0;
    end
  end

  assign operand_valid = beat_active;

  // Products are kept modulo 2^40: no lane reads a bit above 39, and the true values
  // fit, so the bits above 39 are not needed.
  localparam int PRODUCT_W = 40;
  localparam int DIGITS = SUM_W / 2;

  // Rows stand as {~sign, 26 bits}; the sign extension of each row is the constant
  // -2^(26 + 2k), and the sum of these constants is added once.
  function automatic logic [PRODUCT_W-1:0] extension_constant();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (PRODUCT_W'(1) << (26 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] EXTENSION = extension_constant();

  logic [PRODUCT_W-1:0] rounding;

  // rounding of the average, 2^(15 + m)
  assign rounding = average_q ? PRODUCT_W'(1) << (15 + shift_q) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_active;
    end
  end

  always_ff @(posedge clk) begin
    product_average <= average_q;
    product_shift <= shift_q;
  end

  assign lane_valid = product_valid;

  // lanes, west column 0 .. HALF_LANES-1, east column above
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int COLUMN = l / HALF_LANES;
    localparam int FIRST = (l < HALF_LANES) ? l : 8 + l - HALF_LANES;

    logic [SUM_W-1:0]     operand;
    logic [DIGITS-1:0]    negatives;
    logic [PRODUCT_W-1:0] corrections;
    logic [PRODUCT_W-1:0] rows [DIGITS + 1];
    logic [PRODUCT_W-1:0] first_sum [3];
    logic [PRODUCT_W-1:0] first_carry [3];
    logic [PRODUCT_W-1:0] second_sum [2];
    logic [PRODUCT_W-1:0] second_carry [2];
    logic [PRODUCT_W-1:0] third_sum;
    logic [PRODUCT_W-1:0] third_carry;
    logic [PRODUCT_W-1:0] final_sum;
    logic [PRODUCT_W-1:0] final_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]           low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [PRODUCT_W-9:0] vector_sum_q;
    logic [PRODUCT_W-9:0] vector_carry_q;
    logic                 low_carry_q;
    logic [PRODUCT_W-9:0] product;
    logic [15:0]          average;

    // channel of the current beat
    assign operand = voxel_sums_q[SUM_W*FIRST +: SUM_W];

    // radix-4 digits of the channel value, one row of the coefficient each
    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [2:0]  triple;
      logic        negative;
      logic        one;
      logic        two;
      logic [25:0] magnitude;
      logic [25:0] row;

      if (k == 0) begin : g_first
        assign triple = {operand[1:0], 1'b0};
      end else begin : g_next
        assign triple = operand[2*k+1 : 2*k-1];
      end

      assign negative = triple[2] & ~(triple[1] & triple[0]);
      assign negatives[k] = negative;
      assign one = triple[1] ^ triple[0];
      assign two = (triple == 3'b011) | (triple == 3'b100);
      assign magnitude = ({26{one}} & {1'b0, coef_q}) | ({26{two}} & {coef_q, 1'b0});
      assign row = magnitude ^ {26{negative}};
      assign rows[k] = PRODUCT_W'({~negative, row}) << (2 * k);
    end

    // negated rows take their +1 here, beside the rounding and the sign extensions
    always_comb begin
      corrections = '0;
      for (int k = 0; k < DIGITS; k++) begin
        corrections[2*k] = negatives[k];
      end
    end

    assign rows[DIGITS] = EXTENSION | rounding | corrections;

    // multiply, first cycle: carry-save tree, nine rows to two
    for (genvar g = 0; g < 3; g++) begin : g_first_level
      assign first_sum[g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign first_carry[g] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    assign second_sum[0] = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    assign second_carry[0] = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1]) | (first_carry[0] & first_sum[1])) << 1;
    assign second_sum[1] = first_carry[1] ^ first_sum[2] ^ first_carry[2];
    assign second_carry[1] = ((first_carry[1] & first_sum[2]) | (first_carry[1] & first_carry[2]) | (first_sum[2] & first_carry[2])) << 1;

    assign third_sum = second_sum[0] ^ second_carry[0] ^ second_sum[1];
    assign third_carry = ((second_sum[0] & second_carry[0]) | (second_sum[0] & second_sum[1]) | (second_carry[0] & second_sum[1])) << 1;

    assign final_sum = third_sum ^ third_carry ^ second_carry[1];
    assign final_carry = ((third_sum & third_carry) | (third_sum & second_carry[1]) | (third_carry & second_carry[1])) << 1;

    // bits 7:0 of the product never reach a lane; only their carry does
    assign low = {1'b0, final_sum[7:0]} + {1'b0, final_carry[7:0]};

    always_ff @(posedge column_clk[COLUMN]) begin
      vector_sum_q <= final_sum[PRODUCT_W-1:8];
      vector_carry_q <= final_carry[PRODUCT_W-1:8];
      low_carry_q <= low[8];
    end

    // multiply, second cycle: product bits 39:8
    assign product = vector_sum_q + vector_carry_q + (PRODUCT_W-8)'(low_carry_q);

    // average = product >>> (16 + m)
    always_comb begin
      average = product[23:8];
      for (int m = 1; m <= 8; m++) begin
        if (product_shift == 4'(m)) begin
          average = product[23+m -: 16];
        end
      end
    end

    // weighted value = product >>> 20
    assign lanes[LANE_W*l +: LANE_W] = product_average ? {average, 4'b0000} : product[31:12];
  end

endmodule
