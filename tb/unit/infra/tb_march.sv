// March C- engine on four 256x64 and four 256x256 SRAMs
module tb_march;

  logic clk;
  logic rst_n;
  logic start;
  int   errors;

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Engines and memories
  logic                small_active;
  logic                small_done;
  logic [3:0]          small_fail;
  logic                small_ce;
  logic                small_we;
  logic [7:0]          small_addr;
  logic [63:0]         small_wdata;
  logic [4*64-1:0]     small_rdata;
  logic                big_active;
  logic                big_done;
  logic [3:0]          big_fail;
  logic                big_ce;
  logic                big_we;
  logic [7:0]          big_addr;
  logic [255:0]        big_wdata;
  logic [4*256-1:0]    big_rdata;

  tlsrx_march #(.WIDTH(64), .COUNT(4)) u_small_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (small_active),
    .done      (small_done),
    .fail      (small_fail),
    .mem_ce    (small_ce),
    .mem_we    (small_we),
    .mem_addr  (small_addr),
    .mem_wdata (small_wdata),
    .mem_rdata (small_rdata)
  );

  tlsrx_march #(.WIDTH(256), .COUNT(4)) u_big_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (big_active),
    .done      (big_done),
    .fail      (big_fail),
    .mem_ce    (big_ce),
    .mem_we    (big_we),
    .mem_addr  (big_addr),
    .mem_wdata (big_wdata),
    .mem_rdata (big_rdata)
  );

  for (genvar k = 0; k < 4; k++) begin : g_small
    tlsrx_sram_256x64 u_sram (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (small_rdata[k*64 +: 64]),
      .bist_active (small_active),
      .bist_ce     (small_ce),
      .bist_we     (small_we),
      .bist_addr   (small_addr),
      .bist_wdata  (small_wdata),
      .test_mode   (1'b0)
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_big
    tlsrx_sram_256x256 u_sram (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (256'd0),
      .rdata       (big_rdata[k*256 +: 256]),
      .bist_active (big_active),
      .bist_ce     (big_ce),
      .bist_we     (big_we),
      .bist_addr   (big_addr),
      .bist_wdata  (big_wdata),
      .test_mode   (1'b0)
    );
  end

  // Reference sequence of March C-, written out element by element
  logic       expect_we    [0:2559];
  logic [7:0] expect_addr  [0:2559];
  logic       expect_value [0:2559];

  task automatic put(inout int n, input logic we, input int addr, input logic value);
    expect_we[n]    = we;
    expect_addr[n]  = addr[7:0];
    expect_value[n] = value;
    n++;
  endtask

  initial begin
    int n;
    n = 0;
    for (int a = 0; a < 256; a++) begin
      put(n, 1'b1, a, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      put(n, 1'b0, a, 1'b0);
      put(n, 1'b1, a, 1'b1);
    end
    for (int a = 0; a < 256; a++) begin
      put(n, 1'b0, a, 1'b1);
      put(n, 1'b1, a, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      put(n, 1'b0, a, 1'b0);
      put(n, 1'b1, a, 1'b1);
    end
    for (int a = 255; a >= 0; a--) begin
      put(n, 1'b0, a, 1'b1);
      put(n, 1'b1, a, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      put(n, 1'b0, a, 1'b0);
    end
  end

  // Operation monitor
  int operation;

  always @(posedge clk) begin
    if (rst_n && small_active) begin
      if (operation >= 2560) begin
        $display("ERROR: more than 2560 operations");
        errors++;
      end else begin
        if (!small_ce || small_we !== expect_we[operation] || small_addr !== expect_addr[operation]
            || (small_we && small_wdata !== {64{expect_value[operation]}})) begin
          $display("ERROR: operation %0d is ce %b we %b addr %0d data %h, expected we %b addr %0d value %b",
                   operation, small_ce, small_we, small_addr, small_wdata[3:0],
                   expect_we[operation], expect_addr[operation], expect_value[operation]);
          errors++;
        end
        if (big_we !== small_we || big_addr !== small_addr || big_ce !== small_ce
            || big_wdata !== {256{small_wdata[0]}}) begin
          $display("ERROR: the 256-bit engine differs from the 64-bit one at operation %0d", operation);
          errors++;
        end
      end
      operation++;
    end
  end

  // One run from a start pulse; returns the cycles to done
  task automatic run(output int cycles);
    @(negedge clk);
    start = 1'b1;
    operation = 0;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!small_done && cycles < 6000) begin
      @(negedge clk);
      cycles++;
    end
    if (big_done !== small_done) begin
      $display("ERROR: done differs between engines");
      errors++;
    end
    if (operation != 2560) begin
      $display("ERROR: %0d operations in the run", operation);
      errors++;
    end
  endtask

  logic [7:0] expect_fail;
  int         cycles;

  initial begin
    errors = 0;
    start  = 1'b0;
    rst_n  = 1'b0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = 8'h00;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (small_done !== 1'b0 || small_active !== 1'b0 || big_done !== 1'b0) begin
      $display("ERROR: done or active set after reset");
      errors++;
    end

    // Two runs, so the second also shows the fail bits cleared by a start
    for (int r = 0; r < 2; r++) begin
      run(cycles);
      $display("run %0d: %0d cycles from start to done, fail %b %b", r, cycles, big_fail, small_fail);
      if ({big_fail, small_fail} !== expect_fail) begin
        $display("ERROR: fail map %b, expected %b", {big_fail, small_fail}, expect_fail);
        errors++;
      end
      if (cycles != 2563) begin
        $display("ERROR: run took %0d cycles, expected 2563", cycles);
        errors++;
      end
      repeat (3) @(negedge clk);
      if (!small_done || !big_done) begin
        $display("ERROR: done not held");
        errors++;
      end
    end

    // A start while a run is active is ignored, which the operation monitor checks
    @(negedge clk);
    operation = 0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);

    // Reset in mid-run stops it with done low
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (small_active || small_done || big_active || big_done) begin
      $display("ERROR: reset did not stop the run");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tb_march FAILED with %0d errors", errors);
    end
    $display("tb_march PASSED");
    $finish;
  end

endmodule
