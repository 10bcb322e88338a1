  task automatic ahb_enqueue(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit sequential,
                           output int id);
    ahb_request_t request;
    id = ahb_next_id;
    ahb_next_id = ahb_next_id + 1;
    request.write = write;
    request.sequential = sequential;
    request.addr = addr;
    request.wdata = wdata;
    request.id = id;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_collect(input int id, output logic [31:0] rdata, output bit error, output bit lost);
    int waited;
    waited = 0;
    rdata = '0;
    error = 1'b0;
    lost = 1'b0;
    while (!ahb_done.exists(id) && !ahb_lost.exists(id) && waited <= 600) begin
      @(posedge hclk);
      waited = waited + 1;
    end
    if (ahb_done.exists(id)) begin
      rdata = ahb_rdata_of[id];
      error = ahb_error_of[id];
      ahb_done.delete(id);
      ahb_rdata_of.delete(id);
      ahb_error_of.delete(id);
    end else if (ahb_lost.exists(id)) begin
      lost = 1'b1;
      ahb_lost.delete(id);
    end else begin
      fail($sformatf("AHB transfer %0d did not complete within 600 hclk cycles", id));
      lost = 1'b1;
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int id;
    bit lost;
    ahb_enqueue(write, addr, wdata, 1'b0, id);
    ahb_collect(id, rdata, error, lost);
    if (lost) fail($sformatf("AHB %s of 0x%03h lost by the bench's own reset", write ? "write" : "read", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h got ERROR, expected OKAY", data, addr));
  endtask

  task automatic reg_write_response(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
  endtask
