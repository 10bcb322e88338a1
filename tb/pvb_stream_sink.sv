module pvb_stream_sink (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         tvalid,
  input  logic [255:0] tdata,
  input  logic         tlast,
  output logic         tready
);

  import pvb_tb_pkg::*;

  beat_t received[$];
  longint receive_cycle[$];
  int stall_percent = 0;

  initial tready = 1'b1;

  function void flush();
    received.delete();
    receive_cycle.delete();
  endfunction

  always @(posedge clk) begin
    if (tvalid && tready) begin
      beat_t beat;
      beat.data = tdata;
      beat.last = tlast;
      received.push_back(beat);
      receive_cycle.push_back(longint'(cycle));
    end
    tready <= ($urandom_range(99) >= stall_percent);
  end

endmodule
