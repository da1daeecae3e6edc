// Unit test of the hash engine against the generated block vectors

module tlsrx_hash_core_tb;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         sha256;
  logic [255:0] state_in;
  logic [31:0]  word;
  logic         busy;
  logic         done;
  logic [255:0] state_out;

  tlsrx_hash_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .sha256    (sha256),
    .state_in  (state_in),
    .word      (word),
    .busy      (busy),
    .done      (done),
    .state_out (state_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic expect_true(input bit condition, input int number, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("vector %0d: %s", number, what);
      end
    end
  endtask

  // Inputs other than start are only sampled with start, so they carry noise elsewhere
  task automatic drive_noise();
    sha256   = 1'($urandom);
    state_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word     = $urandom;
  endtask

  initial begin
    string        path;
    string        line;
    int           file;
    int           fields;
    int           number;
    int           mode;
    int           gap;
    int           chain;
    int           block_cycles;
    int           errors_before;
    bit           have_previous;
    logic [255:0] given_state;
    logic [511:0] words;
    logic [255:0] expected;
    logic [255:0] previous;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give the vector file as +vectors=PATH");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst_n = 1'b0;
    start = 1'b0;
    drive_noise();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    number        = 0;
    have_previous = 1'b0;
    previous      = '0;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %h %h %h", mode, gap, chain, given_state, words, expected);
      if (fields != 6) begin
        $fatal(1, "bad vector line: %s", line);
      end
      number++;
      errors_before = errors;
      block_cycles  = (mode != 0) ? 65 : 81;

      // Idle cycles after the previous done, with the result held
      for (int i = 0; i < gap; i++) begin
        @(negedge clk);
        expect_true(!busy && !done, number, "busy or done while idle");
        expect_true(!have_previous || state_out == previous, number, "result not held while idle");
      end

      // Start, in the previous done cycle when gap is 0
      if (chain != 0) begin
        expect_true(state_out == given_state, number, "chained state differs from the vector");
        state_in = state_out;
      end else begin
        state_in = given_state;
      end
      start  = 1'b1;
      sha256 = mode[0];
      word   = words[511:480];

      for (int t = 1; t <= block_cycles; t++) begin
        @(negedge clk);
        start = 1'b0;
        drive_noise();
        if (t < 16) begin
          word = words[511 - 32 * t -: 32];
        end
        if (t < block_cycles) begin
          expect_true(busy && !done, number, $sformatf("busy low or done high %0d cycles after start", t));
        end
      end
      expect_true(done && !busy, number, $sformatf("done not high exactly %0d cycles after start", block_cycles));
      expect_true(state_out == expected, number,
                  $sformatf("state_out %h, expected %h", state_out, expected));

      if (errors == errors_before) begin
        passed++;
      end else begin
        failed++;
      end
      previous      = expected;
      have_previous = 1'b1;
    end
    $fclose(file);

    // One idle cycle after the last done
    @(negedge clk);
    expect_true(!done && !busy, number + 1, "done longer than one cycle");
    if (errors != 0 && failed == 0) begin
      failed++;
    end

    $display("hash_core: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "hash engine unit test failed");
    end
    $finish;
  end

endmodule
