// The runs, selected by +test=NAME

function automatic longint run_watchdog_cycles(input string name);
  case (name)
    "workload":    return 90000;
    "suites":      return 40000;
    "short":       return 60000;
    "stall":       return 60000;
    "cache":       return 120000;
    "protocol":    return 40000;
    "resets":      return 120000;
    "reset_sweep": return 120000;
    "ring":        return 40000;
    "mbist":       return 150000;
    "mbist_fault": return 30000;
    "cache_cases": return 400000;
    default:       return 1000;
  endcase
endfunction

function automatic string run_vector_set(input string name);
  if (name == "mbist_fault") begin
    return "mbist";
  end
  return name;
endfunction

task automatic run_selected(input string name);
  case (name)
    "workload":    run_workload();
    "suites":      run_suites();
    "short":       run_short();
    "stall":       run_stall();
    "cache":       run_cache();
    "protocol":    run_protocol();
    "resets":      run_resets();
    "reset_sweep": run_reset_sweep();
    "ring":        run_ring();
    "mbist":       run_mbist();
    "mbist_fault": run_mbist_fault();
    "cache_cases": run_cache_cases();
    default:       fail({"unknown run ", name});
  endcase
endtask

// Power-up: all three resets low from time zero, released at their own times
task automatic power_up();
  pin_event(clk_period * real'(random_range(0, 20, 40)) + 0.31, PIN_CORE_HIGH, -1);
  pin_event(ring_period * real'(random_range(0, 5, 9)) + 0.77, PIN_RING_HIGH, -1);
  pin_event(10.0 + real'(random_range(0, 0, 30)), PIN_TAP_HIGH, -1);
  run_pin_events();
  wait_core_live();
  wait_ring_live();
  tap_idle();
endtask

task automatic wait_traffic_done();
  while (!(sender_idle() && egress_idle())) begin
    @(posedge clk);
  end
endtask

task automatic finish_checks();
  logic [31:0] status;
  wait_traffic_done();
  if (manager_holding) begin
    fail("refill still held at the end of the run");
  end
  // Once every record has left, STATUS shows an idle core out of reset with no command busy
  ring_clocks(6);
  ring_read(REG_STATUS, status);
  if (status[3:0] !== 4'b0100) begin
    fail($sformatf("STATUS %h at the end of the run, expected bits 3 to 0 at 0100", status));
  end
endtask

task automatic print_latency_figures();
  if (verdict_latency[0] >= 0) begin
    $display("FIGURE verdict_sha1_cycles %0d", verdict_latency[0]);
  end
  if (verdict_latency[1] >= 0) begin
    $display("FIGURE verdict_sha256_cycles %0d", verdict_latency[1]);
  end
endtask

// Sustained four-lane AES-256/SHA-256 traffic of 16 KB records in 1 KB segments
task automatic run_workload();
  longint period;
  longint gap;
  longint start;
  start = cycle;
  send_group(0);
  wait_traffic_done();
  period = 0;
  for (int lane = 0; lane < 4; lane++) begin
    if (status_cycle[lane].size() < 3) begin
      fail($sformatf("lane %0d gave %0d statuses, expected 3", lane, status_cycle[lane].size()));
    end
    gap = status_cycle[lane][2] - status_cycle[lane][1];
    $display("tlsrx_tb: lane %0d statuses at cycles %0d, %0d, %0d", lane, status_cycle[lane][0],
             status_cycle[lane][1], status_cycle[lane][2]);
    if (gap > period) begin
      period = gap;
    end
  end
  $display("tlsrx_tb: %0d records in %0d cycles, rx_ready low in %0d of them with a beat offered",
           records_good, cycle - start, rx_wait_cycles);
  $display("FIGURE lane_record_cycles %0d", period);
  $display("FIGURE rx_wait_cycles %0d", rx_wait_cycles);
  print_latency_figures();
  ring_check_counters();
endtask

// Every suite with pads 0, 15 and 255, good and bad tags, bad padding bytes and pads out of range
task automatic run_suites();
  send_group(0);
  wait_traffic_done();
  if (verdict_latency[0] < 0 || verdict_latency[1] < 0) begin
    fail("no latency seen for one of the MAC algorithms");
  end
  print_latency_figures();
  ring_check_counters();
endtask

// Short records after 16 KB ones on one connection, and two suites alternating on one lane
task automatic run_short();
  send_group(0);
  wait_traffic_done();
  print_latency_figures();
  ring_check_counters();
endtask

// Egress stalls, with tx_ready low for 1,000 cycles around the ends of records
task automatic run_stall();
  int windows;
  int seen;
  int held;
  longint window_end [$];
  tx_stall_percent = 30;
  send_gap_percent = 15;
  send_random_lane = 1'b1;
  manager_ready_percent = 70;
  manager_gap_percent = 20;
  send_group(0);
  windows = 0;
  seen = releases_complete;
  while (windows < 4 && !(sender_idle() && egress_idle())) begin
    @(posedge clk);
    if (releases_complete != seen) begin
      seen = releases_complete;
      clocks(random_range(0, 0, 100));
      tx_force_low = 1'b1;
      clocks(1000);
      tx_force_low = 1'b0;
      window_end.push_back(cycle);
      windows++;
    end
  end
  wait_traffic_done();
  if (windows < 4) begin
    fail($sformatf("only %0d stall windows", windows));
  end

  // Every window lies between some record's last receive beat and its status
  foreach (window_end[w]) begin
    held = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_sent_cycle[r] < window_end[w] && record_status_cycle[r] > window_end[w] - 1000) begin
        held++;
      end
    end
    if (held == 0) begin
      fail($sformatf("stall window %0d covered no record between its end and its status", w));
    end
  end
  print_latency_figures();
  ring_check_counters();
endtask

// One step of an invalidate sweep: the record's descriptor is offered 40 cycles after the start and the
// invalidate leaves the bench offset cycles after it
task automatic sweep_step(input int record, input int offset);
  logic [31:0] command;
  command = {16'h0, record_conn[record][15:0]};
  @(posedge clk);
  for (int step = 0; step <= 40 || step <= offset; step++) begin
    if (step == offset) begin
      ring_push(ring_frame(1'b0, 1'b1, NODE, REG_INVALIDATE, command));
    end
    if (step == 40) begin
      send_record(record);
    end
    @(posedge clk);
  end
  ring_wait_clear(32'h1, 400, "invalidate sweep");
endtask

task automatic sweep_records(input int group, input bit warm);
  int record;
  int step;
  int lane;
  record = first_of_group(group);
  step = 0;
  while (record >= 0 && record < record_total && record_group[record] == group) begin
    lane = record_lane(record);
    while (lane_busy(lane) || expect_queue[lane].size() != 0) begin
      @(posedge clk);
    end
    if (warm) begin
      send_record(record);
      record++;
      while (lane_busy(lane)) begin
        @(posedge clk);
      end
      clocks(30);
    end else begin
      ring_invalidate(record_conn[record], 1'b0);
    end
    sweep_step(record, step);
    record++;
    step++;
  end
  wait_traffic_done();
  $display("tlsrx_tb: invalidate sweep of group %0d done in %0d steps", group, step);
endtask

function automatic int cached_count();
  int total;
  total = 0;
  foreach (manager_cached[conn]) begin
    if (manager_cached[conn]) begin
      total++;
    end
  end
  return total;
endfunction

// Misses, evictions, invalidates at every offset of a lookup and of a refill, other tags and a flush
task automatic run_cache();
  int requests;
  int write_backs;
  int held;
  manager_ready_percent = 80;
  manager_gap_percent = 10;
  tx_stall_percent = 10;

  send_group(0);
  wait_traffic_done();
  if (manager_write_backs == 0) begin
    fail("no eviction wrote back");
  end

  sweep_records(1, 1'b0);
  sweep_records(2, 1'b1);

  // Set 05 holds 0305 now: an invalidate of 0105 finds another tag and does nothing
  clocks(50);
  requests = manager_requests;
  ring_invalidate(16'h0105, 1'b0);
  clocks(100);
  if (manager_requests != requests) begin
    fail("invalidate of a tag that is not cached sent a request");
  end
  write_backs = manager_write_backs;
  ring_invalidate(16'h0305, 1'b0);
  clocks(100);
  if (manager_write_backs != write_backs + 1 || last_write_back_conn != 16'h0305) begin
    fail("invalidate of a cached connection did not write it back once");
  end

  // Flush: every valid entry is written back
  held = cached_count();
  write_backs = manager_write_backs;
  ring_invalidate(0, 1'b1);
  clocks(100);
  if (cached_count() != 0 || manager_write_backs != write_backs + held) begin
    fail($sformatf("flush wrote back %0d of %0d entries", manager_write_backs - write_backs, held));
  end
  $display("tlsrx_tb: flush wrote back %0d entries", held);

  send_group(3);
  wait_traffic_done();
  ring_check_counters();
endtask

// Sender rule violations and protocol errors
task automatic run_protocol();
  int bad;
  send_gap_percent = 20;
  tx_stall_percent = 20;
  send_random_lane = 1'b1;
  send_group(0);
  wait_traffic_done();
  if (records_aborted == 0) begin
    fail("no record was aborted");
  end
  ring_check_counters();

  // Segments that end before the blocks their descriptors count, by rx_last or by the next descriptor. The
  // missing blocks reach the lane as zeros, so each such record is bad, not aborted, and counts one error. Then a
  // record with a length off the 16-byte grid in three segments, discarded with one error.
  append_vectors("protocol_segments");
  bad = records_bad;
  send_group(1);
  wait_traffic_done();
  if (records_bad != bad + 4) begin
    fail($sformatf("%0d records with cut segments were bad, expected 4", records_bad - bad));
  end
  ring_check_counters();
endtask

// A burst of ID reads on the ring, one a cycle, across a ring reset
task automatic ring_read_burst(input int count);
  for (int i = 0; i < count; i++) begin
    ring_push(ring_frame(1'b0, 1'b0, NODE, REG_ID, 32'h0));
  end
endtask

// After a TAP reset, hold TMS high for the two edges of the synchronized release, then read IDCODE at once
task automatic tap_after_reset(input string when);
  bit tdo;
  wait (jtag_trst_n);
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tap_check_idcode(when);
endtask

// Shift some bits of a data register and stay in Shift-DR
task automatic tap_shift_partial(input int length);
  bit tdo;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < length; i++) begin
    tck_cycle(1'b0, 1'b1, tdo);
  end
endtask

task automatic check_core_in_reset_bit(input bit expected, input string when);
  logic [31:0] status;
  ring_read(REG_STATUS, status);
  if (status[3] !== expected) begin
    fail($sformatf("STATUS %h %s: core in reset bit is not %0d", status, when, expected));
  end
endtask

// One random reset event in mid-traffic: a random set of resets, lengths and phases. The records after it are
// offered from the first cycle after rst_n rises when the core was reset.
task automatic random_reset_event(input int background, input int after);
  int mask;
  int core_cycles;
  int ring_cycles_low;
  real tap_ns;
  real delay;
  send_group(background);
  clocks(random_range(0, 200, 2500));
  mask = random_range(0, 1, 7);
  core_cycles = random_range(0, 16, 64);
  ring_cycles_low = random_range(0, 4, 12);
  tap_ns = real'(random_range(0, 10, 60));
  $display("tlsrx_tb: reset event: core %0d cycles, ring %0d cycles, TAP %0d ns", mask[0] ? core_cycles : 0,
           mask[1] ? ring_cycles_low : 0, mask[2] ? int'(tap_ns) : 0);
  ring_read_burst(24);
  if (mask[0]) begin
    delay = real'(random_range(0, 0, 30)) + clk_period * real'(random_range(0, 5, 95)) / 100.0;
    pin_event(delay, PIN_CORE_LOW, -1);
    pin_event(delay + clk_period * real'(core_cycles), PIN_CORE_HIGH, after);
  end
  if (mask[1]) begin
    delay = real'(random_range(0, 0, 30)) + ring_period * real'(random_range(0, 5, 95)) / 100.0;
    pin_event(delay, PIN_RING_LOW, -1);
    pin_event(delay + ring_period * real'(ring_cycles_low), PIN_RING_HIGH, -1);
  end
  if (mask[2]) begin
    delay = real'(random_range(0, 0, 30));
    pin_event(delay, PIN_TAP_LOW, -1);
    pin_event(delay + tap_ns, PIN_TAP_HIGH, -1);
  end
  run_pin_events();
  if (!mask[0]) begin
    send_group(after);
  end
  if (mask[2]) begin
    tap_after_reset("after a random TAP reset");
  end
  wait_traffic_done();
  wait_ring_live();
  ring_expect(REG_CONTROL, 32'h1, "CONTROL");
  tap_check_idcode("after a random reset event");
endtask

task automatic run_resets();
  int resyncs;
  real start;

  // Core reset alone, at its minimum length in mid-traffic, and the rest of the segment in flight afterwards
  send_finish_after_reset = 1'b1;
  send_group(0);
  clocks(random_range(0, 400, 1500));
  resyncs = manager_resyncs;
  core_reset_pulse(16);
  send_group(1);
  wait_traffic_done();
  send_finish_after_reset = 1'b0;
  if (manager_resyncs != resyncs + 1) begin
    fail("no resync after the core reset");
  end
  $display("tlsrx_tb: core reset alone done, %0d orphan segments so far", orphan_segments);

  // Ring reset alone, at its minimum length, with a frame every cycle across it; traffic runs on
  send_group(2);
  clocks(random_range(0, 300, 1200));
  ring_read_burst(24);
  @(posedge ring_clk);
  ring_clocks(random_range(0, 2, 8));
  ring_reset_pulse(4);
  wait_ring_live();
  ring_expect(REG_CONTROL, 32'h1, "CONTROL after the ring reset");
  wait_traffic_done();

  // TAP reset alone, in the middle of a shift, with the instruction not IDCODE
  send_group(3);
  tap_instruction(IR_BYPASS);
  clocks(random_range(0, 100, 800));
  tap_shift_partial(random_range(0, 1, 20));
  #(real'(random_range(0, 0, 19)));
  tap_reset_pulse(10.0);
  tap_after_reset("after the TAP reset");
  wait_traffic_done();

  // A long core reset: the ring and the TAP keep working and STATUS shows the reset
  send_group(16);
  clocks(random_range(0, 300, 1000));
  #(clk_period * 0.4);
  rst_n = 1'b0;
  start = $realtime;
  ring_clocks(30);
  check_core_in_reset_bit(1'b1, "during a core reset");
  tap_check_idcode("during a core reset");
  #(1200.0 * clk_period - ($realtime - start));
  rst_n = 1'b1;
  send_group(17);
  wait_traffic_done();
  check_core_in_reset_bit(1'b0, "after a core reset");

  // All resets together at their minimum lengths, with a snapshot in flight
  send_group(4);
  clocks(random_range(0, 300, 1500));
  ring_push(ring_frame(1'b0, 1'b1, NODE, REG_SNAPSHOT, 32'h1));
  ring_read_burst(16);
  @(posedge ring_clk);
  ring_clocks(3);
  pin_event(0.0, PIN_CORE_LOW, -1);
  pin_event(0.0, PIN_RING_LOW, -1);
  pin_event(0.0, PIN_TAP_LOW, -1);
  pin_event(16.0 * clk_period, PIN_CORE_HIGH, 5);
  pin_event(4.0 * ring_period, PIN_RING_HIGH, -1);
  pin_event(10.0, PIN_TAP_HIGH, -1);
  run_pin_events();
  tap_after_reset("after all resets together");
  wait_traffic_done();
  ring_wait_clear(32'h3, 50, "busy bits after all resets");

  // Random resets from random states
  for (int event_index = 0; event_index < 5; event_index++) begin
    random_reset_event(6 + 2 * event_index, 7 + 2 * event_index);
  end
  ring_check_counters();

  // test_mode in mid-traffic, then a core reset
  test_mode_in_traffic(0, 1);
endtask

// test_mode rises in mid-traffic, with records in flight on every lane and a refill half taken, and falls again
// after a while. The logic runs on meanwhile, but every SRAM must stay disabled, which a watch on the SRAM models
// checks where it is compiled in. The egress and the manager take nothing while test_mode is high. A core reset of
// the minimum length then clears the core, and new records must pass.
//
// Both groups were sent earlier in the run. Their connections were dropped by later core resets and never written
// back, so the manager still holds each one's first sequence number and the records verify again.
task automatic test_mode_in_traffic(input int background, input int after);
  int last_lane;
  int held;
  int busy;
  int beats_left;
  int resyncs;
  int statuses;
  int expected;
  int hold_cycles;
  hold_cycles = 300;

  // The refill for the first record of the lane that the sender serves last stops after its fourth beat, once the
  // other lanes have their records
  last_lane = (send_turn + 3) % 4;
  held = -1;
  for (int r = first_of_group(background); r < record_total && record_group[r] == background; r++) begin
    if (held < 0 && record_lane(r) == last_lane) begin
      held = r;
    end
  end
  hold_conn = record_conn[held];
  hold_after_beat = 3;
  hold_stops = 1'b1;
  hold_reached = 1'b0;
  resyncs = manager_resyncs;
  send_group(background);
  while (!hold_reached) begin
    @(posedge clk);
  end

  // Egress and requests frozen
  tx_force_low = 1'b1;
  manager_ready_percent = 0;
  clocks(2);
  busy = 0;
  for (int lane = 0; lane < 4; lane++) begin
    if (expect_queue[lane].size() != 0) begin
      busy++;
    end
  end
  beats_left = response_queue.size();
  $display("tlsrx_tb: test_mode rises at cycle %0d, records in flight on %0d lanes, %0d refill beats of %04h to come",
           cycle, busy, beats_left, hold_conn);
  if (busy != 4 || beats_left == 0) begin
    fail($sformatf("test_mode would rise with records in flight on %0d lanes and %0d refill beats to come", busy,
                   beats_left));
  end

  // test_mode high, the rest of the refill offered
  @(negedge clk);
  test_mode = 1'b1;
  hold_conn = -1;
  hold_after_beat = -1;
  manager_holding = 1'b0;
  clocks(hold_cycles);
  @(negedge clk);
  test_mode = 1'b0;
  $display("tlsrx_tb: test_mode held for %0d cycles, %0d refill beats taken", hold_cycles,
           beats_left - response_queue.size());

  // Core reset, then new records
  core_reset_pulse(16);
  tx_force_low = 1'b0;
  manager_ready_percent = 100;
  statuses = statuses_seen;
  expected = 0;
  for (int r = first_of_group(after); r < record_total && record_group[r] == after; r++) begin
    if (record_verdict[r] != VERDICT_NONE) begin
      expected++;
    end
  end
  send_group(after);
  wait_traffic_done();
  if (manager_resyncs != resyncs + 1) begin
    fail("no resync after the core reset that follows test_mode");
  end
  if (statuses_seen - statuses != expected) begin
    fail($sformatf("%0d statuses after test_mode and the core reset, expected %0d", statuses_seen - statuses,
                   expected));
  end
  $display("tlsrx_tb: %0d records passed after test_mode and the core reset", expected);
  ring_check_counters();
endtask

// Core reset after each beat of a refill in turn, then the manager's numbers must still hold. With stop set the
// manager sends no more beats until the reset is over, otherwise it goes on offering them into the reset.
task automatic refill_reset_step(input int group, input int beat, input bit stop);
  int lost;
  int resyncs;
  lost = first_of_group(group);
  resyncs = manager_resyncs;
  hold_conn = record_conn[lost];
  hold_after_beat = beat;
  hold_stops = stop;
  hold_reached = 1'b0;
  send_record(lost);
  while (!hold_reached) begin
    @(posedge clk);
  end
  core_reset_pulse(16);
  hold_conn = -1;
  hold_after_beat = -1;
  manager_holding = 1'b0;
  wait_core_live();
  send_record(lost + 1);
  wait_traffic_done();
  send_record(lost + 2);
  wait_traffic_done();
  if (manager_resyncs != resyncs + 1) begin
    fail("no resync after the core reset");
  end
endtask

// Core reset while beats stream in on the receive port, or out on the egress port
task automatic reset_onset_step(input int record, input bit egress, input int delay);
  int accepted;
  longint beats;
  accepted = records_accepted;
  beats = tx_beats;
  send_record(record);
  if (egress) begin
    while (tx_beats == beats) begin
      @(posedge clk);
    end
  end else begin
    while (records_accepted == accepted) begin
      @(posedge clk);
    end
  end
  clocks(delay);
  core_reset_pulse(16);
  wait_core_live();
  wait_traffic_done();
endtask

// Core reset in each cycle of a ring command's crossing: busy falls within 8 ring cycles after the core is back
task automatic crossing_core_reset_step(input int offset, input bit flush);
  logic [31:0] status;
  real deadline;
  ring_push(ring_frame(1'b0, 1'b1, NODE, flush ? REG_INVALIDATE : REG_SNAPSHOT,
                                       flush ? 32'h8000_0000 : 32'h1));
  @(posedge ring_clk);
  @(posedge ring_clk);
  clocks(offset);
  core_reset_pulse(16);
  wait_core_live();
  deadline = core_leave_time + 8.0 * ring_period;
  status = 32'hFFFF_FFFF;
  while (status[1:0] != 2'b00) begin
    ring_read(REG_STATUS, status);
    // The node sampled STATUS one ring cycle before the response
    if (status[1:0] != 2'b00 && ring_response_time - ring_period > deadline) begin
      fail($sformatf("STATUS %h busy %0.1f ns after the core left reset (offset %0d)", status,
                     ring_response_time - ring_period - core_leave_time, offset));
    end
  end
endtask

// Ring reset in each ring cycle of a command's crossing; the node answers in the first cycle after it
task automatic crossing_ring_reset_step(input int offset, input bit flush);
  ring_push(ring_frame(1'b0, 1'b1, NODE, flush ? REG_INVALIDATE : REG_SNAPSHOT,
                                       flush ? 32'h8000_0000 : 32'h1));
  @(posedge ring_clk);
  @(posedge ring_clk);
  ring_clocks(offset);
  ring_reset_pulse(4);
  @(posedge ring_clk);
  @(negedge ring_clk);
  ring_expect(REG_ID, RING_ID, "ID in the first cycle after a ring reset");
  ring_wait_clear(32'h3, 64, "busy bits after a ring reset");
endtask

task automatic run_reset_sweep();
  for (int beat = 0; beat < 8; beat++) begin
    refill_reset_step(10 + beat, beat, 1'b1);
  end
  for (int beat = 0; beat < 8; beat++) begin
    refill_reset_step(30 + beat, beat, 1'b0);
  end
  $display("tlsrx_tb: core reset after each refill beat done");

  for (int step = 0; step < 24; step++) begin
    // The receive steps land from the lookup through the 42 beats of the record, the egress steps within its first
    // data segment
    reset_onset_step(first_of_group(23) + step, step >= 12, (step < 12) ? 20 + 7 * step : 2 * (step - 12));
  end
  $display("tlsrx_tb: core reset at the start of streaming done");

  for (int offset = 0; offset < 48; offset++) begin
    crossing_core_reset_step(offset, offset % 2 == 1);
  end
  ring_check_counters();
  send_group(20);
  wait_traffic_done();
  ring_check_counters();
  $display("tlsrx_tb: core reset across a ring command's crossing done");

  for (int offset = 0; offset < 10; offset++) begin
    crossing_ring_reset_step(offset, offset % 2 == 1);
  end
  send_group(21);
  wait_traffic_done();
  ring_check_counters();
  $display("tlsrx_tb: ring reset across a ring command's crossing done");
endtask

// Every register, frames for other nodes, and the counters against the bench's counts
task automatic run_ring();
  logic [31:0] status;
  int unlisted [8] = '{8'h14, 8'h18, 8'h1C, 8'h30, 8'h34, 8'h40, 8'h80, 8'hFC};
  int others [5] = '{0, 1, 4, 6, 63};
  longint taken;
  int statuses;

  ring_expect(REG_ID, RING_ID, "ID");
  ring_expect(REG_CONTROL, 32'h1, "CONTROL after reset");
  ring_write(REG_CONTROL, 32'h0);
  ring_expect(REG_CONTROL, 32'h0, "CONTROL");
  ring_write(REG_CONTROL, 32'h1);
  ring_expect(REG_CONTROL, 32'h1, "CONTROL");
  foreach (unlisted[i]) begin
    ring_expect(unlisted[i], 32'h0, "an unlisted address");
  end
  ring_read(REG_STATUS, status);
  if (status[3:0] != 4'b0100) begin
    fail($sformatf("STATUS %h when idle, expected bits 3 to 0 at 0100", status));
  end
  ring_check_counters();

  // Read-only registers ignore writes
  ring_write(REG_ID, 32'hFFFF_FFFF);
  ring_write(REG_STATUS, 32'hFFFF_FFFF);
  ring_write(REG_RECORDS_GOOD, 32'h1234_5678);
  ring_write(REG_CACHE_MISSES, 32'h1234_5678);
  ring_expect(REG_ID, RING_ID, "ID after a write");
  ring_expect(REG_RECORDS_GOOD, 32'h0, "RECORDS_GOOD after a write");
  ring_expect(REG_CACHE_MISSES, 32'h0, "CACHE_MISSES after a write");

  // Frames for other nodes and responses pass unchanged, back to back with requests
  for (int i = 0; i < 40; i++) begin
    if (i % 3 == 0) begin
      ring_push(ring_frame(1'b0, 1'b0, NODE, REG_ID, random_draw(0)));
    end else if (i % 3 == 1) begin
      ring_push(ring_frame(1'b1, random_draw(0) % 2, NODE, random_draw(0) % 256, random_draw(0)));
    end else begin
      ring_push(ring_frame(1'b0, random_draw(0) % 2, others[i % 5], random_draw(0) % 256,
                                           random_draw(0)));
    end
  end
  while (ring_send_queue.size() != 0) begin
    @(posedge ring_clk);
  end
  ring_clocks(3);
  $display("tlsrx_tb: %0d ring frames passed through", ring_passed);

  // Traffic: good, bad and a stray segment
  send_group(0);
  wait_traffic_done();
  ring_check_counters();

  // The snapshot holds until the next SNAPSHOT; STATUS shows a busy core while a record is in flight
  send_group(1);
  while (records_accepted == 0 || expect_queue[0].size() + expect_queue[1].size() + expect_queue[2].size()
         + expect_queue[3].size() == 0) begin
    @(posedge clk);
  end
  clocks(40);
  ring_read(REG_STATUS, status);
  if (status[2] !== 1'b0) begin
    fail($sformatf("STATUS %h shows an idle core with records in flight", status));
  end
  ring_expect(REG_RECORDS_GOOD, 32'd8, "RECORDS_GOOD before the next snapshot");
  wait_traffic_done();
  clocks(100);
  ring_read(REG_STATUS, status);
  if (status[3:0] != 4'b0100) begin
    fail($sformatf("STATUS %h after traffic, expected bits 3 to 0 at 0100", status));
  end
  ring_check_counters();

  // Dispatch disabled: no record starts until CONTROL bit 0 is set again. The receive port may fill its own
  // queue of three beats (block top section, port registers) and no more.
  ring_write(REG_CONTROL, 32'h0);
  ring_clocks(20);
  taken = rx_taken;
  statuses = statuses_seen;
  send_group(2);
  clocks(600);
  if (rx_taken > taken + 3 || statuses_seen != statuses || segment_open) begin
    fail($sformatf("with dispatch disabled, %0d receive beats were taken and %0d records finished",
                   rx_taken - taken, statuses_seen - statuses));
  end
  ring_write(REG_CONTROL, 32'h1);
  wait_traffic_done();
  ring_check_counters();
endtask

// MBIST through the TAP: IDCODE, BYPASS, a start refused during traffic, and a run after stop and flush
task automatic run_mbist();
  logic [63:0] captured;
  logic [63:0] pattern;
  logic [23:0] status;
  longint start;
  longint running_capture;
  int fetches;
  int record;
  int refused;
  bit ran [16];
  longint offered;
  longint lookup_wait [16];
  int boundary;

  tap_check_idcode("after reset");
  for (int pass = 0; pass < 2; pass++) begin
    tap_instruction(pass == 0 ? IR_BYPASS : 4'h5);
    pattern = 64'h0000_0000_0000_01B5;
    tap_shift_dr(10, pattern, captured);
    if (captured[0] !== 1'b0 || captured[9:1] !== pattern[8:0]) begin
      fail($sformatf("bypass register gave %b for %b", captured[9:0], pattern[9:0]));
    end
  end
  tap_instruction(IR_IDCODE);
  tap_check_idcode("after the IDCODE instruction");

  // Shifts through Pause and Exit2: BYPASS set with a pause in the instruction, IDCODE read with a pause
  tap_shift_paused(1'b1, 4, {60'h0, IR_BYPASS}, 2, 1'b0, captured);
  if (captured[1:0] !== 2'b01) begin
    fail($sformatf("instruction register captured %b across a pause", captured[3:0]));
  end
  pattern = 64'h0000_0000_0000_0165;
  tap_shift_paused(1'b0, 10, pattern, 5, 1'b1, captured);
  if (captured[0] !== 1'b0 || captured[9:1] !== pattern[8:0]) begin
    fail($sformatf("bypass register gave %b for %b across a pause", captured[9:0], pattern[9:0]));
  end
  tap_shift_paused(1'b1, 4, {60'h0, IR_IDCODE}, 3, 1'b1, captured);
  tap_shift_paused(1'b0, 32, 64'h0, 16, 1'b0, captured);
  if (captured[31:0] !== IDCODE) begin
    fail($sformatf("IDCODE %h read across a pause", captured[31:0]));
  end

  // A start during traffic is refused and the traffic goes on
  send_group(0);
  while (rx_taken < 300) begin
    @(posedge clk);
  end
  mbist_start();
  mbist_status(status);
  if (status[22] !== 1'b1 || status[23] !== 1'b0 || status[20] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h after a start during traffic, expected refused", status));
  end
  wait_traffic_done();

  // Stop: the core is idle, but the cache still holds entries, so a start is refused again
  ring_write(REG_CONTROL, 32'h0);
  ring_clocks(20);
  ring_wait_idle();
  if (cached_count() == 0) begin
    fail("no cache entry is valid before the flush");
  end
  mbist_start();
  mbist_status(status);
  if (status[22] !== 1'b1 || status[23] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h after a start with valid cache entries, expected refused", status));
  end

  // Flush and start
  ring_invalidate(0, 1'b1);
  clocks(100);
  if (cached_count() != 0) begin
    fail("flush left entries in the cache");
  end
  ring_write(REG_CONTROL, 32'h1);
  ring_clocks(20);
  fetches = manager_fetches;
  mbist_start();
  start = tap_update_cycle;
  mbist_status(status);
  if (status[23] !== 1'b1 || status[22] !== 1'b0 || status[20] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h after an accepted start, expected running", status));
  end
  running_capture = tap_capture_cycle;

  // A descriptor waits while MBIST runs; its lookup marks the end
  send_group(1);
  while (status[20] !== 1'b1) begin
    mbist_poll(status);
    if (status[23] === 1'b1) begin
      running_capture = tap_capture_cycle;
    end
    if (cycle - start > 20000) begin
      fail("MBIST did not finish");
    end
  end
  if (status[21] !== 1'b1 || status[19:0] !== 20'h0 || status[22] !== 1'b0 || status[23] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h at the end, expected done and pass", status));
  end
  while (manager_fetches == fetches) begin
    @(posedge clk);
  end
  // A status copy that read running may lag the core by 12 TCK cycles
  if (real'(fetch_cycles[fetches]) < real'(running_capture) - 12.0 * tck_period / clk_period) begin
    fail("the dispatcher looked up a connection while MBIST ran");
  end
  $display("FIGURE mbist_cycles %0d", fetch_cycles[fetches] - start);
  if (fetch_cycles[fetches] - start < 2560 || fetch_cycles[fetches] - start >= 5000) begin
    fail($sformatf("MBIST took %0d cycles, and March C- on 256 words needs 2,560 and may take under 5,000",
                   fetch_cycles[fetches] - start));
  end
  wait_traffic_done();

  // A descriptor at each cycle offset of a start request: either the start is refused and the record goes
  // through, or the run passes and the record waits for it
  record = first_of_group(2);
  refused = 0;
  for (int offset = 0; offset < 16; offset++) begin
    ring_invalidate(0, 1'b1);
    clocks(20);
    fetches = manager_fetches;
    mbist_request();
    clocks(offset);
    offered = cycle;
    send_record(record + offset);
    repeat (12) @(posedge jtag_tck);
    mbist_status(status);
    while (status[23] === 1'b1) begin
      mbist_poll(status);
    end
    if (status[22] === 1'b1) begin
      refused++;
    end else if (status[21] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %h after a start %0d cycles ahead of a descriptor", status, offset));
    end
    ran[offset] = status[22] !== 1'b1;
    wait_traffic_done();
    if (manager_fetches == fetches) begin
      fail($sformatf("no lookup of the descriptor %0d cycles behind a start", offset));
    end
    lookup_wait[offset] = fetch_cycles[fetches] - offered;
  end
  $display("tlsrx_tb: starts with a descriptor 0 to 15 cycles behind: %0d refused, %0d ran", refused,
           16 - refused);

  // The first descriptor that a run held reached the dispatcher with the hold, one cycle after the last one that
  // was taken ahead of it. It waits for the check eight cycles after the hold and the 2,567-cycle run (BIST
  // control section), so its lookup comes that much later than the one before, less a cycle for the crossing.
  boundary = -1;
  for (int offset = 1; offset < 16; offset++) begin
    if (boundary < 0 && ran[offset] && !ran[offset - 1]) begin
      boundary = offset;
    end
  end
  if (boundary < 0) begin
    fail("the starts 0 to 15 cycles ahead of a descriptor did not go from refused to run");
  end
  $display("tlsrx_tb: descriptor %0d cycles behind the start waited %0d cycles for its lookup, the one before %0d",
           boundary, lookup_wait[boundary], lookup_wait[boundary - 1]);
  if (lookup_wait[boundary] < lookup_wait[boundary - 1] + 8 + 2567 - 1) begin
    fail($sformatf("the first descriptor held by MBIST was looked up after %0d cycles, %0d cycles before the check %s",
                   lookup_wait[boundary], lookup_wait[boundary - 1] + 8 + 2567 - 1 - lookup_wait[boundary],
                   "eight cycles into the hold and the 2,567-cycle run could have ended"));
  end
  ring_check_counters();
  mbist_start_in_run();
  tap_scans_without_shift();
endtask

// A second start while a run is in progress is refused, and the run goes on to pass at its own time (test access
// section, BIST control). A run restarted by the second request would still be running at the last read.
task automatic mbist_start_in_run();
  logic [23:0] status;
  longint start;
  longint second;
  ring_invalidate(0, 1'b1);
  clocks(20);
  mbist_start();
  start = tap_update_cycle;
  mbist_status(status);
  if (status[23] !== 1'b1 || status[22] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h after a start with the core idle and the cache flushed, expected running", status));
  end
  mbist_start();
  second = tap_update_cycle;
  mbist_status(status);
  if (status[23] !== 1'b1 || status[22] !== 1'b1 || status[20] !== 1'b0) begin
    fail($sformatf("MBIST_STATUS %h after a start during a run, expected running and refused", status));
  end

  // The run ends 8 + 2,567 cycles after the first request and its status reaches the TAP within 12 TCK cycles
  while (real'(cycle) < real'(start + 8 + 2567) + 12.0 * tck_period / clk_period) begin
    @(posedge clk);
  end
  mbist_poll(status);
  if (tap_capture_cycle >= second + 8 + 2567) begin
    fail("the status read after a refused start came too late to tell a restarted run");
  end
  if (status[23:20] !== 4'b0111 || status[19:0] !== 20'h0) begin
    fail($sformatf("MBIST_STATUS %h at the end of a run with a start refused in it, expected done, pass and refused",
                   status));
  end
  $display("tlsrx_tb: a start %0d cycles into a run was refused and the run passed", second - start);
endtask

// Scans with no shift: Update-IR right after Capture-IR loads IDCODE, and a data scan paused before its first
// shift still gives the whole captured IDCODE
task automatic tap_scans_without_shift();
  logic [63:0] captured;
  tap_instruction(IR_BYPASS);
  tap_ir_capture_update();
  tap_check_idcode("after an instruction scan with no shift");
  tap_shift_dr_after_pause(32, captured);
  if (captured[31:0] !== IDCODE) begin
    fail($sformatf("IDCODE %h from a scan paused before its first shift, expected %h", captured[31:0], IDCODE));
  end
endtask

// MBIST with a stuck-at fault in one SRAM model: pass is 0 and the fail map names that macro
task automatic run_mbist_fault();
  int fault_bit;
  logic [23:0] status;
  longint start;
  if (!$value$plusargs("fault_map_bit=%d", fault_bit)) begin
    fail("mbist_fault needs +fault_map_bit=N, the fail map bit of the faulty macro");
  end
  mbist_start();
  start = tap_update_cycle;
  tap_instruction(IR_MBIST_STATUS);
  status = '0;
  while (status[20] !== 1'b1) begin
    mbist_poll(status);
    if (cycle - start > 20000) begin
      fail("MBIST did not finish");
    end
  end
  if (status[21] !== 1'b0 || status[19:0] !== 20'(1 << fault_bit)) begin
    fail($sformatf("MBIST_STATUS %h with a fault in macro %0d, expected fail map %h and no pass", status,
                   fault_bit, 20'(1 << fault_bit)));
  end
  $display("tlsrx_tb: MBIST found the fault in macro %0d", fault_bit);
endtask
