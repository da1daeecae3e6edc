// Reset models and the port monitor

// The bench mirrors each two-flop reset synchronizer. At a clock edge, sync2 is the domain's reset during the
// cycle that ends at the edge and sync1 is its reset during the cycle that starts there.
logic core_sync1 = 1'b0;
logic core_sync2 = 1'b0;
logic ring_sync1 = 1'b0;
logic ring_sync2 = 1'b0;
bit   core_reset_done_once = 1'b0;
// Clock edges seen, since the core's own synchronizer holds whatever it powered up with for its first two edges
int   core_edges = 0;
bit   ring_reset_done_once = 1'b0;
int   core_resets = 0;
real  core_leave_time = 0.0;
real  ring_leave_time = 0.0;

always @(posedge clk) begin
  core_edges <= core_edges + 1;
  core_sync1 <= rst_n;
  core_sync2 <= core_sync1;
  if (core_sync1 && !core_sync2) begin
    core_reset_done_once <= 1'b1;
    core_leave_time <= $realtime;
  end
  if (!core_sync1 && core_sync2) begin
    core_resets <= core_resets + 1;
  end
end

// The design's assertions hold from the first core reset on. A gate-level run starts from a random state, and
// until the reset has passed the core's synchronizer the assertions of the lanes' RTL would judge that state.
initial begin
  $assertoff;
  wait (core_reset_done_once);
  $asserton;
end

always @(posedge ring_clk) begin
  ring_sync1 <= ring_rst_n;
  ring_sync2 <= ring_sync1;
  if (ring_sync1 && !ring_sync2) begin
    ring_reset_done_once <= 1'b1;
    ring_leave_time <= $realtime;
  end
end

// No transfer completes on a core port while the core is in reset. The model starts in reset, but until the first
// reset has passed the core's synchronizer, after two edges, the core's ports hold its power-up state.
always @(posedge clk) begin
  if (!core_sync2 && core_edges >= 2) begin
    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      fail("receive beat taken while the core is in reset");
    end
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      fail("egress beat sent while the core is in reset");
    end
    if (cm_req_valid === 1'b1 && cm_req_ready === 1'b1) begin
      fail("context request sent while the core is in reset");
    end
    if (cm_rsp_valid === 1'b1 && cm_rsp_ready === 1'b1) begin
      fail("refill beat taken while the core is in reset");
    end
  end
  if (core_reset_done_once) begin
    if ($isunknown({rx_ready, tx_valid, cm_req_valid, cm_rsp_ready})) begin
      fail($sformatf("unknown control output: rx_ready %b tx_valid %b cm_req_valid %b cm_rsp_ready %b",
                     rx_ready, tx_valid, cm_req_valid, cm_rsp_ready));
    end
    if (tx_valid === 1'b1 && $isunknown({tx_first, tx_last})) begin
      fail("unknown tx_first or tx_last on a valid egress beat");
    end
    if (cm_req_valid === 1'b1 && $isunknown({cm_req_kind, cm_req_wb_valid})) begin
      fail("unknown request kind on a valid context request");
    end
  end
end

always @(posedge ring_clk) begin
  if (ring_reset_done_once && $isunknown(ring_out_valid)) begin
    fail("unknown ring_out_valid");
  end
end

// Reset pulses, asserted and released at a random point within a cycle
task automatic core_reset_pulse(input int cycles);
  #(clk_period * real'(random_range(0, 5, 95)) / 100.0);
  rst_n = 1'b0;
  #(clk_period * real'(cycles));
  rst_n = 1'b1;
endtask

task automatic ring_reset_pulse(input int cycles);
  #(ring_period * real'(random_range(0, 5, 95)) / 100.0);
  ring_rst_n = 1'b0;
  #(ring_period * real'(cycles));
  ring_rst_n = 1'b1;
endtask

// The host holds TMS high across a TAP reset, so the TAP stays in Test-Logic-Reset until it is driven out
task automatic tap_reset_pulse(input real length_ns);
  jtag_tms = 1'b1;
  jtag_trst_n = 1'b0;
  #(length_ns);
  jtag_trst_n = 1'b1;
endtask

// Reset pins changed from one process at given times from now, in time order. Overlapping pulses of several resets
// are built from these events, and a record group can be queued at the moment rst_n rises.
localparam int PIN_CORE_LOW = 0;
localparam int PIN_CORE_HIGH = 1;
localparam int PIN_RING_LOW = 2;
localparam int PIN_RING_HIGH = 3;
localparam int PIN_TAP_LOW = 4;
localparam int PIN_TAP_HIGH = 5;

real pin_time [$];
int  pin_action [$];
int  pin_group [$];

task automatic pin_event(input real delay, input int action, input int group);
  pin_time.push_back(delay);
  pin_action.push_back(action);
  pin_group.push_back(group);
endtask

task automatic run_pin_events();
  real now_offset;
  int next;
  now_offset = 0.0;
  while (pin_time.size() != 0) begin
    next = 0;
    foreach (pin_time[i]) begin
      if (pin_time[i] < pin_time[next]) begin
        next = i;
      end
    end
    #(pin_time[next] - now_offset);
    now_offset = pin_time[next];
    case (pin_action[next])
      PIN_CORE_LOW: rst_n = 1'b0;
      PIN_CORE_HIGH: begin
        rst_n = 1'b1;
        if (pin_group[next] >= 0) begin
          send_group(pin_group[next]);
        end
      end
      PIN_RING_LOW: ring_rst_n = 1'b0;
      PIN_RING_HIGH: ring_rst_n = 1'b1;
      PIN_TAP_LOW: begin
        jtag_tms = 1'b1;
        jtag_trst_n = 1'b0;
      end
      PIN_TAP_HIGH: jtag_trst_n = 1'b1;
      default: fail("unknown pin event");
    endcase
    pin_time.delete(next);
    pin_action.delete(next);
    pin_group.delete(next);
  end
endtask

// Wait until the core has left reset in the bench's model of its synchronizer
task automatic wait_core_live();
  while (!(core_sync1 && core_sync2)) begin
    @(posedge clk);
  end
endtask

task automatic wait_ring_live();
  while (!(ring_sync1 && ring_sync2)) begin
    @(posedge ring_clk);
  end
endtask

task automatic clocks(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic ring_clocks(input int count);
  repeat (count) @(posedge ring_clk);
endtask
