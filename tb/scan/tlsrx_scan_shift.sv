// Scan shift driver and checker for every chain of a level, at the 10 ns shift clock.
// Each chain takes a flush of zeros, a flush of ones, a walking one in zeros and a walking zero in ones. Its output
// must repeat its input one chain length later, inverted when the chain holds an odd number of inverting cells. The
// walking one also gives the measured length and parity, which are printed beside the expected ones. Monitors bound
// to the SRAM models count the clock edges at which an SRAM's ce_in or we_in is high or unknown, and the totals are
// printed with the number of models found and the level's SRAMS.
module tlsrx_scan_shift #(
  parameter int CHAINS = 4,
  parameter int SRAMS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORTED_MISMATCHES = 4;

  int   expected_length [CHAINS];
  logic expected_parity [CHAINS];
  logic history [CHAINS][$];
  int   mismatches [CHAINS];
  int   longest;
  int   cycles;

  // Input bit of a chain of the given length before rising edge t
  function automatic logic stimulus(int t, int length);
    if (t < length) begin
      return 1'b0;
    end
    if (t < 2 * length) begin
      return 1'b1;
    end
    if (t < 3 * length) begin
      return t == 2 * length + length / 2;
    end
    if (t < 4 * length) begin
      return t != 3 * length + length / 2;
    end
    return 1'b0;
  endfunction

  // Expected lengths and parities
  initial begin
    string file_name;
    int    file;
    int    chain;
    int    length;
    int    parity;
    int    count;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot read %s", file_name);
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = 0;
    end
    count = 0;
    while ($fscanf(file, "chain %d %d %d\n", chain, length, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 2) begin
        $fatal(1, "SCAN FAIL bad line for chain %0d in %s", chain, file_name);
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "SCAN FAIL %s gives %0d chains, the level has %0d", file_name, count, CHAINS);
    end
  end

  // Shift: the input changes after the falling edge, and the output is sampled late in the low phase, after any
  // lockup latch at the end of a chain has passed its value
  initial begin
    clk = 1'b0;
    scan_in = '0;
    #1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = expected_length[c] > longest ? expected_length[c] : longest;
    end
    cycles = 5 * longest + 4;
    $display("SCAN shifting %0d chains for %0d cycles", CHAINS, cycles);

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stimulus(t, expected_length[c]);
      end
      #3;
      for (int c = 0; c < CHAINS; c++) begin
        history[c].push_back(scan_out[c]);
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      #1;
    end

    judge();
    $finish;
  end

  // Every sample from one length on against the input, then the walking one: the first sample that differs from
  // both neighbours, all three known
  task automatic judge();
    int failed;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int   length;
      int   walking_in;
      int   measured_length;
      logic measured_parity;
      logic expected;

      length = expected_length[c];
      mismatches[c] = 0;
      for (int t = length; t < cycles; t++) begin
        expected = stimulus(t - length, length) ^ expected_parity[c];
        if (history[c][t] !== expected) begin
          if (mismatches[c] < REPORTED_MISMATCHES) begin
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", c, t, history[c][t], expected);
          end
          mismatches[c]++;
        end
      end

      walking_in = 2 * length + length / 2;
      measured_length = -1;
      measured_parity = 1'bx;
      for (int t = 1; t < cycles - 1; t++) begin
        if (measured_length < 0 && !$isunknown({history[c][t - 1], history[c][t], history[c][t + 1]}) &&
            history[c][t] != history[c][t - 1] && history[c][t] != history[c][t + 1]) begin
          measured_length = t - walking_in;
          measured_parity = !history[c][t];
        end
      end

      if (mismatches[c] == 0 && measured_length == length && measured_parity === expected_parity[c]) begin
        $display("SCAN chain %0d: length %0d, parity %0d, pass", c, measured_length, measured_parity);
      end else begin
        $display("SCAN chain %0d: expected length %0d parity %0d, measured length %0d parity %b, %0d mismatches, FAIL",
                 c, length, expected_parity[c], measured_length, measured_parity, mismatches[c]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end

    $display("SCAN SRAM %0d models of %0d: %0d enabled, %0d written, %0d unknown over %0d cycles",
             tlsrx_scan_sram_tally::models, SRAMS, tlsrx_scan_sram_tally::enabled, tlsrx_scan_sram_tally::written,
             tlsrx_scan_sram_tally::unknown, cycles);
  endtask

endmodule
