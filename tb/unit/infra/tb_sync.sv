// Level synchronizer and reset synchronizer
module tb_sync;

  logic       clk;
  logic       rst_n;
  logic [3:0] d;
  logic [3:0] q_zero;
  logic [3:0] q_ones;
  logic       raw_rst_n;
  logic       sync_rst_n;
  int         errors;

  initial clk = 1'b0;
  always #1 clk = !clk;

  tlsrx_sync2 #(.WIDTH(4)) u_sync_zero (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_zero)
  );

  tlsrx_sync2 #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_sync_ones (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_ones)
  );

  tlsrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .rst_n_out (sync_rst_n)
  );

  task automatic expect_value(input logic [3:0] got, input logic [3:0] want, input string what);
    if (got !== want) begin
      $display("ERROR: %s is %b, expected %b at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  initial begin
    errors    = 0;
    rst_n     = 1'b0;
    raw_rst_n = 1'b1;
    d         = 4'b0110;

    // Reset values, two edges deep
    repeat (2) @(negedge clk);
    expect_value(q_zero, 4'b0000, "reset value");
    expect_value(q_ones, 4'b1010, "reset value");

    // Two edges from d to q
    rst_n = 1'b1;
    @(negedge clk);
    expect_value(q_zero, 4'b0000, "q after one edge");
    @(negedge clk);
    expect_value(q_zero, 4'b0110, "q after two edges");
    expect_value(q_ones, 4'b0110, "q after two edges");
    d = 4'b1001;
    @(negedge clk);
    expect_value(q_zero, 4'b0110, "q one edge after a change");
    @(negedge clk);
    expect_value(q_zero, 4'b1001, "q two edges after a change");

    // Reset takes both stages at the next edge
    rst_n = 1'b0;
    @(negedge clk);
    expect_value(q_zero, 4'b0000, "q at the first edge of reset");
    expect_value(q_ones, 4'b1010, "q at the first edge of reset");
    rst_n = 1'b1;
    @(negedge clk);
    expect_value(q_zero, 4'b0000, "q one edge after reset");
    @(negedge clk);
    expect_value(q_zero, 4'b1001, "q two edges after reset");

    // Reset synchronizer, assertion and release both two edges late
    repeat (2) @(negedge clk);
    expect_value({3'b000, sync_rst_n}, 4'b0001, "synchronized reset before assertion");
    #0.3 raw_rst_n = 1'b0;
    @(negedge clk);
    expect_value({3'b000, sync_rst_n}, 4'b0001, "synchronized reset one edge after assertion");
    @(negedge clk);
    expect_value({3'b000, sync_rst_n}, 4'b0000, "synchronized reset two edges after assertion");
    #0.3 raw_rst_n = 1'b1;
    @(negedge clk);
    expect_value({3'b000, sync_rst_n}, 4'b0000, "synchronized reset one edge after release");
    @(negedge clk);
    expect_value({3'b000, sync_rst_n}, 4'b0001, "synchronized reset two edges after release");

    if (errors != 0) begin
      $fatal(1, "tb_sync FAILED with %0d errors", errors);
    end
    $display("tb_sync PASSED");
    $finish;
  end

endmodule
