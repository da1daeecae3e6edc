// Self-checking testbench of tlsrx_top, written from the interface specification
`timescale 1ns/1ps

module tlsrx_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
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

  // Run selection
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 1.176;
  real   ring_period = 5.0;
  real   tck_period = 20.0;
  real   ring_phase = 0.0;
  real   tck_phase = 0.0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit    bench_done = 1'b0;
  bit    verbose = 1'b0;

  // Failure report of the first fault only, since other processes may still run in the same time step
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
    // The simulation ends after this time step, and the failing process goes no further
    wait (1'b0);
  endtask

  // Seeded random streams: 0 scenario, 1 sender, 2 egress, 3 manager, 4 ring
  int unsigned random_state [5] = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5};

  function automatic int unsigned random_draw(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_draw(stream) % span);
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    int unsigned limit;
    limit = percent;
    return (random_draw(stream) % 100) < limit;
  endfunction

  `include "tlsrx_tb_vectors.svh"
  `include "tlsrx_tb_monitor.svh"
  `include "tlsrx_tb_receive.svh"
  `include "tlsrx_tb_egress.svh"
  `include "tlsrx_tb_manager.svh"
  `include "tlsrx_tb_ring.svh"
  `include "tlsrx_tb_jtag.svh"
  `include "tlsrx_tb_cases.svh"
  `include "tlsrx_tb_runs.svh"

  // Clocks at their own phases, drawn from the seed
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    ring_phase = 0.3 + 0.1 * ((seed * 7) % 40);
    tck_phase = 1.1 + 0.1 * ((seed * 13) % 90);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(tck_phase);
    forever begin
      #(tck_period / 2.0);
      jtag_tck = ~jtag_tck;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Watchdog, armed once the run is known
  bit     watchdog_armed = 1'b0;
  longint watchdog_cycles = 0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_cycles * clk_period);
    fail({$sformatf("watchdog after %0d cycles: %0d receive beats and %0d records taken, %0d statuses, ",
                    watchdog_cycles, rx_taken, records_accepted, statuses_seen),
          $sformatf("%0d requests, %0d refill beats queued, lane queues %0d %0d %0d %0d, ", manager_requests,
                    response_queue.size(), lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(),
                    lane_queue[3].size()),
          $sformatf("expected %0d %0d %0d %0d", expect_queue[0].size(), expect_queue[1].size(),
                    expect_queue[2].size(), expect_queue[3].size())});
  end

  // Main sequence
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    for (int s = 0; s < 5; s++) begin
      random_state[s] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (s + 1);
      if (random_state[s] == 0) begin
        random_state[s] = 1;
      end
    end
    watchdog_cycles = run_watchdog_cycles(test_name);
    $display("tlsrx_tb: run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    watchdog_armed = 1'b1;
    load_vectors(run_vector_set(test_name));
    power_up();
    run_selected(test_name);
    finish_checks();
    bench_done = 1'b1;
    if (!failed) begin
      $display("tlsrx_tb: run %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
