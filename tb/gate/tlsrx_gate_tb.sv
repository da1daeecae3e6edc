// MBIST and TAP runs of the block top's layout netlists, started and read only through the TAP
`timescale 1ns/1ps

module tlsrx_gate_tb;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime RING_HALF = 2.5;
  localparam realtime TCK_HALF = 10.0;
  localparam realtime TRST_LOW = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // The TAP's status copy lags the core by up to 12 TCK cycles, and start requests are spaced by 8
  localparam int STATUS_LAG = 12;
  localparam int REQUEST_SPACING = 8;

  // March C- on every macro at once: 10 x 256 operations, half of them writes, in under 5,000 cycles
  localparam int MACROS = 20;
  localparam int MARCH_OPERATIONS = 2560;
  localparam int MARCH_WRITES = 1280;
  localparam int MBIST_LIMIT = 5000;
  localparam int POLL_LIMIT = 40;
  localparam int START_SPREAD = 8;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int STATUS_DONE = 20;
  localparam int STATUS_PASS = 21;
  localparam int STATUS_REFUSED = 22;
  localparam int STATUS_RUNNING = 23;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  // Receive and egress streams, idle
  wire          rx_ready;
  wire          tx_valid;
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

  // Ring, TAP and scan
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  wire          jtag_tdo;
  wire  [15:0]  scan_out;

  tlsrx_top dut (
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
    .cm_req_ready    (cm_req_ready),
    .cm_req_kind     (cm_req_kind),
    .cm_req_conn     (cm_req_conn),
    .cm_req_wb_valid (cm_req_wb_valid),
    .cm_req_wb_conn  (cm_req_wb_conn),
    .cm_req_wb_seq   (cm_req_wb_seq),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_ready    (cm_rsp_ready),
    .cm_rsp_sync     (cm_rsp_sync),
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

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("GATE FAIL %s", message);
  endtask

  // Context manager: the resync after the core reset gets its one beat, and nothing else may be asked
  always @(posedge clk) begin
    if (cm_rsp_valid && cm_rsp_ready === 1'b1) begin
      cm_rsp_valid <= 1'b0;
      cm_rsp_sync <= 1'b0;
    end
    if (cm_req_valid === 1'b1 && cm_req_ready) begin
      if (cm_req_kind === 2'd2) begin
        cm_rsp_valid <= 1'b1;
        cm_rsp_sync <= 1'b1;
      end else begin
        fail($sformatf("context request of kind %b without traffic", cm_req_kind));
      end
    end
  end

  // Macros in the order of the fail map. The flattened netlists keep each wrapper path as one escaped name.
  function automatic string macro_name(input int index);
    string lane_memories [4];
    lane_memories = '{"u_stage_lo", "u_stage_hi", "u_plain_lo", "u_plain_hi"};
    if (index < 16) begin
      return $sformatf("u_lane%0d.%s.u_ram", index / 4, lane_memories[index % 4]);
    end
    return $sformatf("u_ctx_cache.u_ctx%0d.u_ram", index - 16);
  endfunction

  wire [MACROS-1:0] macro_ce = {
    dut.\u_ctx_cache.u_ctx3.u_ram .ce_in, dut.\u_ctx_cache.u_ctx2.u_ram .ce_in,
    dut.\u_ctx_cache.u_ctx1.u_ram .ce_in, dut.\u_ctx_cache.u_ctx0.u_ram .ce_in,
    dut.u_lane3.\u_plain_hi.u_ram .ce_in, dut.u_lane3.\u_plain_lo.u_ram .ce_in,
    dut.u_lane3.\u_stage_hi.u_ram .ce_in, dut.u_lane3.\u_stage_lo.u_ram .ce_in,
    dut.u_lane2.\u_plain_hi.u_ram .ce_in, dut.u_lane2.\u_plain_lo.u_ram .ce_in,
    dut.u_lane2.\u_stage_hi.u_ram .ce_in, dut.u_lane2.\u_stage_lo.u_ram .ce_in,
    dut.u_lane1.\u_plain_hi.u_ram .ce_in, dut.u_lane1.\u_plain_lo.u_ram .ce_in,
    dut.u_lane1.\u_stage_hi.u_ram .ce_in, dut.u_lane1.\u_stage_lo.u_ram .ce_in,
    dut.u_lane0.\u_plain_hi.u_ram .ce_in, dut.u_lane0.\u_plain_lo.u_ram .ce_in,
    dut.u_lane0.\u_stage_hi.u_ram .ce_in, dut.u_lane0.\u_stage_lo.u_ram .ce_in
  };

  wire [MACROS-1:0] macro_we = {
    dut.\u_ctx_cache.u_ctx3.u_ram .we_in, dut.\u_ctx_cache.u_ctx2.u_ram .we_in,
    dut.\u_ctx_cache.u_ctx1.u_ram .we_in, dut.\u_ctx_cache.u_ctx0.u_ram .we_in,
    dut.u_lane3.\u_plain_hi.u_ram .we_in, dut.u_lane3.\u_plain_lo.u_ram .we_in,
    dut.u_lane3.\u_stage_hi.u_ram .we_in, dut.u_lane3.\u_stage_lo.u_ram .we_in,
    dut.u_lane2.\u_plain_hi.u_ram .we_in, dut.u_lane2.\u_plain_lo.u_ram .we_in,
    dut.u_lane2.\u_stage_hi.u_ram .we_in, dut.u_lane2.\u_stage_lo.u_ram .we_in,
    dut.u_lane1.\u_plain_hi.u_ram .we_in, dut.u_lane1.\u_plain_lo.u_ram .we_in,
    dut.u_lane1.\u_stage_hi.u_ram .we_in, dut.u_lane1.\u_stage_lo.u_ram .we_in,
    dut.u_lane0.\u_plain_hi.u_ram .we_in, dut.u_lane0.\u_plain_lo.u_ram .we_in,
    dut.u_lane0.\u_stage_hi.u_ram .we_in, dut.u_lane0.\u_stage_lo.u_ram .we_in
  };

  // Operations at each macro while a run is watched, sampled mid-cycle
  bit watching = 1'b0;
  int operations [MACROS];
  int writes [MACROS];
  int unknown_controls [MACROS];
  longint first_operation [MACROS];
  longint last_operation [MACROS];

  task automatic clear_operations();
    for (int i = 0; i < MACROS; i++) begin
      operations[i] = 0;
      writes[i] = 0;
      unknown_controls[i] = 0;
      first_operation[i] = -1;
      last_operation[i] = -1;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < MACROS; i++) begin
        if ($isunknown(macro_ce[i]) || (macro_ce[i] === 1'b1 && $isunknown(macro_we[i]))) begin
          unknown_controls[i]++;
        end else if (macro_ce[i] === 1'b1) begin
          operations[i]++;
          writes[i] += int'(macro_we[i]);
          if (first_operation[i] < 0) begin
            first_operation[i] = cycle;
          end
          last_operation[i] = cycle;
        end
      end
    end
  end

  // JTAG host. TMS and TDI change while TCK is low, and TDO is read just before the rising edge, where it has been
  // stable since the falling edge. Outside Shift-IR and Shift-DR it must read 0.
  longint edge_cycle = 0;
  longint capture_cycle = 0;
  longint update_cycle = 0;

  task automatic tck_cycle(input bit tms, input bit tdi, input bit shifting, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    if ($isunknown(tdo)) begin
      fail($sformatf("jtag_tdo unknown at cycle %0d", cycle));
    end else if (!shifting && tdo !== 1'b0) begin
      fail($sformatf("jtag_tdo high outside a shift state at cycle %0d", cycle));
    end
    edge_cycle = cycle;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  task automatic idle(input int count);
    logic tdo;
    repeat (count) begin
      tck_cycle(1'b0, 1'b0, 1'b0, tdo);
    end
  endtask

  // From Run-Test/Idle or Update-xR through one scan into Update-xR. Bit 0 goes in and comes out first. The update
  // cycle is taken at the edge that enters Update-xR, the earliest the update can act.
  task automatic scan(input bit instruction, input int length, input logic [63:0] value,
                      output logic [63:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, 1'b0, tdo);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, 1'b0, tdo);
    capture_cycle = edge_cycle;
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], 1'b1, tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, 1'b0, tdo);
    update_cycle = edge_cycle;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [63:0] captured;
    scan(1'b0, 24, 64'd0, captured);
    status = captured[23:0];
    if ($isunknown(status)) begin
      fail($sformatf("MBIST_STATUS %h has unknown bits", status));
    end
  endtask

  function automatic string status_text(input logic [23:0] status);
    return $sformatf("%h (running %b, refused %b, pass %b, done %b, fail map %05h)", status, status[STATUS_RUNNING],
                     status[STATUS_REFUSED], status[STATUS_PASS], status[STATUS_DONE], status[19:0]);
  endfunction

  task automatic request_start();
    logic [63:0] captured;
    load_instruction(IR_MBIST_CTRL);
    scan(1'b0, 1, 64'd1, captured);
  endtask

  // Resets. TRST is held low while the core and ring resets go by and for three TCK cycles after them, because the
  // TAP's synchronizers of the two acknowledges have no reset. With TCK stopped during TRST (+trst=tck_stopped) the
  // first TCK edges read them unknown and the status handshake carries that unknown from then on at gate level.
  task automatic core_and_ring_resets();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    cm_req_ready = 1'b1;
    repeat (3) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic apply_resets();
    logic tdo;
    string trst;
    bit trst_tck_stopped;
    trst_tck_stopped = 1'b0;
    if ($value$plusargs("trst=%s", trst) && trst == "tck_stopped") begin
      trst_tck_stopped = 1'b1;
      $display("GATE TRST with TCK stopped, before the core and ring resets");
    end
    #(TCK_HALF);
    jtag_trst_n = 1'b0;
    if (trst_tck_stopped) begin
      #(TRST_LOW);
      jtag_trst_n = 1'b1;
      core_and_ring_resets();
    end else begin
      core_and_ring_resets();
      repeat (3) begin
        tck_cycle(1'b1, 1'b0, 1'b0, tdo);
      end
      #(TCK_HALF);
      jtag_trst_n = 1'b1;
    end
    #(1.0);
    if (jtag_tdo !== 1'b0) begin
      fail($sformatf("jtag_tdo %b after TRST, expected 0 in Test-Logic-Reset", jtag_tdo));
    end
    idle(1);
  endtask

  // Fail map bit of the injected fault, from +sram_fault or from +fault_expect when that names another macro
  int expected_fail_bit = -1;

  task automatic find_expected_fault();
    string path;
    if (!$value$plusargs("fault_expect=%s", path) && !$value$plusargs("sram_fault=%s", path)) begin
      return;
    end
    for (int i = 0; i < MACROS; i++) begin
      if (macro_name(i) == path) begin
        expected_fail_bit = i;
      end
    end
    if (expected_fail_bit < 0) begin
      fail($sformatf("fault path %s names none of the 20 macros", path));
    end else begin
      $display("GATE fault expected in %s, fail map bit %0d", path, expected_fail_bit);
    end
  endtask

  // MBIST: one start through MBIST_CTRL, MBIST_STATUS polled to done, then the result and each macro's operations
  task automatic run_mbist();
    logic [23:0] status;
    logic [19:0] expected_map;
    longint start_update;
    longint done_capture;
    longint first_start;
    longint last_start;
    longint run_end;
    int polls;

    find_expected_fault();
    expected_map = (expected_fail_bit < 0) ? 20'd0 : 20'd1 << expected_fail_bit;

    load_instruction(IR_MBIST_STATUS);
    idle(STATUS_LAG);
    read_status(status);
    $display("GATE status after reset %s", status_text(status));
    if (status[23:20] !== 4'b0000) begin
      fail($sformatf("MBIST_STATUS %s after reset, expected idle, not refused, not done", status_text(status)));
    end

    clear_operations();
    request_start();
    start_update = update_cycle;
    watching = 1'b1;
    idle(STATUS_LAG);
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    $display("GATE status %0d cycles after the start %s", capture_cycle - start_update, status_text(status));
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS %s after the start, expected running, not done, not refused",
                     status_text(status)));
    end

    polls = 0;
    while (status[STATUS_DONE] !== 1'b1 && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
    end
    done_capture = capture_cycle;
    watching = 1'b0;
    $display("GATE status at done %s after %0d polls", status_text(status), polls);
    $display("GATE FIGURE mbist_tap_cycles %0d", done_capture - start_update);

    // Result read through the TAP
    if (status[STATUS_DONE] !== 1'b1) begin
      fail($sformatf("MBIST not done %0d cycles after the start", done_capture - start_update));
    end else if (done_capture - start_update >= MBIST_LIMIT) begin
      fail($sformatf("MBIST done only %0d cycles after the start, limit %0d", done_capture - start_update,
                     MBIST_LIMIT));
    end
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS %s at done, expected not running and not refused", status_text(status)));
    end
    if (status[STATUS_PASS] !== (expected_fail_bit < 0)) begin
      fail($sformatf("MBIST_STATUS %s, expected pass %0d", status_text(status), expected_fail_bit < 0));
    end
    if (status[19:0] !== expected_map) begin
      fail($sformatf("fail map %05h, expected %05h", status[19:0], expected_map));
    end
    for (int i = 0; i < MACROS; i++) begin
      if (status[i] === 1'b1) begin
        $display("GATE MBIST names %s (fail map bit %0d)", macro_name(i), i);
      end
    end

    // Every macro took exactly one March C- run, all of them side by side
    first_start = -1;
    last_start = -1;
    run_end = -1;
    for (int i = 0; i < MACROS; i++) begin
      if (operations[i] != MARCH_OPERATIONS || writes[i] != MARCH_WRITES || unknown_controls[i] != 0) begin
        fail($sformatf("%s took %0d operations and %0d writes with %0d unknown enables, expected %0d and %0d",
                       macro_name(i), operations[i], writes[i], unknown_controls[i], MARCH_OPERATIONS,
                       MARCH_WRITES));
      end
      if (operations[i] > 0) begin
        if (first_start < 0 || first_operation[i] < first_start) begin
          first_start = first_operation[i];
        end
        if (first_operation[i] > last_start) begin
          last_start = first_operation[i];
        end
        if (last_operation[i] > run_end) begin
          run_end = last_operation[i];
        end
      end
    end
    if (first_start < 0) begin
      fail("no macro took an operation");
      return;
    end
    if (last_start - first_start > START_SPREAD) begin
      fail($sformatf("the macros started over %0d cycles, expected all within %0d", last_start - first_start,
                     START_SPREAD));
    end
    $display("GATE FIGURE mbist_start_delay %0d", first_start - start_update);
    $display("GATE FIGURE mbist_start_spread %0d", last_start - first_start);
    $display("GATE FIGURE mbist_sram_cycles %0d", run_end - first_start + 1);
  endtask

  // A data register scan that shows the register's length: the pattern comes out delayed by exactly that many bits
  task automatic check_length(input string name, input int length, input logic [63:0] pattern,
                              output logic [63:0] captured);
    logic [63:0] expected;
    scan(1'b0, length + 16, pattern, captured);
    expected = pattern << length;
    for (int i = length; i < length + 16; i++) begin
      if (captured[i] !== expected[i]) begin
        fail($sformatf("%s shifted out %h, expected the pattern %0d bits late (%h)", name,
                       captured & ((64'd1 << (length + 16)) - 1), length, expected & ((64'd1 << (length + 16)) - 1)));
        break;
      end
    end
  endtask

  // TAP: IDCODE, IR capture, every BYPASS code, reset by TMS, and the MBIST registers' lengths, captures and effects
  logic [31:0] expected_idcode = 32'h0C5A_1001;

  task automatic run_tap();
    logic [63:0] captured;
    logic [23:0] status;
    logic [3:0] code;
    logic tdo;
    int polls;

    if ($value$plusargs("idcode=%h", expected_idcode)) begin
      $display("GATE expected IDCODE set to %h", expected_idcode);
    end

    // IDCODE as left by TRST, without an instruction scan, then 32 bits long
    check_length("IDCODE after TRST", 32, 64'hA5C3_0F96, captured);
    if (captured[31:0] !== expected_idcode) begin
      fail($sformatf("IDCODE %h after TRST, expected %h", captured[31:0], expected_idcode));
    end

    // Instruction register: captures 0001 and is 4 bits long
    scan(1'b1, 8, {56'd0, IR_IDCODE, 4'b1010}, captured);
    if (captured[3:0] !== IR_CAPTURE || captured[7:4] !== 4'b1010) begin
      fail($sformatf("instruction scan shifted out %b, expected 1010 after 0001", captured[7:0]));
    end
    check_length("IDCODE", 32, 64'h3C96_5AA5, captured);
    if (captured[31:0] !== expected_idcode) begin
      fail($sformatf("IDCODE %h after loading its code, expected %h", captured[31:0], expected_idcode));
    end

    // BYPASS and every code the specification leaves unlisted: capture 0, one bit long
    for (int i = 0; i < 16; i++) begin
      code = 4'(i);
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) begin
        continue;
      end
      load_instruction(code);
      check_length($sformatf("BYPASS under code %h", code), 1, 64'h0000_0000_0000_B5A6, captured);
      if (captured[0] !== 1'b0) begin
        fail($sformatf("code %h captured %b, expected the bypass bit 0", code, captured[0]));
      end
    end

    // Five TMS-high edges from Shift-DR reach Test-Logic-Reset, which loads IDCODE
    tck_cycle(1'b1, 1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b1, 1'b1, tdo);
    tck_cycle(1'b1, 1'b0, 1'b1, tdo);
    repeat (4) begin
      tck_cycle(1'b1, 1'b0, 1'b0, tdo);
    end
    idle(1);
    scan(1'b0, 32, 64'd0, captured);
    if (captured[31:0] !== expected_idcode) begin
      fail($sformatf("IDCODE %h after five TMS-high edges, expected %h", captured[31:0], expected_idcode));
    end

    // MBIST_STATUS: 24 bits, idle after reset
    idle(1);
    load_instruction(IR_MBIST_STATUS);
    idle(STATUS_LAG);
    check_length("MBIST_STATUS", 24, 64'h00C3_5A96, captured);
    status = captured[23:0];
    $display("GATE status after reset %s", status_text(status));
    if ($isunknown(status) || status[23:20] !== 4'b0000) begin
      fail($sformatf("MBIST_STATUS %s after reset, expected idle, not refused, not done", status_text(status)));
    end

    // MBIST_CTRL: one bit, captures 0 with no request pending, and an update with 0 starts nothing
    load_instruction(IR_MBIST_CTRL);
    check_length("MBIST_CTRL", 1, 64'h0000_0000_0000_2CB4, captured);
    if (captured[0] !== 1'b0) begin
      fail($sformatf("MBIST_CTRL captured %b with no request pending, expected 0", captured[0]));
    end
    idle(STATUS_LAG);
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status[23:20] !== 4'b0000) begin
      fail($sformatf("MBIST_STATUS %s after an update of MBIST_CTRL with 0, expected no start",
                     status_text(status)));
    end

    // An update with 1 starts a run, and MBIST_CTRL captures 1 on the shortest path after it. Once the handshake is
    // over it captures 0 again, and the update of that scan asks for a second start, which the running run refuses.
    request_start();
    scan(1'b0, 1, 64'd0, captured);
    if (captured[0] !== 1'b1) begin
      fail("MBIST_CTRL captured 0 right after a start request, expected 1 while it is in its handshake");
    end
    idle(REQUEST_SPACING);
    scan(1'b0, 1, 64'd1, captured);
    if (captured[0] !== 1'b0) begin
      fail($sformatf("MBIST_CTRL captured 1 %0d cycles after the request, expected its handshake over",
                     REQUEST_SPACING));
    end
    idle(STATUS_LAG);
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    $display("GATE status after a start and a second one during the run %s", status_text(status));
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_REFUSED] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %s, expected running, not done and the second start refused",
                     status_text(status)));
    end

    // The run goes on to pass
    polls = 0;
    while (status[STATUS_DONE] !== 1'b1 && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
    end
    $display("GATE status at done %s", status_text(status));
    if (status[23:20] !== 4'b0111 || status[19:0] !== 20'd0) begin
      fail($sformatf("MBIST_STATUS %s at the end, expected done and pass with the refusal kept", status_text(status)));
    end

    // The next accepted start clears done, pass and the refusal
    request_start();
    idle(STATUS_LAG);
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    $display("GATE status after a start once done %s", status_text(status));
    if (status[23:20] !== 4'b1000 || status[19:0] !== 20'd0) begin
      fail($sformatf("MBIST_STATUS %s after a new start, expected running with done, pass and refused clear",
                     status_text(status)));
    end
  endtask

  initial begin
    string run;
    if (!$value$plusargs("run=%s", run)) begin
      run = "";
    end
    clear_operations();
    apply_resets();
    $display("GATE resets released at cycle %0d", cycle);
    case (run)
      "mbist": run_mbist();
      "tap": run_tap();
      default: fail($sformatf("unknown run '%s', expected +run=mbist or +run=tap", run));
    endcase
    idle(2);
    if (failures == 0) begin
      $display("GATE PASS %s at cycle %0d", run, cycle);
    end else begin
      $display("GATE FAIL %0d failures in %s", failures, run);
    end
    $finish;
  end

endmodule
