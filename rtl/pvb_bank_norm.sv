module pvb_bank_norm
  import pvb_pkg::*;
(
  input  logic               front_clk,
  input  logic [1:0]         stage_byte,
  input  logic [31:0]        count_read_data,
  output logic [24:0]        reciprocal,
  output logic [3:0]         reciprocal_shift
);

  // R_c = round(2^(24+m) / c) with m = ceil(log2 c); zero for c = 0
  function automatic logic [28:0] reciprocal_entry(input int count);
    int     shift;
    longint numerator;
    if (count == 0) begin
      return '0;
    end
    shift = 0;
    while ((1 << shift) < count) begin
      shift++;
    end
    numerator = longint'(1) << (25 + shift);
    return {4'(shift), 25'((numerator / longint'(count) + 1) >> 1)};
  endfunction

  logic [COUNT_W-1:0] count_q;
  logic [28:0]        entries [256];
  logic [28:0]        entry;

  // count of the voxel
  always_ff @(posedge front_clk) begin
    count_q <= count_read_data[COUNT_W*stage_byte +: COUNT_W];
  end

  // reciprocal table
  for (genvar c = 0; c < 256; c++) begin : g_entry
    localparam logic [28:0] ENTRY = reciprocal_entry(c);
    assign entries[c] = ENTRY;
  end

  assign entry = entries[count_q];
  assign reciprocal = entry[24:0];
  assign reciprocal_shift = entry[28:25];

endmodule
