module pvb_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         tready,
  output logic         tvalid,
  output logic [255:0] tdata,
  output logic         tlast
);

  import pvb_tb_pkg::*;

  beat_t queue[$];
  int gap_percent = 0;
  longint taken = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  longint take_cycle[$];

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  function void push(logic [255:0] data, logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    queue.push_back(beat);
  endfunction

  function void start_measure();
    taken = 0;
    first_cycle = -1;
    last_cycle = -1;
    take_cycle.delete();
  endfunction

  function int pending();
    return queue.size();
  endfunction

  // a source in the core's reset domain drops its stream while rst_n is low
  always @(posedge clk) begin
    logic moved;
    logic [255:0] noise;
    moved = tvalid && tready;
    noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (moved) begin
      void'(queue.pop_front());
      taken = taken + 1;
      if (first_cycle < 0) first_cycle = longint'(cycle);
      last_cycle = longint'(cycle);
      take_cycle.push_back(longint'(cycle));
    end
    if (!rst_n) begin
      queue.delete();
      tvalid <= 1'b0;
      tdata <= noise;
      tlast <= 1'b0;
    end else begin
      if (!tvalid || moved) begin
        if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
          tvalid <= 1'b1;
          tdata <= queue[0].data;
          tlast <= queue[0].last;
        end else begin
          tvalid <= 1'b0;
          tdata <= noise;
          tlast <= noise[0];
        end
      end
    end
  end

endmodule
