// Unit testbench of tlsrx_aes_dec

module tlsrx_aes_dec_tb;

  localparam int MAX_WORDS = 8 * 4096;
  localparam int KIND_END = 0;
  localparam int KIND_KEY = 1;
  localparam int KIND_BLOCK = 2;
  localparam int MAX_REPORTED = 10;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_start;
  logic         key_aes256;
  logic [255:0] key;
  logic         key_done;
  logic [255:0] key_last;
  logic         start;
  logic         aes256;
  logic [255:0] round_key_last;
  logic [127:0] block_in;
  logic         busy;
  logic         done;
  logic [127:0] block_out;

  tlsrx_aes_dec u_dut (.*);

  always #5 clk = ~clk;

  // Operation list, eight words an operation
  logic [255:0] vectors [MAX_WORDS];
  string        vector_path;

  function automatic int kind_of(input int base);
    kind_of = int'(vectors[base][7:0]);
  endfunction

  // Key store of the caller, two slots as in the lane
  logic [255:0] slot_key_last [2];
  logic         slot_aes256 [2];

  // Expected outputs
  int           cycle = 0;
  bit           checking = 1'b0;
  int           done_cycle = -1;
  int           key_done_cycle = -1;
  int           busy_from = 0;
  int           busy_until = 0;
  bit           block_out_known = 1'b0;
  logic [127:0] block_out_expected;
  bit           key_last_known = 1'b0;
  logic [255:0] key_last_expected;

  int errors = 0;
  int blocks = 0;
  int keys = 0;
  int resets = 0;

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= MAX_REPORTED) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Inputs other than a start carry noise, because the core must read them in the start cycle only
  task automatic scramble();
    key_start = 1'b0;
    start = 1'b0;
    key_aes256 = 1'($urandom);
    aes256 = 1'($urandom);
    for (int i = 0; i < 8; i++) begin
      key[32*i +: 32] = $urandom;
      round_key_last[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      block_in[32*i +: 32] = $urandom;
    end
  endtask

  // One cycle: outputs are checked at the falling edge, then the inputs for the next rising edge are set
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (checking) begin
      check(done == (cycle == done_cycle), $sformatf("done %0b, expected in cycle %0d", done, done_cycle));
      check(key_done == (cycle == key_done_cycle),
            $sformatf("key_done %0b, expected in cycle %0d", key_done, key_done_cycle));
      check(busy == (cycle > busy_from && cycle < busy_until), $sformatf("busy %0b", busy));
      if (block_out_known) begin
        check(block_out == block_out_expected,
              $sformatf("block_out %032h, expected %032h", block_out, block_out_expected));
      end
      if (key_last_known) begin
        check(key_last == key_last_expected,
              $sformatf("key_last %064h, expected %064h", key_last, key_last_expected));
      end
    end
    scramble();
  endtask

  task automatic prepare_key(input int slot, input bit use_aes256, input logic [255:0] cipher_key,
                             input logic [255:0] expected);
    key_start = 1'b1;
    key_aes256 = use_aes256;
    key = cipher_key;
    key_done_cycle = cycle + (use_aes256 ? 14 : 11);
    busy_from = cycle;
    busy_until = key_done_cycle;
    key_last_known = 1'b0;
    tick();
    while (cycle < key_done_cycle - 1) begin
      tick();
    end
    key_last_known = 1'b1;
    key_last_expected = expected;
    tick();
    slot_key_last[slot] = key_last;
    slot_aes256[slot] = use_aes256;
    keys++;
  endtask

  task automatic decrypt_block(input int slot, input logic [127:0] cipher_block, input logic [127:0] expected);
    start = 1'b1;
    aes256 = slot_aes256[slot];
    round_key_last = slot_key_last[slot];
    block_in = cipher_block;
    done_cycle = cycle + (slot_aes256[slot] ? 15 : 11);
    busy_from = cycle;
    busy_until = done_cycle;
    block_out_known = 1'b0;
    tick();
    while (cycle < done_cycle - 1) begin
      tick();
    end
    block_out_known = 1'b1;
    block_out_expected = expected;
    tick();
    blocks++;
  endtask

  // Reset for some cycles from the current one; the next operation starts in the first cycle after it
  task automatic apply_reset(input int length);
    done_cycle = -1;
    key_done_cycle = -1;
    busy_until = 0;
    block_out_known = 1'b0;
    key_last_known = 1'b0;
    rst_n = 1'b0;
    repeat (length) begin
      tick();
    end
    rst_n = 1'b1;
    resets++;
  endtask

  // Operation list
  task automatic run_vectors();
    int base;
    int slot;
    bit use_aes256;

    base = 0;
    while (kind_of(base) != KIND_END) begin
      slot = int'(vectors[base + 1]);
      use_aes256 = vectors[base + 2][0];
      repeat (int'(vectors[base + 3])) begin
        tick();
      end
      if (kind_of(base) == KIND_KEY) begin
        prepare_key(slot, use_aes256, vectors[base + 4], vectors[base + 5]);
      end else begin
        check(slot_aes256[slot] == use_aes256 && slot_key_last[slot] == vectors[base + 5],
              $sformatf("operation %0d: slot %0d does not hold the key of the list", base / 8, slot));
        decrypt_block(slot, vectors[base + 6][127:0], vectors[base + 7][127:0]);
      end
      base += 8;
    end
  endtask

  // Resets in mid-operation
  task automatic run_resets();
    int block;

    // a block of the list that slot 0 can decrypt now
    block = -1;
    for (int i = 0; kind_of(i) != KIND_END; i += 8) begin
      if (kind_of(i) == KIND_BLOCK && vectors[i + 5] == slot_key_last[0]) begin
        block = i;
      end
    end
    check(block >= 0, "no block of the list fits slot 0");

    // during a block, then a block in the first cycle after
    start = 1'b1;
    aes256 = slot_aes256[0];
    round_key_last = slot_key_last[0];
    block_in = {4{32'h5a5a_a5a5}};
    block_out_known = 1'b0;
    busy_from = cycle;
    busy_until = cycle + 100;
    tick();
    repeat (4) begin
      tick();
    end
    apply_reset(1);
    decrypt_block(0, vectors[block + 6][127:0], vectors[block + 7][127:0]);

    // during a key preparation, then a new preparation in the first cycle after
    key_start = 1'b1;
    key_aes256 = 1'b1;
    key = '1;
    key_last_known = 1'b0;
    busy_from = cycle;
    busy_until = cycle + 100;
    tick();
    repeat (6) begin
      tick();
    end
    apply_reset(3);
    prepare_key(1, vectors[2][0], vectors[4], vectors[5]);
    decrypt_block(1, vectors[6 + 8][127:0], vectors[7 + 8][127:0]);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/aes/vectors.hex";
    end
    $readmemh(vector_path, vectors);

    scramble();
    rst_n = 1'b0;
    repeat (3) begin
      tick();
    end
    rst_n = 1'b1;
    checking = 1'b1;
    tick();

    run_vectors();
    run_resets();
    repeat (20) begin
      tick();
    end

    if (errors == 0 && blocks > 0) begin
      $display("PASS: %0d key preparations, %0d blocks, %0d resets, %0d cycles", keys, blocks, resets, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d key preparations and %0d blocks", errors, keys, blocks);
    end
  end

endmodule
