// Scan shift check of the lane partition's netlist
module tlsrx_scan_lane_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  tlsrx_scan_shift #(
    .CHAINS (4),
    .SRAMS  (4)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, every other input low
  tlsrx_lane u_lane (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rec_valid  (1'b0),
    .rec_ready  (),
    .rec_data   (64'd0),
    .ctx_valid  (1'b0),
    .ctx_ready  (),
    .ctx_data   (64'd0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_last   (),
    .out_data   (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  // SRAM enables while shifting
  bind fakeram_256x64 tlsrx_scan_sram_monitor u_sram_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule
