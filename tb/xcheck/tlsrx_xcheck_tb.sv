// Four-state reset check of tlsrx_top: no control output is unknown after the resets or while one record per lane runs
`timescale 1ns/1ps

module tlsrx_xcheck_tb;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime RING_HALF = 2.5;
  localparam realtime TCK_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam realtime TRST_LOW = 10.0;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int REPORTS_PER_SIGNAL = 3;

  localparam logic [31:0] IDCODE = 32'h0C5A_1001;
  localparam logic [31:0] RING_ID = 32'h7C5A_0001;
  localparam logic [5:0] RING_NODE = 6'd5;
  localparam logic [15:0] CONN_BASE = 16'h1230;
  localparam int RECORD_BLOCKS = 3;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic test_mode = 1'b0;

  // Receive stream
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic [127:0] rx_data = '0;

  // Egress stream
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire          tx_first;
  wire          tx_last;
  wire  [127:0] tx_data;

  // Context manager
  wire          cm_req_valid;
  logic         cm_req_ready = 1'b0;
  wire  [1:0]   cm_req_kind;
  wire  [15:0]  cm_req_conn;
  wire          cm_req_wb_valid;
  wire  [15:0]  cm_req_wb_conn;
  wire  [63:0]  cm_req_wb_seq;
  logic         cm_rsp_valid = 1'b0;
  wire          cm_rsp_ready;
  logic         cm_rsp_sync = 1'b0;
  logic [127:0] cm_rsp_data = '0;

  // Register ring
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  // TAP and scan
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  wire          jtag_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  tlsrx_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_data         (rx_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_data         (tx_data),
    .cm_req_valid    (cm_req_valid),
    .cm_req_ready    (cm_req_ready),
    .cm_req_kind     (cm_req_kind),
    .cm_req_conn     (cm_req_conn),
    .cm_req_wb_valid (cm_req_wb_valid),
    .cm_req_wb_conn  (cm_req_wb_conn),
    .cm_req_wb_seq   (cm_req_wb_seq),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_ready    (cm_rsp_ready),
    .cm_rsp_sync     (cm_rsp_sync),
    .cm_rsp_data     (cm_rsp_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Failure bookkeeping
  int failures = 0;
  int unknown_samples = 0;
  int reports [string];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $error("XCHECK FAIL %s", message);
  endtask

  // One unknown sample is reported for the first few cycles of each signal and counted after that
  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reports.exists(name)) begin
        reports[name] = 0;
      end
      reports[name]++;
      if (reports[name] <= REPORTS_PER_SIGNAL) begin
        fail($sformatf("%s unknown (%h) at cycle %0d", name, value, cycle));
      end
    end
  endtask

  // Deliberately wrong runs leave one reset unapplied
  string omit_reset = "";
  initial begin
    if ($value$plusargs("omit_reset=%s", omit_reset)) begin
      $display("XCHECK wrong run: %s reset not applied", omit_reset);
    end
  end

  // Checked windows of each domain
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit tap_checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int tap_samples = 0;

  // Top ports and lane ports in the core domain
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      expect_known("rx_ready", rx_ready);
      expect_known("tx_valid", tx_valid);
      expect_known("tx_first", tx_first);
      expect_known("tx_last", tx_last);
      expect_known("cm_req_valid", cm_req_valid);
      expect_known("cm_rsp_ready", cm_rsp_ready);
      if (tx_valid === 1'b1) begin
        expect_known("tx_data", tx_data);
      end
      if (cm_req_valid === 1'b1) begin
        expect_known("cm_req_kind", cm_req_kind);
        expect_known("cm_req_wb_valid", cm_req_wb_valid);
        if (cm_req_kind === 2'd0) begin
          expect_known("cm_req_conn", cm_req_conn);
        end
        if (cm_req_wb_valid === 1'b1) begin
          expect_known("cm_req_wb_conn", cm_req_wb_conn);
          expect_known("cm_req_wb_seq", cm_req_wb_seq);
        end
      end
      check_lane_ports();
`ifndef XCHECK_NETLIST
      check_core_inside();
`endif
    end
  end

  task automatic check_lane(input int lane, input logic rec_valid, input logic rec_ready,
                            input logic [63:0] rec_data, input logic ctx_valid, input logic ctx_ready,
                            input logic [63:0] ctx_data, input logic out_valid, input logic out_ready,
                            input logic out_last, input logic [63:0] out_data, input logic bist_start,
                            input logic bist_done);
    string prefix;
    prefix = $sformatf("u_lane%0d.", lane);
    expect_known({prefix, "rec_valid"}, rec_valid);
    expect_known({prefix, "rec_ready"}, rec_ready);
    expect_known({prefix, "ctx_valid"}, ctx_valid);
    expect_known({prefix, "ctx_ready"}, ctx_ready);
    expect_known({prefix, "out_valid"}, out_valid);
    expect_known({prefix, "out_ready"}, out_ready);
    expect_known({prefix, "bist_start"}, bist_start);
    expect_known({prefix, "bist_done"}, bist_done);
    if (rec_valid === 1'b1) begin
      expect_known({prefix, "rec_data"}, rec_data);
    end
    if (ctx_valid === 1'b1) begin
      expect_known({prefix, "ctx_data"}, ctx_data);
    end
    if (out_valid === 1'b1) begin
      expect_known({prefix, "out_last"}, out_last);
      expect_known({prefix, "out_data"}, out_data);
    end
  endtask

  task automatic check_lane_ports();
    check_lane(0, dut.u_lane0.rec_valid, dut.u_lane0.rec_ready, dut.u_lane0.rec_data,
               dut.u_lane0.ctx_valid, dut.u_lane0.ctx_ready, dut.u_lane0.ctx_data, dut.u_lane0.out_valid,
               dut.u_lane0.out_ready, dut.u_lane0.out_last, dut.u_lane0.out_data, dut.u_lane0.bist_start,
               dut.u_lane0.bist_done);
    check_lane(1, dut.u_lane1.rec_valid, dut.u_lane1.rec_ready, dut.u_lane1.rec_data,
               dut.u_lane1.ctx_valid, dut.u_lane1.ctx_ready, dut.u_lane1.ctx_data, dut.u_lane1.out_valid,
               dut.u_lane1.out_ready, dut.u_lane1.out_last, dut.u_lane1.out_data, dut.u_lane1.bist_start,
               dut.u_lane1.bist_done);
    check_lane(2, dut.u_lane2.rec_valid, dut.u_lane2.rec_ready, dut.u_lane2.rec_data,
               dut.u_lane2.ctx_valid, dut.u_lane2.ctx_ready, dut.u_lane2.ctx_data, dut.u_lane2.out_valid,
               dut.u_lane2.out_ready, dut.u_lane2.out_last, dut.u_lane2.out_data, dut.u_lane2.bist_start,
               dut.u_lane2.bist_done);
    check_lane(3, dut.u_lane3.rec_valid, dut.u_lane3.rec_ready, dut.u_lane3.rec_data,
               dut.u_lane3.ctx_valid, dut.u_lane3.ctx_ready, dut.u_lane3.ctx_data, dut.u_lane3.out_valid,
               dut.u_lane3.out_ready, dut.u_lane3.out_last, dut.u_lane3.out_data, dut.u_lane3.bist_start,
               dut.u_lane3.bist_done);
  endtask

`ifndef XCHECK_NETLIST
  // MBIST, ring and cache controls inside the top, which a flattened netlist no longer names
  task automatic check_core_inside();
    expect_known("u_bist_ctrl.bist_running", dut.u_bist_ctrl.bist_running);
    expect_known("u_bist_ctrl.lane_bist_start", dut.u_bist_ctrl.lane_bist_start);
    expect_known("u_bist_ctrl.cache_bist_active", dut.u_bist_ctrl.cache_bist_active);
    expect_known("u_bist_ctrl.start_ack", dut.u_bist_ctrl.start_ack);
    expect_known("u_bist_ctrl.status_ack", dut.u_bist_ctrl.status_ack);
    expect_known("u_ring_node.dispatch_enable", dut.u_ring_node.dispatch_enable);
    expect_known("u_ring_node.inv_valid", dut.u_ring_node.inv_valid);
    expect_known("u_dispatch.idle", dut.u_dispatch.idle);
    expect_known("cache_empty", dut.cache_empty);
    if (dut.cache_bist_active === 1'b1) begin
      expect_known("u_bist_ctrl.cache_bist_ce", dut.u_bist_ctrl.cache_bist_ce);
    end
  endtask

  // TAP state and its requests to the core
  task automatic check_tap_inside();
    expect_known("u_tap.state", dut.u_tap.state);
    expect_known("u_tap.instruction", dut.u_tap.instruction);
    expect_known("u_tap.start_req", dut.u_tap.start_req);
    expect_known("u_tap.status_req", dut.u_tap.status_req);
  endtask
`endif

  // Ring domain
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data);
      end
    end
  end

  // TCK domain, sampled where the host samples TDO
  always @(posedge jtag_tck) begin
    if (tap_checking) begin
      tap_samples++;
      expect_known("jtag_tdo", jtag_tdo);
`ifndef XCHECK_NETLIST
      check_tap_inside();
`endif
    end
  end

  // Context manager model
  logic [128:0] responses [$];
  bit manager_resynced = 1'b0;
  int manager_fetches = 0;

  function automatic logic [1023:0] context_row(input logic [15:0] conn);
    logic [1023:0] row;
    for (int i = 0; i < 32; i++) begin
      row[32 * i +: 32] = $urandom();
    end
    row[1023:768] = '0;
    row[831:768] = 64'd1000 + conn;
    row[832] = conn[0];
    row[833] = conn[1];
    row[847:840] = conn[15:8];
    return row;
  endfunction

  always @(posedge clk) begin : manager
    logic [1023:0] row;
    if (cm_req_valid === 1'b1 && cm_req_ready === 1'b1) begin
      case (cm_req_kind)
        2'd2: begin
          responses.push_back({1'b1, 128'd0});
          manager_resynced = 1'b1;
        end
        2'd0: begin
          if (!manager_resynced) begin
            fail("fetch before the resync that follows a core reset");
          end
          row = context_row(cm_req_conn);
          for (int k = 0; k < 8; k++) begin
            responses.push_back({1'b0, row[128 * k +: 128]});
          end
          manager_fetches++;
        end
        2'd1: begin
        end
        default: begin
          fail($sformatf("context request of kind %b", cm_req_kind));
        end
      endcase
    end

    // Refill beat taken at this edge
    if (cm_rsp_valid && cm_rsp_ready === 1'b1) begin
      void'(responses.pop_front());
    end
    if (responses.size() > 0) begin
      cm_rsp_valid <= 1'b1;
      cm_rsp_sync <= responses[0][128];
      cm_rsp_data <= responses[0][127:0];
    end else begin
      cm_rsp_valid <= 1'b0;
      cm_rsp_sync <= 1'b0;
      cm_rsp_data <= '0;
    end
  end

  // Receive stream
  task automatic send_beat(input bit first, input bit last, input logic [127:0] data);
    rx_valid <= 1'b1;
    rx_first <= first;
    rx_last <= last;
    rx_data <= data;
    do begin
      @(posedge clk);
    end while (rx_ready !== 1'b1);
    rx_valid <= 1'b0;
    rx_first <= 1'b0;
    rx_last <= 1'b0;
  endtask

  // One record of RECORD_BLOCKS blocks (explicit IV and two ciphertext blocks) in one segment
  task automatic send_record(input logic [15:0] conn);
    logic [127:0] descriptor;
    logic [127:0] block [RECORD_BLOCKS];
    for (int b = 0; b < RECORD_BLOCKS; b++) begin
      block[b] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    descriptor = '0;
    descriptor[15:0] = conn;
    descriptor[16] = 1'b1;
    descriptor[17] = 1'b1;
    descriptor[30:24] = 7'(RECORD_BLOCKS);
    descriptor[39:32] = 8'h17;
    descriptor[55:40] = 16'h0303;
    descriptor[63:56] = 8'(16 * RECORD_BLOCKS / 256);
    descriptor[71:64] = 8'(16 * RECORD_BLOCKS % 256);
    send_beat(1'b1, 1'b0, descriptor);
    send_beat(1'b0, 1'b0, block[RECORD_BLOCKS - 2]);
    send_beat(1'b0, 1'b0, block[RECORD_BLOCKS - 1]);
    for (int b = 0; b < RECORD_BLOCKS; b++) begin
      send_beat(1'b0, b == RECORD_BLOCKS - 1, block[b]);
    end
  endtask

  // Egress: the status segment of each record
  int statuses = 0;
  bit [3:0] lanes_done = '0;

  always @(posedge clk) begin
    if (tx_valid === 1'b1 && tx_ready && tx_first === 1'b1 && tx_data[19:16] === 4'd1) begin
      $display("XCHECK status of connection %h, verdict %0d, latency %0d cycles at cycle %0d", tx_data[15:0],
               tx_data[23:20], tx_data[63:48], cycle);
      if (tx_data[15:2] !== CONN_BASE[15:2]) begin
        fail($sformatf("status of an unknown connection %h", tx_data[15:0]));
      end else begin
        lanes_done[tx_data[1:0]] = 1'b1;
      end
      statuses++;
    end
  end

  // JTAG host: TMS and TDI change while TCK is low, TDO is read before the rising edge
  task automatic tck_cycle(input bit tms, input bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle through one scan back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] value,
                          output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  bit tap_done = 1'b0;

  task automatic tap_session();
    logic tdo;
    logic [31:0] captured;

    // Test-Logic-Reset to Run-Test/Idle, then IDCODE as left by the reset
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tap_scan(1'b0, 32, '0, captured);
    if (captured !== IDCODE) begin
      fail($sformatf("IDCODE read %h after TRST, expected %h", captured, IDCODE));
    end

    // MBIST status after the core reset, once the copy has been refreshed
    tap_scan(1'b1, 4, 32'h9, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
    repeat (16) begin
      tck_cycle(1'b0, 1'b0, tdo);
    end
    tap_scan(1'b0, 24, '0, captured);
    $display("XCHECK MBIST status %h", captured[23:0]);
    if ($isunknown(captured[23:0])) begin
      fail($sformatf("MBIST status %h has unknown bits", captured[23:0]));
    end else if (captured[23:20] !== 4'b0000) begin
      fail($sformatf("MBIST status %h after the resets, expected not running, not refused, not done",
                     captured[23:0]));
    end
    tap_done = 1'b1;
  endtask

  // Ring host: one frame, then its response on the next ring cycle
  bit ring_done = 1'b0;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, RING_NODE, address, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data[47] !== 1'b1 || ring_out_data[39:32] !== address) begin
      fail($sformatf("no response to the ring read of %h (valid %b, frame %h)", address, ring_out_valid,
                     ring_out_data));
    end
    data = ring_out_data[31:0];
  endtask

  // The node leaves reset two ring cycles after ring_rst_n rises
  task automatic ring_session();
    logic [31:0] data;
    repeat (4) begin
      @(negedge ring_clk);
    end
    ring_read(8'h00, data);
    if (data !== RING_ID) begin
      fail($sformatf("ring ID read %h, expected %h", data, RING_ID));
    end
    ring_read(8'h0C, data);
    $display("XCHECK ring STATUS %h", data);
    if ($isunknown(data)) begin
      fail($sformatf("ring STATUS %h has unknown bits", data));
    end
    ring_done = 1'b1;
  endtask

  // Count the unknown controls, which must be many before the resets
  function automatic int unknown_controls();
    int count;
    count = 0;
    count += $isunknown(rx_ready);
    count += $isunknown(tx_valid);
    count += $isunknown(cm_req_valid);
    count += $isunknown(cm_rsp_ready);
    count += $isunknown(ring_out_valid);
    count += $isunknown(jtag_tdo);
    return count;
  endfunction

  initial begin
    int start_unknown;

    // Every register and SRAM word starts unknown, TCK is stopped
    repeat (8) begin
      @(negedge clk);
    end
    start_unknown = unknown_controls();
    $display("XCHECK %0d of 6 top control outputs unknown before any reset", start_unknown);
    if (start_unknown == 0) begin
      fail("every control output was known before any reset, so the run did not start from unknown");
    end

    // TRST pulse with TCK held low
    if (omit_reset != "trst") begin
      jtag_trst_n = 1'b0;
      #(TRST_LOW);
      jtag_trst_n = 1'b1;
    end
    #(1.0);
    expect_known("jtag_tdo after TRST", jtag_tdo);
`ifndef XCHECK_NETLIST
    check_tap_inside();
    if (dut.u_tap.state !== 4'd0 || dut.u_tap.instruction !== 4'h1) begin
      fail($sformatf("TAP state %h, instruction %h after TRST, expected Test-Logic-Reset and IDCODE",
                     dut.u_tap.state, dut.u_tap.instruction));
    end
`endif
    tap_checking = 1'b1;

    // Core and ring resets together, each at its minimum length
    fork
      begin
        @(negedge clk);
        if (omit_reset != "core") begin
          rst_n = 1'b0;
        end
        repeat (CORE_RESET_CYCLES) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        @(negedge ring_clk);
        if (omit_reset != "ring") begin
          ring_rst_n = 1'b0;
        end
        repeat (RING_RESET_CYCLES) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
    $display("XCHECK resets released at cycle %0d", cycle);

    // Traffic, TAP and ring accesses side by side
    @(negedge clk);
    cm_req_ready = 1'b1;
    tx_ready = 1'b1;
    repeat (4) begin
      @(posedge clk);
    end
    fork
      begin
        for (int lane = 0; lane < 4; lane++) begin
          send_record(CONN_BASE + 16'(lane));
        end
      end
      tap_session();
      ring_session();
    join_none

    // Run until every lane has given its status and both hosts are done
    while (!(lanes_done == 4'hF && tap_done && ring_done) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (64) begin
      @(posedge clk);
    end
    if (lanes_done != 4'hF) begin
      fail($sformatf("only lanes %b gave a status within %0d cycles", lanes_done, TIMEOUT_CYCLES));
    end
    if (!tap_done || !ring_done) begin
      fail("the TAP or ring accesses did not finish");
    end
    if (manager_fetches != 4) begin
      fail($sformatf("%0d context fetches, expected one per connection", manager_fetches));
    end

    $display("XCHECK samples: core %0d, ring %0d, TCK %0d; unknown samples %0d", core_samples, ring_samples,
             tap_samples, unknown_samples);
    foreach (reports[name]) begin
      $display("XCHECK unknown %s in %0d samples", name, reports[name]);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
