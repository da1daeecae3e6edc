// Ring node: frames, registers, commands into the core, and each reset alone and together
module tb_ring;

  logic clk;
  logic ring_clk;
  logic raw_rst_n;
  logic raw_ring_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  int   errors;

  initial clk = 1'b0;
  always #0.588 clk = !clk;

  initial ring_clk = 1'b0;
  always #2.5 ring_clk = !ring_clk;

  tlsrx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .rst_n_out (core_rst_n)
  );

  tlsrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (raw_ring_rst_n),
    .rst_n_out (ring_rst_n)
  );

  // Unit under test
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        core_idle;
  logic        dispatch_enable;
  logic        inv_valid;
  logic        inv_ready;
  logic [15:0] inv_conn;
  logic        inv_all;
  logic        inv_done;
  logic [3:0]  count;

  tlsrx_ring_node u_dut (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .core_idle            (core_idle),
    .dispatch_enable      (dispatch_enable),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_conn             (inv_conn),
    .inv_all              (inv_all),
    .inv_done             (inv_done),
    .count_record_good    (count[0]),
    .count_record_bad     (count[1]),
    .count_protocol_error (count[2]),
    .count_cache_miss     (count[3])
  );

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  // Context cache stand-in: takes a command after ready_delay cycles, finishes it done_delay later
  int         ready_delay;
  int         done_delay;
  int         ready_count;
  int         done_count;
  logic       busy_in_cache;
  int         commands;
  logic [16:0] command_log [0:1023];
  realtime     command_time [0:1023];

  assign inv_ready = core_rst_n && inv_valid && !busy_in_cache && (ready_count >= ready_delay);
  assign inv_done  = core_rst_n && ((inv_valid && inv_ready && done_delay == 0)
                                    || (busy_in_cache && done_count >= done_delay));

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ready_count   <= 0;
      done_count    <= 0;
      busy_in_cache <= 1'b0;
    end else begin
      ready_count <= (inv_valid && !inv_ready) ? ready_count + 1 : 0;
      if (inv_valid && inv_ready) begin
        command_log[commands]  = {inv_all, inv_conn};
        command_time[commands] = $realtime;
        commands++;
        busy_in_cache <= (done_delay != 0);
        done_count    <= 1;
      end else if (busy_in_cache) begin
        done_count <= done_count + 1;
        if (inv_done) begin
          busy_in_cache <= 1'b0;
        end
      end
    end
  end

  // Event sources and the expected counts
  logic        events_on;
  logic [31:0] expected_count [0:3];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
      for (int i = 0; i < 4; i++) begin
        expected_count[i] = 0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (count[i]) begin
          expected_count[i] = expected_count[i] + 1;
        end
      end
      count <= events_on ? 4'($urandom) : 4'd0;
    end
  end

  // A busy bit that is low in the ring domain means the core has no command in hand
  always @(posedge ring_clk) begin
    if (ring_rst_n && core_rst_n && !u_dut.inv_busy) begin
      check(!u_dut.u_core.inv_valid && !u_dut.u_core.inv_wait && !busy_in_cache,
            "invalidate busy low while the core still works on a command");
    end
  end

  // Ring frames: a frame driven after one falling edge is answered after the next
  function automatic logic [47:0] frame(input logic response, input logic write, input logic [5:0] node,
                                        input logic [7:0] address, input logic [31:0] data);
    return {response, write, node, address, data};
  endfunction

  task automatic ring_send(input logic [47:0] data, output logic out_valid, output logic [47:0] out_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = {48{1'bx}};
    out_valid     = ring_out_valid;
    out_data      = ring_out_data;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic        out_valid;
    logic [47:0] out_data;
    ring_send(frame(1'b0, 1'b0, 6'd5, address, 32'hDEAD_BEEF), out_valid, out_data);
    check(out_valid === 1'b1, $sformatf("no response to a read of %h", address));
    check(out_data[47:32] === {1'b1, 1'b0, 6'd5, address}, $sformatf("response header %h", out_data[47:32]));
    data = out_data[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic        out_valid;
    logic [47:0] out_data;
    ring_send(frame(1'b0, 1'b1, 6'd5, address, data), out_valid, out_data);
    check(out_valid === 1'b1 && out_data === frame(1'b1, 1'b1, 6'd5, address, data),
          $sformatf("write response %b %h", out_valid, out_data));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] data;
    ring_read(address, data);
    check(data === want, $sformatf("register %h read %h, expected %h", address, data, want));
  endtask

  task automatic wait_not_busy(input int limit, output int cycles);
    logic [31:0] status;
    cycles = 0;
    status = 32'h3;
    while ((status & 32'h3) != 0 && cycles < limit) begin
      ring_read(8'h0C, status);
      cycles += 2;
    end
    check((status & 32'h3) == 0, "busy bits stuck");
  endtask

  // Core reset of the minimum length, 16 clk cycles
  task automatic core_reset();
    @(posedge clk);
    #0.1 raw_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 raw_rst_n = 1'b1;
  endtask

  // Ring reset of the minimum length, 4 ring cycles
  task automatic ring_reset();
    @(posedge ring_clk);
    #0.1 raw_ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.1 raw_ring_rst_n = 1'b1;
  endtask

  // One invalidate with a reset of the given kind landing offset cycles after the write frame
  int worst_busy_after_core;

  task automatic reset_trial(input int kind, input int offset);
    logic        out_valid;
    logic [47:0] out_data;
    logic [15:0] connection;
    int          earlier;
    int          cycles;
    int          busy_cycles;
    realtime     reset_time;
    connection = 16'($urandom);
    earlier     = commands;
    fork
      ring_send(frame(1'b0, 1'b1, 6'd5, 8'h08, {16'd0, connection}), out_valid, out_data);
      begin
        @(negedge ring_clk);
        if (kind == 1) begin
          repeat (offset) @(posedge ring_clk);
        end else begin
          repeat (offset) @(posedge clk);
        end
        reset_time = $realtime;
        fork
          if (kind != 1) core_reset();
          if (kind != 0) ring_reset();
        join
      end
    join
    if (kind != 1) begin
      // Ring cycles from the core leaving reset to the busy bit falling
      wait (core_rst_n);
      busy_cycles = 0;
      while (u_dut.inv_busy && busy_cycles < 50) begin
        @(posedge ring_clk);
        busy_cycles++;
      end
      if (kind == 0) begin
        worst_busy_after_core = (busy_cycles > worst_busy_after_core) ? busy_cycles : worst_busy_after_core;
        check(busy_cycles <= 8, $sformatf("busy fell %0d ring cycles after the core reset", busy_cycles));
      end
    end
    wait (core_rst_n && ring_rst_n);
    wait_not_busy(100, cycles);
    check(commands - earlier <= 1, "a command ran twice");
    if (commands - earlier == 1) begin
      check(command_log[earlier] == {1'b0, connection}, "a command arrived changed");
      check(kind == 1 || command_time[earlier] < reset_time + 4.0,
            $sformatf("a command in flight across a core reset was carried out (offset %0d)", offset));
    end
    if (kind == 1 && out_valid) begin
      check(commands - earlier == 1, $sformatf("a command taken by the ring was lost (offset %0d)", offset));
    end

    // The next command runs exactly once
    earlier     = commands;
    connection = 16'($urandom);
    ring_write(8'h08, {1'b1, 15'd0, connection});
    wait_not_busy(100, cycles);
    check(commands - earlier == 1 && command_log[earlier] == {1'b1, connection},
          $sformatf("command after a reset of kind %0d at offset %0d", kind, offset));
    expect_read(8'h0C, 32'h4);
  endtask

  logic [31:0] data;
  logic        out_valid;
  logic [47:0] out_data;
  logic [47:0] sent;
  int          cycles;
  int          earlier;
  logic [31:0] frozen [0:3];

  initial begin
    errors                = 0;
    commands              = 0;
    ready_delay           = 3;
    done_delay            = 5;
    events_on             = 1'b0;
    core_idle             = 1'b1;
    ring_in_valid         = 1'b0;
    ring_in_data          = '0;
    worst_busy_after_core = 0;

    // Both resets together from whatever state the flops start in, at the minimum lengths
    raw_rst_n      = 1'b1;
    raw_ring_rst_n = 1'b1;
    #7;
    fork
      core_reset();
      ring_reset();
    join
    wait (core_rst_n && ring_rst_n);
    check(!$isunknown({ring_out_valid, dispatch_enable, inv_valid}), "control outputs unknown after reset");

    // Register reads after reset
    expect_read(8'h00, 32'h7C5A_0001);
    expect_read(8'h04, 32'h1);
    expect_read(8'h0C, 32'h4);
    for (int a = 8'h20; a <= 8'h2C; a += 4) begin
      expect_read(8'(a), 32'h0);
    end
    expect_read(8'h08, 32'h0);
    expect_read(8'h10, 32'h0);
    expect_read(8'h14, 32'h0);
    expect_read(8'h02, 32'h0);
    check(dispatch_enable === 1'b1, "dispatch enable after reset");

    // Frames for other nodes and responses pass unchanged, one a cycle
    for (int i = 0; i < 200; i++) begin
      logic [47:0] random_frame;
      random_frame = {$urandom, $urandom};
      if (random_frame[47] == 1'b0 && random_frame[45:40] == 6'd5) begin
        random_frame[45:40] = 6'd6;
      end
      @(negedge ring_clk);
      ring_in_valid = random_frame[0] | random_frame[1];
      ring_in_data  = random_frame;
      sent          = random_frame;
      @(posedge ring_clk);
      #0.1;
      check(ring_out_valid === ring_in_valid, "frame valid not passed");
      if (ring_out_valid) begin
        check(ring_out_data === sent, $sformatf("frame %h passed as %h", sent, ring_out_data));
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Back-to-back requests to this node, mixed with others
    for (int i = 0; i < 20; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame(1'b0, 1'b0, (i % 3 == 0) ? 6'd4 : 6'd5, 8'h00, 32'(i));
      sent          = ring_in_data;
      @(posedge ring_clk);
      #0.1;
      if (i % 3 == 0) begin
        check(ring_out_data === sent, "frame for node 4 changed");
      end else begin
        check(ring_out_data === frame(1'b1, 1'b0, 6'd5, 8'h00, 32'h7C5A_0001), "back-to-back read of ID");
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Control register and the dispatch enable level
    ring_write(8'h04, 32'hFFFF_FFFE);
    expect_read(8'h04, 32'h0);
    repeat (4) @(posedge clk);
    check(dispatch_enable === 1'b0, "dispatch enable did not fall");
    ring_write(8'h04, 32'h1);
    expect_read(8'h04, 32'h1);
    repeat (4) @(posedge clk);
    check(dispatch_enable === 1'b1, "dispatch enable did not rise");

    // Read-only registers ignore writes
    ring_write(8'h00, 32'h0);
    ring_write(8'h20, 32'h1234);
    expect_read(8'h00, 32'h7C5A_0001);
    expect_read(8'h20, 32'h0);

    // Invalidate handshake, one connection and then all, with the cache answering at once
    // and the done in the same cycle as the acceptance
    for (int delays = 0; delays < 3; delays++) begin
      ready_delay = (delays == 0) ? 0 : 7;
      done_delay  = (delays == 2) ? 0 : 11;
      earlier      = commands;
      ring_write(8'h08, 32'h0000_1234);
      ring_read(8'h0C, data);
      check(data[0] == 1'b1, "invalidate busy not set");
      ring_write(8'h08, 32'h0000_5555);
      wait_not_busy(100, cycles);
      check(commands == earlier + 1 && command_log[earlier] == 17'h0_1234, "invalidate of one connection");
      earlier = commands;
      ring_write(8'h08, 32'h8000_0077);
      wait_not_busy(100, cycles);
      check(commands == earlier + 1 && command_log[earlier] == 17'h1_0077, "invalidate of all entries");
    end
    $display("invalidate: busy for %0d ring cycles with ready after 7 and done after 11 core cycles", cycles);
    ready_delay = 3;
    done_delay  = 5;

    // Core idle level
    core_idle = 1'b0;
    repeat (6) @(posedge ring_clk);
    expect_read(8'h0C, 32'h0);
    core_idle = 1'b1;
    repeat (6) @(posedge ring_clk);
    expect_read(8'h0C, 32'h4);

    // Snapshot of quiet counters gives their exact values
    events_on = 1'b1;
    repeat (300) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    ring_write(8'h10, 32'h0);
    wait_not_busy(100, cycles);
    for (int i = 0; i < 4; i++) begin
      expect_read(8'(8'h20 + 4 * i), expected_count[i]);
    end

    // Snapshot while counting lies between the counts earlier and after, and then holds
    events_on = 1'b1;
    repeat (100) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      frozen[i] = expected_count[i];
    end
    ring_write(8'h10, 32'h0);
    wait_not_busy(100, cycles);
    for (int i = 0; i < 4; i++) begin
      ring_read(8'(8'h20 + 4 * i), data);
      check(data >= frozen[i] && data <= expected_count[i], "snapshot outside the counts around it");
      frozen[i] = data;
    end
    repeat (50) @(posedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      expect_read(8'(8'h20 + 4 * i), frozen[i]);
    end
    events_on = 1'b0;

    // Status during a core reset: core in reset, commands refused as busy
    fork
      core_reset();
      begin
        repeat (11) @(posedge clk);
        ring_read(8'h0C, data);
        check(data[3] == 1'b1, $sformatf("status %h during a core reset", data));
      end
    join
    wait_not_busy(100, cycles);

    // First access right after each reset ends
    fork
      ring_reset();
    join
    @(posedge ring_clk iff ring_rst_n);
    ring_read(8'h00, data);
    check(data == 32'h7C5A_0001, "first read after a ring reset");
    check(u_dut.enable_level == 1'b1, "control after a ring reset");
    core_reset();
    @(posedge clk iff core_rst_n);
    #0.1 count = 4'b0001;
    @(posedge clk);
    #0.1 count = 4'b0000;
    repeat (4) @(posedge clk);
    check(u_dut.u_core.counter[0] == 32'd1, "event in the first cycle after a core reset");
    wait_not_busy(100, cycles);

    // Resets of each kind alone and together at every cycle of an invalidate transfer
    for (int offset = 0; offset < 90; offset++) begin
      reset_trial(0, offset);
    end
    for (int offset = 0; offset < 24; offset++) begin
      reset_trial(1, offset);
    end
    for (int offset = 0; offset < 90; offset++) begin
      reset_trial(2, offset);
    end
    $display("busy fell within %0d ring cycles of the core leaving reset", worst_busy_after_core);

    // A snapshot across a core reset is dropped and the old snapshot stays
    events_on = 1'b1;
    repeat (50) @(posedge clk);
    fork
      ring_write(8'h10, 32'h0);
      core_reset();
    join
    events_on = 1'b0;
    wait_not_busy(100, cycles);
    ring_write(8'h10, 32'h0);
    wait_not_busy(100, cycles);
    for (int i = 0; i < 4; i++) begin
      expect_read(8'(8'h20 + 4 * i), expected_count[i]);
    end

    // No frame passes while the ring is in reset
    fork
      ring_reset();
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_send(frame(1'b0, 1'b0, 6'd2, 8'h00, 32'h1), out_valid, out_data);
        check(!out_valid, "frame passed during a ring reset");
      end
    join

    if (errors != 0) begin
      $fatal(1, "tb_ring FAILED with %0d errors", errors);
    end
    $display("tb_ring PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_ring timed out");
  end

endmodule
