// Clock gate, SRAM wrappers and the behavioural SRAM models
module tb_leaf;

  logic clk;
  int   errors;

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Clock gate
  logic enable;
  logic test_enable;
  logic gclk;
  int   gated_edges;

  tlsrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // Wrappers with both ports driven
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [63:0]  small_rdata;
  logic [255:0] big_rdata;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wdata;

  tlsrx_sram_256x64 u_small (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[63:0]),
    .rdata       (small_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[63:0]),
    .test_mode   (1'b0)
  );

  tlsrx_sram_256x256 u_big (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (big_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .test_mode   (1'b0)
  );

  function automatic logic [255:0] pattern(input int seed);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * i;
    end
    return value;
  endfunction

  task automatic access(input logic use_bist, input logic write, input int address, input logic [255:0] data);
    @(negedge clk);
    bist_active = use_bist;
    ce          = !use_bist;
    we          = write;
    addr        = address[7:0];
    wdata       = data;
    bist_ce     = use_bist;
    bist_we     = write;
    bist_addr   = address[7:0];
    bist_wdata  = data;
    @(negedge clk);
    ce      = 1'b0;
    bist_ce = 1'b0;
  endtask

  task automatic check_read(input int address, input logic [255:0] data, input string what);
    if (small_rdata !== data[63:0] || big_rdata !== data) begin
      $display("ERROR: %s at word %0d read %h / %h, expected %h", what, address, small_rdata, big_rdata, data);
      errors++;
    end
  endtask

  logic [255:0] hold;

  initial begin
    errors      = 0;
    gated_edges = 0;
    enable      = 1'b0;
    test_enable = 1'b0;
    ce          = 1'b0;
    we          = 1'b0;
    bist_active = 1'b0;
    bist_ce     = 1'b0;

    // Gate closed, enabled, and held open by test_enable
    repeat (4) @(negedge clk);
    if (gated_edges != 0) begin
      $display("ERROR: %0d gated edges with the gate closed", gated_edges);
      errors++;
    end
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    if (gated_edges != 5) begin
      $display("ERROR: %0d gated edges for five enabled cycles", gated_edges);
      errors++;
    end
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != 8) begin
      $display("ERROR: %0d gated edges after three test-enabled cycles", gated_edges);
      errors++;
    end

    // Writes through each port, reads through the other. The written words overlap in their bits,
    // so a model that merged a write into the old word would fail.
    for (int a = 0; a < 256; a++) begin
      access(a[0], 1'b1, a, pattern(a));
    end
    for (int a = 0; a < 256; a++) begin
      access(!a[0], 1'b1, a, pattern(a + 1000));
    end
    for (int a = 0; a < 256; a++) begin
      access(a[1], 1'b0, a, '0);
      check_read(a, pattern(a + 1000), "read");
    end

    // Read data holds while ce is low
    hold = big_rdata;
    repeat (3) @(negedge clk);
    if (big_rdata !== hold || small_rdata !== hold[63:0]) begin
      $display("ERROR: read data changed with ce low");
      errors++;
    end

    // Functional port ignored while the BIST port is selected
    @(negedge clk);
    bist_active = 1'b1;
    bist_ce     = 1'b0;
    ce          = 1'b1;
    we          = 1'b1;
    addr        = 8'd9;
    wdata       = '1;
    @(negedge clk);
    ce = 1'b0;
    access(1'b0, 1'b0, 9, '0);
    check_read(9, pattern(1009), "word after a write through the unselected port");

    if (errors != 0) begin
      $fatal(1, "tb_leaf FAILED with %0d errors", errors);
    end
    $display("tb_leaf PASSED");
    $finish;
  end

endmodule
