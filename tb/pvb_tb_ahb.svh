  // AHB-Lite master, with a second slave on the same fabric whose wait states hold ahb_hready low

  typedef struct {
    bit write;
    bit sequential;
    logic [11:0] addr;
    logic [31:0] wdata;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int ahb_next_id = 0;
  bit ahb_done[int];
  bit ahb_lost[int];
  logic [31:0] ahb_rdata_of[int];
  bit ahb_error_of[int];
  int ahb_noise_percent = 0;
  int ahb_wait_max = 3;

  // hclk count at the edge that ends each transfer, kept while ahb_timing is set
  bit ahb_timing = 1'b0;
  longint ahb_end_hcycle[int];

  // bus state, changed only at hclk edges
  logic ap_valid = 1'b0;
  logic ap_ours = 1'b0;
  logic ap_write = 1'b0;
  int ap_id = -1;
  logic [31:0] ap_wdata = '0;
  logic dp_valid = 1'b0;
  logic dp_ours = 1'b0;
  logic dp_write = 1'b0;
  int dp_id = -1;
  logic dp_captured = 1'b0;
  logic [11:0] ahb_haddr_data = '0;
  int dp_wait = 0;
  int dp_stalls = 0;
  int ahb_wait_faults = 0;
  bit ahb_late_reported = 1'b0;
  logic other_ready = 1'b1;
  int hresetn_high_edges = 0;

  // set by a test whose fabric ties ahb_hready to ahb_hreadyout, with this unit the only slave
  bit ahb_tied = 1'b0;

  // the fabric's ready follows whichever slave owns the data phase
  assign ahb_hready = ahb_tied ? ahb_hreadyout : dp_valid ? (dp_ours ? ahb_hreadyout : other_ready) : 1'b1;
  assign ahb_ours = dp_valid && dp_ours;

  // set by a test that wants its first transfer sampled at the first hclk edge after hresetn rises
  bit ahb_early = 1'b0;

  always @(posedge hclk or posedge hresetn) begin
    int edges;
    int wait_states;
    ahb_request_t request;
    if (!hclk) begin

      // hresetn rose between hclk edges: a master released at once drives its first address phase
      if (ahb_early && ahb_queue.size() > 0) begin
        request = ahb_queue.pop_front();
        ap_valid <= 1'b1;
        ap_ours <= 1'b1;
        ap_write <= request.write;
        ap_id <= request.id;
        ap_wdata <= request.wdata;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= request.write;
        ahb_haddr <= request.addr;
        ahb_hsize <= 3'd2;
      end
      ahb_early <= 1'b0;
    end else if (!hresetn) begin
      if (ap_valid && ap_ours && ap_id >= 0) ahb_lost[ap_id] = 1'b1;
      if (dp_valid && dp_ours && dp_id >= 0) ahb_lost[dp_id] = 1'b1;
      ap_valid <= 1'b0;
      ap_ours <= 1'b0;
      dp_valid <= 1'b0;
      dp_ours <= 1'b0;
      dp_captured <= 1'b0;
      other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      hresetn_high_edges <= 0;
    end else begin
      edges = hresetn_high_edges + 1;
      hresetn_high_edges <= edges;
      if (ahb_hready) begin

        // data phase ends; an OKAY transfer has no wait state unless it was captured after hresetn
        if (dp_valid && dp_ours) begin
          if (!ahb_hresp && dp_stalls != 0 && !dp_captured) begin
            if (ahb_wait_faults == 0)
              fail($sformatf("OKAY transfer to 0x%03h with %0d wait states (later ones are counted)", ahb_haddr_data,
                             dp_stalls));
            ahb_wait_faults = ahb_wait_faults + 1;
          end

          // a transfer captured as hresetn ends waits only until the registers leave reset (third edge)
          if (dp_captured && edges > 5 && !ahb_late_reported) begin
            fail($sformatf("transfer to 0x%03h captured after hresetn completed at hclk edge %0d after the rise",
                           ahb_haddr_data, edges));
            ahb_late_reported = 1'b1;
          end
          if (dp_id >= 0) begin
            if (!dp_write && !ahb_hresp && $isunknown(ahb_hrdata))
              fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", ahb_haddr_data, ahb_hrdata));
            ahb_rdata_of[dp_id] = ahb_hrdata;
            ahb_error_of[dp_id] = ahb_hresp;
            ahb_done[dp_id] = 1'b1;
            if (ahb_timing) ahb_end_hcycle[dp_id] = longint'(hcycle);
          end else if (ahb_hresp) begin
            fail("ERROR response to an IDLE transfer");
          end
        end

        // address phase moves to the data phase
        wait_states = (ap_valid && !ap_ours) ? $urandom_range(ahb_wait_max) : 0;
        dp_valid <= ap_valid;
        dp_ours <= ap_ours;
        dp_write <= ap_write;
        dp_id <= ap_id;
        dp_captured <= ap_valid && ap_ours && (edges <= 3);
        dp_wait <= wait_states;
        dp_stalls <= 0;
        ahb_haddr_data <= ahb_haddr;
        other_ready <= (wait_states == 0);
        ahb_hwdata <= (ap_valid && ap_write) ? ap_wdata : $urandom;

        // next address phase
        if (ahb_noise_percent > 0 && $urandom_range(99) < ahb_noise_percent) begin
          case ($urandom_range(2))
            0: begin
              ap_valid <= 1'b1;
              ap_ours <= 1'b0;
              ap_write <= 1'b0;
              ap_id <= -1;
              ahb_hsel <= 1'b0;
              ahb_htrans <= 2'b10;
              ahb_hwrite <= $urandom_range(1);
              ahb_haddr <= 12'($urandom);
            end
            1: begin
              ap_valid <= 1'b1;
              ap_ours <= 1'b1;
              ap_write <= 1'b0;
              ap_id <= -1;
              ahb_hsel <= 1'b1;
              ahb_htrans <= 2'b00;
              ahb_hwrite <= $urandom_range(1);
              ahb_haddr <= 12'($urandom);
            end
            default: begin
              ap_valid <= 1'b0;
              ap_ours <= 1'b0;
              ap_id <= -1;
              ahb_hsel <= 1'b0;
              ahb_htrans <= 2'b00;
            end
          endcase
        end else if (ahb_queue.size() > 0) begin
          request = ahb_queue.pop_front();
          ap_valid <= 1'b1;
          ap_ours <= 1'b1;
          ap_write <= request.write;
          ap_id <= request.id;
          ap_wdata <= request.wdata;
          ahb_hsel <= 1'b1;
          ahb_htrans <= request.sequential ? 2'b11 : 2'b10;
          ahb_hwrite <= request.write;
          ahb_haddr <= {request.addr[11:2], (ahb_noise_percent > 0) ? 2'($urandom) : 2'b00};
          ahb_hsize <= (ahb_noise_percent > 0) ? 3'($urandom_range(2)) : 3'd2;
        end else begin
          ap_valid <= 1'b0;
          ap_ours <= 1'b0;
          ap_id <= -1;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end else if (dp_valid && !dp_ours) begin
        dp_wait <= dp_wait - 1;
        other_ready <= (dp_wait <= 1);
      end else if (dp_valid && dp_ours) begin
        dp_stalls <= dp_stalls + 1;
      end
    end
  end
