// Shift pattern source and checker for every scan chain of a level
module scan_shift_check #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit pattern [CHAINS][];
  int cycles;

  // chain table: chain, expected length, parity of the inverting stages
  task automatic read_chains();
    string file_name;
    string line;
    int handle;
    int rows;
    int chain;
    int chain_length;
    int chain_inverted;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    rows = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) != 3) begin
        $fatal(1, "unparsed line in %s: %s", file_name, line);
      end
      if (chain != rows || chain_length < 1 || chain_inverted > 1) begin
        $fatal(1, "bad row %0d in %s: %s", rows, file_name, line);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the level has %0d", file_name, rows, CHAINS);
    end
  endtask

  // A pattern of twice the longest chain and 64 bits more, different on every chain,
  // so that every flop is loaded and then unloaded with known bits, and a link that
  // crosses chains or skips flops shows at the output.
  task automatic make_patterns();
    int longest;
    bit [31:0] state;

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + 64;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      state = 32'h9e3779b9 * (chain + 1) ^ 32'h2545f491;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endtask

  initial begin
    int failed;
    bit expected;

    scan_in = '0;
    read_chains();
    make_patterns();

    // Drive on the falling edge and check just before driving, so that the bit
    // that entered at rising edge n+1 leaves a chain of length L after edge n+L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && mismatches[chain] + unknowns[chain] <= 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // results, one line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d unknown %0d %s",
               chain, length[chain], inverted[chain], checked[chain], mismatches[chain],
               unknowns[chain],
               (checked[chain] > length[chain] && mismatches[chain] + unknowns[chain] == 0)
                 ? "PASS" : "FAIL");
      if (checked[chain] <= length[chain] || mismatches[chain] + unknowns[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
