// TAP and BIST control with four lane engines and the context SRAMs
module tb_tap;

  logic clk;
  logic tck;
  logic tck_run;
  logic raw_rst_n;
  logic core_rst_n;
  int   errors;

  initial clk = 1'b0;
  always #0.588 clk = !clk;

  // TCK stops low when tck_run falls
  initial tck = 1'b0;
  always #10 if (tck_run || tck) tck = !tck;

  tlsrx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .rst_n_out (core_rst_n)
  );

  // Units under test
  logic            jtag_trst_n;
  logic            jtag_tms;
  logic            jtag_tdi;
  logic            jtag_tdo;
  logic            start_req;
  logic            start_ack;
  logic            status_req;
  logic            status_ack;
  logic [23:0]     status_data;
  logic            core_idle;
  logic            cache_empty;
  logic            bist_running;
  logic [3:0]      lane_bist_start;
  logic [3:0]      lane_bist_done;
  logic [15:0]     lane_bist_fail;
  logic            cache_bist_active;
  logic            cache_bist_ce;
  logic            cache_bist_we;
  logic [7:0]      cache_bist_addr;
  logic [255:0]    cache_bist_wdata;
  logic [1023:0]   cache_bist_rdata;

  tlsrx_tap u_tap (
    .jtag_tck    (tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .start_req   (start_req),
    .start_ack   (start_ack),
    .status_req  (status_req),
    .status_ack  (status_ack),
    .status_data (status_data)
  );

  tlsrx_bist_ctrl u_bist (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .start_req         (start_req),
    .start_ack         (start_ack),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .status_data       (status_data),
    .core_idle         (core_idle),
    .cache_empty       (cache_empty),
    .bist_running      (bist_running),
    .lane_bist_start   (lane_bist_start),
    .lane_bist_done    (lane_bist_done),
    .lane_bist_fail    (lane_bist_fail),
    .cache_bist_active (cache_bist_active),
    .cache_bist_ce     (cache_bist_ce),
    .cache_bist_we     (cache_bist_we),
    .cache_bist_addr   (cache_bist_addr),
    .cache_bist_wdata  (cache_bist_wdata),
    .cache_bist_rdata  (cache_bist_rdata)
  );

  tb_lane_bist u_lane0 (.clk(clk), .rst_n(core_rst_n), .bist_start(lane_bist_start[0]),
                        .bist_done(lane_bist_done[0]), .bist_fail(lane_bist_fail[3:0]));
  tb_lane_bist u_lane1 (.clk(clk), .rst_n(core_rst_n), .bist_start(lane_bist_start[1]),
                        .bist_done(lane_bist_done[1]), .bist_fail(lane_bist_fail[7:4]));
  tb_lane_bist u_lane2 (.clk(clk), .rst_n(core_rst_n), .bist_start(lane_bist_start[2]),
                        .bist_done(lane_bist_done[2]), .bist_fail(lane_bist_fail[11:8]));
  tb_lane_bist u_lane3 (.clk(clk), .rst_n(core_rst_n), .bist_start(lane_bist_start[3]),
                        .bist_done(lane_bist_done[3]), .bist_fail(lane_bist_fail[15:12]));

  for (genvar k = 0; k < 4; k++) begin : g_cache
    tlsrx_sram_256x256 u_sram (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (256'd0),
      .rdata       (cache_bist_rdata[k*256 +: 256]),
      .bist_active (cache_bist_active),
      .bist_ce     (cache_bist_ce),
      .bist_we     (cache_bist_we),
      .bist_addr   (cache_bist_addr),
      .bist_wdata  (cache_bist_wdata),
      .test_mode   (1'b0)
    );
  end

  // Core-side monitors
  int   core_cycle;
  int   start_pulses;
  int   start_cycle;
  int   done_cycle;
  logic done_seen;
  logic powered_up;

  always @(posedge clk) begin
    core_cycle++;
    if (powered_up && core_rst_n && lane_bist_start != 4'd0) begin
      if (lane_bist_start != 4'hF) begin
        $display("ERROR: lanes started apart (%b)", lane_bist_start);
        errors++;
      end
      start_pulses++;
      start_cycle = core_cycle;
    end
    if (powered_up && core_rst_n && u_bist.done && !done_seen) begin
      done_cycle = core_cycle;
    end
    done_seen <= u_bist.done;
  end

  // The context SRAMs take the BIST port only while the cache engine runs
  always @(posedge clk) begin
    if (powered_up && core_rst_n && cache_bist_active && !bist_running) begin
      $display("ERROR: cache engine active without bist_running");
      errors++;
    end
  end

  // Status crossing, four-phase handshake
  // The core raises status_ack only while status_req is high, lowers it only while status_req is low, and holds
  // status_data while status_ack is high. A reset of either side moves its line on its own, so these rules are not
  // checked for four core cycles after one.
  logic        ack_before;
  logic [23:0] data_before;
  int          reset_quiet;

  always @(posedge clk) begin
    if (!core_rst_n || !jtag_trst_n) begin
      reset_quiet <= 4;
    end else if (reset_quiet != 0) begin
      reset_quiet <= reset_quiet - 1;
    end
    if (powered_up && reset_quiet == 0) begin
      if (status_ack && !ack_before && !status_req) begin
        $display("ERROR: status_ack rose with status_req low at %0t", $time);
        errors++;
      end
      if (!status_ack && ack_before && status_req) begin
        $display("ERROR: status_ack fell with status_req high at %0t", $time);
        errors++;
      end
    end
    if (powered_up && reset_quiet == 0 && status_ack && status_data !== data_before) begin
      $display("ERROR: status_data changed from %h to %h with status_ack high at %0t", data_before, status_data,
               $time);
      errors++;
    end
    ack_before <= status_ack;
    data_before <= status_data;
  end

  // The TAP copies status_data only while the core holds it
  always @(posedge tck) begin
    if (powered_up && jtag_trst_n && status_req && u_tap.status_ack_sync && !status_ack) begin
      $display("ERROR: TAP copied status_data with status_ack low at %0t", $time);
      errors++;
    end
  end

  // TDO changes only on the falling edge of TCK
  always @(jtag_tdo) begin
    if (powered_up && jtag_trst_n && tck !== 1'b0) begin
      $display("ERROR: TDO changed while TCK is high at %0t", $time);
      errors++;
    end
  end

  // TAP driver: inputs change after the falling edge, TDO is taken at the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
    @(negedge tck);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [3:0]  unused_ir;
    logic [31:0] captured;
    shift_ir(4'h9, unused_ir);
    shift_dr(24, 32'd0, captured);
    status = captured[23:0];
  endtask

  task automatic request_start();
    logic [3:0]  unused_ir;
    logic [31:0] unused_dr;
    shift_ir(4'h8, unused_ir);
    shift_dr(1, 32'd1, unused_dr);
  endtask

  // Polls the status until done, returns the TCK cycles from the start request
  task automatic wait_done(output logic [23:0] status, output int tck_cycles);
    int  polls;
    logic seen_running;
    polls        = 0;
    seen_running = 1'b0;
    tck_cycles   = 0;
    status       = '0;
    while (!status[20] && polls < 100) begin
      idle(10);
      read_status(status);
      seen_running = seen_running || status[23];
      tck_cycles  += 10 + 2 * 12 + 24 + 5;
      polls++;
    end
    check(seen_running, "running never read during a run");
  endtask

  logic [19:0] expect_fail;
  logic [3:0]  ir_captured;
  logic [31:0] dr_captured;
  logic [23:0] status;
  int          tck_cycles;
  int          pulses_before;
  int          latency;
  int          worst_latency;

  initial begin
    errors        = 0;
    core_cycle    = 0;
    start_pulses  = 0;
    done_seen     = 1'b0;
    powered_up    = 1'b0;
    worst_latency = 0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end
    tck_run     = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b1;
    raw_rst_n   = 1'b0;
    core_idle   = 1'b1;
    cache_empty = 1'b1;

    // TRST with TCK held low clears the TAP
    #3 jtag_trst_n = 1'b0;
    #10 jtag_trst_n = 1'b1;
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && !$isunknown(u_tap.state), "TAP state after TRST");
    check(u_tap.instruction === 4'h1, "instruction after TRST");
    check(start_req === 1'b0 && status_req === 1'b0, "TAP handshake lines after TRST");
    check(jtag_tdo === 1'b0, "TDO after TRST");
    repeat (16) @(posedge clk);
    #0.1 raw_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(!$isunknown({start_ack, status_ack, bist_running, lane_bist_start, cache_bist_active}),
          "BIST control outputs known after reset");
    powered_up = 1'b1;
    tck_run = 1'b1;
    @(negedge tck);

    // IDCODE after reset, with no instruction scan
    tap_reset();
    shift_dr(32, 32'hFFFF_FFFF, dr_captured);
    check(dr_captured == 32'h0C5A_1001, $sformatf("IDCODE read %h", dr_captured));
    shift_ir(4'h1, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("instruction capture %b", ir_captured));
    shift_dr(32, 32'd0, dr_captured);
    check(dr_captured == 32'h0C5A_1001, $sformatf("IDCODE read %h after an IR scan", dr_captured));

    // BYPASS and an unlisted code both delay TDI by one bit
    shift_ir(4'hF, ir_captured);
    shift_dr(17, 32'h0001_A5C3, dr_captured);
    check(dr_captured[16:0] == {16'hA5C3, 1'b0}, $sformatf("BYPASS gave %h", dr_captured[16:0]));
    shift_ir(4'h6, ir_captured);
    shift_dr(9, 32'h0000_01B3, dr_captured);
    check(dr_captured[8:0] == {8'hB3, 1'b0}, $sformatf("unlisted instruction gave %h", dr_captured[8:0]));

    // Status before any start
    idle(16);
    read_status(status);
    check(status == 24'd0, $sformatf("status after reset %h", status));

    // Refused while the core is busy, then while a cache entry is valid
    core_idle = 1'b0;
    request_start();
    idle(20);
    read_status(status);
    check(status == 24'h40_0000, $sformatf("status after a refused start %h", status));
    check(start_pulses == 0, "engines started on a refused request");
    core_idle   = 1'b1;
    cache_empty = 1'b0;
    request_start();
    idle(20);
    read_status(status);
    check(status == 24'h40_0000, $sformatf("status after a start refused for the cache %h", status));
    cache_empty = 1'b1;

    // Accepted run
    request_start();
    wait_done(status, tck_cycles);
    $display("run: %0d core cycles from the start pulse to done, status %h after about %0d TCK cycles",
             done_cycle - start_cycle, status, tck_cycles);
    check(start_pulses == 1, "one start pulse for the run");
    check(status[19:0] == expect_fail, $sformatf("fail map %h, expected %h", status[19:0], expect_fail));
    check(status[21] == (expect_fail == 0), "pass bit");
    check(status[23:22] == 2'b00, "running or refused after a run");
    check(done_cycle - start_cycle < 5000, "run under 5,000 cycles");

    // Status latency in TCK cycles after the core status changes
    for (int trial = 0; trial < 4; trial++) begin
      logic [23:0] previous;
      core_idle = trial[0];
      previous  = u_bist.live_status;
      request_start();
      wait (u_bist.live_status != previous);
      latency = 0;
      while (u_tap.status_copy != u_bist.live_status) begin
        @(posedge tck);
        latency++;
      end
      worst_latency = (latency > worst_latency) ? latency : worst_latency;
      if (trial[0]) begin
        wait_done(status, tck_cycles);
      end else begin
        idle(20);
      end
    end
    core_idle = 1'b1;
    $display("status copy in the TAP followed the core within %0d TCK cycles", worst_latency);
    check(worst_latency <= 12, "status latency over 12 TCK cycles");

    // A start while running is refused and the run goes on
    pulses_before = start_pulses;
    request_start();
    wait (bist_running && u_bist.state == u_bist.RUN);
    request_start();
    wait_done(status, tck_cycles);
    check(start_pulses == pulses_before + 1, "second request started the engines again");
    check(status[22] && status[20], $sformatf("status %h after a start during a run", status));

    // Core reset in mid-run stops it, and the status reads not done
    request_start();
    wait (u_bist.state == u_bist.RUN);
    repeat (500) @(posedge clk);
    raw_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    raw_rst_n = 1'b1;
    @(negedge tck);
    idle(16);
    read_status(status);
    check(status == 24'd0, $sformatf("status %h after a core reset in a run", status));
    check(!cache_bist_active && !bist_running, "engine still active after a core reset");

    // TRST in mid-request leaves the crossing usable
    pulses_before = start_pulses;
    shift_ir(4'h8, ir_captured);
    begin
      logic unused;
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b1, 1'b1, unused);
      step(1'b1, 1'b0, unused);
      jtag_tms = 1'b0;
      @(posedge tck);
      #2 jtag_trst_n = 1'b0;
      #10 jtag_trst_n = 1'b1;
      @(negedge tck);
    end
    tap_reset();
    idle(40);
    wait (!bist_running);
    @(negedge tck);
    request_start();
    wait_done(status, tck_cycles);
    check(status[20] && !status[22], $sformatf("status %h of a run after TRST", status));

    // Core reset that lands on a start request in flight: the request is dropped
    pulses_before = start_pulses;
    shift_ir(4'h8, ir_captured);
    fork
      begin
        logic [31:0] unused_dr;
        shift_dr(1, 32'd1, unused_dr);
      end
      begin
        wait (start_req);
        raw_rst_n = 1'b0;
        repeat (16) @(posedge clk);
        raw_rst_n = 1'b1;
      end
    join
    idle(40);
    check(start_pulses == pulses_before, "a request in flight across a core reset was run");
    check(!start_req, "start request stuck after a core reset");
    request_start();
    wait_done(status, tck_cycles);
    check(status[20], "run after a dropped request");

    if (errors != 0) begin
      $fatal(1, "tb_tap FAILED with %0d errors", errors);
    end
    $display("tb_tap PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_tap timed out");
  end

endmodule
