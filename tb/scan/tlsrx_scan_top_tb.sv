// Scan shift check of the block top's netlist with the lanes' own netlists
module tlsrx_scan_top_tb;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tlsrx_scan_shift #(
    .CHAINS (16),
    .SRAMS  (20)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: clk and ring_clk from one source, the TAP held in reset, every other input low
  tlsrx_top u_top (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .ring_in_valid   (1'b0),
    .ring_in_data    (48'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .jtag_tck        (1'b0),
    .jtag_trst_n     (1'b0),
    .jtag_tms        (1'b0),
    .jtag_tdi        (1'b0),
    .jtag_tdo        (),
    .rx_valid        (1'b0),
    .rx_ready        (),
    .rx_first        (1'b0),
    .rx_last         (1'b0),
    .rx_data         (128'd0),
    .tx_valid        (),
    .tx_ready        (1'b0),
    .tx_first        (),
    .tx_last         (),
    .tx_data         (),
    .cm_req_valid    (),
    .cm_req_ready    (1'b0),
    .cm_req_kind     (),
    .cm_req_conn     (),
    .cm_req_wb_valid (),
    .cm_req_wb_conn  (),
    .cm_req_wb_seq   (),
    .cm_rsp_valid    (1'b0),
    .cm_rsp_ready    (),
    .cm_rsp_sync     (1'b0),
    .cm_rsp_data     (128'd0)
  );

  // SRAM enables while shifting
  bind fakeram_256x64 tlsrx_scan_sram_monitor u_sram_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

  bind fakeram7_256x256 tlsrx_scan_sram_monitor u_sram_monitor (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule
