module scan_shift_bench #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 32
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  int length [CHAINS];
  bit parity [CHAINS];
  int arrival [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int pattern_end;
  int first_one;
  int cycles;
  int failures;

  // 0011 repeated, a quarter turn apart from chain to chain, then zeros with one walking one a chain
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < pattern_end) begin
      return 1'(((cycle + chain) >> 1) & 1);
    end
    return cycle == first_one + chain;
  endfunction

  // traced chain lengths and inversions
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN ERROR: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN ERROR: cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] != 0) begin
        $fatal(1, "SCAN ERROR: chain %0d out of range or listed twice in %s", chain, path);
      end
      length[chain] = flops;
      parity[chain] = inverted != 0;
      count++;
    end
    if (!$feof(file) || count != CHAINS) begin
      $fatal(1, "SCAN ERROR: %s lists %0d of %0d chains or has an unparsed line", path, count, CHAINS);
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] <= 0) begin
        $fatal(1, "SCAN ERROR: chain %0d has length %0d", index, length[index]);
      end
      longest = length[index] > longest ? length[index] : longest;
    end
  endtask

  initial begin
    scan_in = '0;
    read_chains();
    pattern_end = longest + MARGIN;
    first_one = 2 * (longest + MARGIN);
    cycles = first_one + CHAINS + longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
      mismatches[chain] = 0;
    end

    // Each bit goes in at a falling edge and is taken by the next rising one, so scan_out at a
    // falling edge shows the bit that went in exactly one chain length of cycles before.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (stimulus(chain, cycle - length[chain]) ^ parity[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                scan_out[chain], stimulus(chain, cycle - length[chain]) ^ parity[chain]);
            end
          end
        end
        if (cycle >= first_one + chain && arrival[chain] < 0 && (scan_out[chain] ^ parity[chain])) begin
          arrival[chain] = cycle - first_one - chain;
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d measured %0d inverting %0d mismatches %0d", chain, length[chain],
        arrival[chain], parity[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || arrival[chain] != length[chain]) begin
        failures++;
      end
    end
    $display("%0d cycles of 10 ns, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
