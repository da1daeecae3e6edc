// MBIST start by a host that stops TCK low in Update-DR, on the block top. The update of MBIST_CTRL takes effect on
// the falling edge of TCK in Update-DR (IEEE 1149.1), so the run starts and ends while TCK stands still. After
// reset the core is idle and no cache entry is valid, so the start must be taken. TCK is then held low for 6,000
// clk cycles, more than the whole run, and the status read once TCK runs again must show done and pass (0x300000).
// A start taken only when TCK rises again is still running at that read (0x800000).
//
// The run ends with "UNIT PASS ..." or with "TAP UNIT FAIL" and a fatal stop.

`timescale 1ns/1ps

module tlsrx_tap_update_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam int STOP_CYCLES = 6000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [23:0] STATUS_DONE_PASS = 24'h30_0000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         jtag_trst_n = 1'b1;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         rx_ready;
  logic         tx_valid;
  logic         tx_first;
  logic         tx_last;
  logic [127:0] tx_data;
  logic         cm_req_valid;
  logic [1:0]   cm_req_kind;
  logic [15:0]  cm_req_conn;
  logic         cm_req_wb_valid;
  logic [15:0]  cm_req_wb_conn;
  logic [63:0]  cm_req_wb_seq;
  logic         cm_rsp_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;
  longint       cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // No traffic: the receive stream and the refill channel stay empty, and the manager takes every request
  tlsrx_top u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rx_valid        (1'b0),
    .rx_ready        (rx_ready),
    .rx_first        (1'b0),
    .rx_last         (1'b0),
    .rx_data         (128'd0),
    .tx_valid        (tx_valid),
    .tx_ready        (1'b1),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_data         (tx_data),
    .cm_req_valid    (cm_req_valid),
    .cm_req_ready    (1'b1),
    .cm_req_kind     (cm_req_kind),
    .cm_req_conn     (cm_req_conn),
    .cm_req_wb_valid (cm_req_wb_valid),
    .cm_req_wb_conn  (cm_req_wb_conn),
    .cm_req_wb_seq   (cm_req_wb_seq),
    .cm_rsp_valid    (1'b0),
    .cm_rsp_ready    (cm_rsp_ready),
    .cm_rsp_sync     (1'b0),
    .cm_rsp_data     (128'd0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (1'b0),
    .ring_in_data    (48'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // TAP host
  // TMS and TDI change in the low half of TCK. TDO, which the TAP changes on the falling edge, is sampled just
  // before the next rising edge.
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF / 2.0);
    tdo = jtag_tdo;
    #(TCK_HALF / 2.0);
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] value);
    bit tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, value[i], tdo);
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Capture-DR and Shift-DR to Update-DR. TCK is left low after the falling edge in
  // Update-DR, where the update takes effect.
  task automatic scan_data_to_update(input int length, input logic [31:0] value, output logic [31:0] captured);
    bit tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
  endtask

  int errors = 0;

  task automatic fail(input string message);
    $display("TAP UNIT FAIL: %s", message);
    errors++;
  endtask

  initial begin
    logic [31:0] captured;
    longint stop_start;
    bit tdo;

    // Resets, then the TAP to Run-Test/Idle. TRST falls after time zero, so that its clear is an edge.
    #(0.1);
    jtag_trst_n = 1'b0;
    #(20.0 * CLK_PERIOD + 0.2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(TCK_HALF);
    jtag_trst_n = 1'b1;
    repeat (200) @(posedge clk);
    repeat (5) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // MBIST_CTRL gets a 1, and TCK stops low in Update-DR
    load_instruction(IR_MBIST_CTRL);
    scan_data_to_update(1, 32'h1, captured);
    stop_start = cycle;
    while (cycle < stop_start + STOP_CYCLES) begin
      @(posedge clk);
    end

    // TCK runs again: Run-Test/Idle, MBIST_STATUS, 12 cycles for the status copy, then the read
    tck_cycle(1'b0, 1'b0, tdo);
    load_instruction(IR_MBIST_STATUS);
    repeat (12) tck_cycle(1'b0, 1'b0, tdo);
    scan_data_to_update(24, 32'h0, captured);
    tck_cycle(1'b0, 1'b0, tdo);
    $display("tlsrx_tap_update_tb: MBIST_STATUS %h after TCK stood low for %0d clk cycles in Update-DR",
             captured[23:0], STOP_CYCLES);
    if (captured[23:0] !== STATUS_DONE_PASS) begin
      fail($sformatf("MBIST_STATUS %h, expected %h (done and pass): the start did not take effect on the falling %s",
                     captured[23:0], STATUS_DONE_PASS, "edge in Update-DR"));
    end

    if (errors != 0) begin
      $fatal(1, "TAP UNIT FAIL with %0d errors", errors);
    end
    $display("UNIT PASS MBIST start on the falling edge in Update-DR, run ended with TCK stopped");
    $finish;
  end

endmodule
