// Unit bench of the SRAM wrappers: the staging and plaintext wrapper (256 x 64) and the context wrapper (256 x 256),
// each on the project's SRAM model, side by side on one clock.
//
// A reference model of each wrapper follows the specification (Memories; Scan and test, section SRAMs): the BIST
// port serves while bist_active is high and the functional port otherwise; the SRAM is read or written only on a
// request of the port that serves; while test_mode is high it is neither read nor written, whatever either port
// asks, so its contents and its read data stay as they were. A read returns the old word on a write. The bench
// compares the wrapper's read data with the reference's after every clock edge, and after each phase with test_mode
// high reads every word back.
//
// Phases of each wrapper: fill through the functional port; random functional traffic with noise on the BIST port;
// test_mode high with both ports random; read-back; random BIST traffic with noise on the functional port; test_mode
// high under BIST; read-back through the BIST port; no request with the address and data moving.
//
// The run ends with one line "UNIT PASS ..." for each wrapper, or with "SRAM UNIT FAIL" lines and a fatal stop.

`timescale 1ns/1ps

module tlsrx_sram_hold_case #(
  parameter int WIDTH = 64,
  parameter int CYCLES = 2000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic             bist_active = 1'b0;
  logic             bist_ce = 1'b0;
  logic             bist_we = 1'b0;
  logic [7:0]       bist_addr = '0;
  logic [WIDTH-1:0] bist_wdata = '0;
  logic             test_mode = 1'b0;
  logic [WIDTH-1:0] rdata;

  logic [WIDTH-1:0] ref_mem [256];
  logic [WIDTH-1:0] ref_rdata;
  bit               ref_known = 1'b0;
  int               checked = 0;
  int               held_requests = 0;
  int               idle_moves = 0;

  if (WIDTH == 64) begin : g_dut
    tlsrx_sram_256x64 u_dut (
      .clk, .ce, .we, .addr, .wdata, .rdata, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_wdata, .test_mode
    );
  end else begin : g_dut
    tlsrx_sram_256x256 u_dut (
      .clk, .ce, .we, .addr, .wdata, .rdata, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_wdata, .test_mode
    );
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Reference: the request of the port that serves, unless test_mode is high
  always @(posedge clk) begin
    logic            request;
    logic            write;
    logic [7:0]      address;
    logic [WIDTH-1:0] data;
    request = bist_active ? bist_ce : ce;
    write   = bist_active ? bist_we : we;
    address = bist_active ? bist_addr : addr;
    data    = bist_active ? bist_wdata : wdata;
    if (test_mode && request) begin
      held_requests++;
    end
    if (!test_mode && request) begin
      ref_rdata <= ref_mem[address];
      ref_known <= ref_known || !$isunknown(ref_mem[address]);
      if (write) begin
        ref_mem[address] <= data;
      end
    end
  end

  // Comparison after each edge, once the reference's read data is known
  always @(negedge clk) begin
    if (ref_known) begin
      checked++;
      if (rdata !== ref_rdata) begin
        errors++;
        if (errors <= 10) begin
          $display("SRAM UNIT FAIL width %0d at %0t: read data %h, expected %h (test_mode %b, bist_active %b)",
                   WIDTH, $time, rdata, ref_rdata, test_mode, bist_active);
        end
      end
    end
  end

  task automatic functional_noise_off();
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic randomize_functional(int enable_percent);
    ce    = ($urandom_range(99) < enable_percent);
    we    = $urandom_range(2) == 0;
    addr  = $urandom;
    wdata = random_word();
  endtask

  task automatic randomize_bist(int enable_percent);
    bist_ce    = ($urandom_range(99) < enable_percent);
    bist_we    = $urandom_range(2) == 0;
    bist_addr  = $urandom;
    bist_wdata = random_word();
  endtask

  // Reads every word through the port that serves
  task automatic read_back(bit through_bist);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      if (through_bist) begin
        bist_ce   = 1'b1;
        bist_we   = 1'b0;
        bist_addr = a;
      end else begin
        ce   = 1'b1;
        we   = 1'b0;
        addr = a;
      end
    end
    @(negedge clk);
    bist_ce = 1'b0;
    ce      = 1'b0;
  endtask

  initial begin
    int held_before;
    done   = 1'b0;
    errors = 0;
    for (int a = 0; a < 256; a++) begin
      ref_mem[a] = 'x;
    end

    // Fill through the functional port, then read a word so that the reference's read data is known
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      ce    = 1'b1;
      we    = 1'b1;
      addr  = a;
      wdata = random_word();
    end
    @(negedge clk);
    we   = 1'b0;
    addr = 8'd0;
    @(negedge clk);
    functional_noise_off();

    // Functional traffic, BIST port random while bist_active is low
    repeat (CYCLES) begin
      @(negedge clk);
      randomize_functional(50);
      randomize_bist(50);
    end

    // test_mode high: either port may ask for anything, and bist_active changes too
    held_before = held_requests;
    repeat (CYCLES) begin
      @(negedge clk);
      test_mode   = 1'b1;
      bist_active = $urandom_range(1);
      randomize_functional(70);
      randomize_bist(70);
    end
    @(negedge clk);
    test_mode   = 1'b0;
    bist_active = 1'b0;
    functional_noise_off();
    bist_ce = 1'b0;
    if (held_requests - held_before < CYCLES / 2) begin
      errors++;
      $display("SRAM UNIT FAIL width %0d: only %0d requests with test_mode high", WIDTH, held_requests - held_before);
    end
    read_back(1'b0);

    // BIST traffic, functional port random while bist_active is high
    @(negedge clk);
    bist_active = 1'b1;
    repeat (CYCLES) begin
      @(negedge clk);
      randomize_functional(50);
      randomize_bist(50);
    end

    // test_mode high under BIST, then read-back through the BIST port
    repeat (CYCLES / 2) begin
      @(negedge clk);
      test_mode = 1'b1;
      randomize_functional(70);
      randomize_bist(70);
    end
    @(negedge clk);
    test_mode = 1'b0;
    functional_noise_off();
    bist_ce = 1'b0;
    read_back(1'b1);

    // No request on either port while the address and data move
    @(negedge clk);
    bist_active = 1'b0;
    repeat (CYCLES / 2) begin
      @(negedge clk);
      randomize_functional(0);
      randomize_bist(0);
      if (ref_mem[addr] !== ref_rdata) begin
        idle_moves++;
      end
    end
    @(negedge clk);
    @(negedge clk);

    $display("UNIT PASS width %0d: %0d comparisons, %0d requests held with test_mode high, %0d idle cycles on a word other than the last read",
             WIDTH, checked, held_requests, idle_moves);
    if (errors > 0) begin
      $display("SRAM UNIT FAIL width %0d: %0d mismatches", WIDTH, errors);
    end
    done = 1'b1;
  end

endmodule

module tlsrx_sram_hold_tb;

  logic clk = 1'b0;
  logic done_64;
  logic done_256;
  int   errors_64;
  int   errors_256;

  always #1 clk = !clk;

  tlsrx_sram_hold_case #(.WIDTH(64))  u_case_64  (.clk(clk), .done(done_64),  .errors(errors_64));
  tlsrx_sram_hold_case #(.WIDTH(256)) u_case_256 (.clk(clk), .done(done_256), .errors(errors_256));

  initial begin
    wait (done_64 === 1'b1 && done_256 === 1'b1);
    if (errors_64 + errors_256 > 0) begin
      $fatal(1, "SRAM UNIT FAIL: %0d mismatches", errors_64 + errors_256);
    end
    $display("SRAM UNIT DONE");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "SRAM UNIT FAIL: time-out");
  end

endmodule
