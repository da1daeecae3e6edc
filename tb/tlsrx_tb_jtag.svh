// JTAG host. TMS and TDI change after the falling edge of TCK, and TDO is sampled at the next falling edge, one
// full period after it changed, as the integration notes require of the host.

localparam logic [3:0] IR_IDCODE = 4'h1;
localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
localparam logic [3:0] IR_BYPASS = 4'hF;
localparam logic [31:0] IDCODE = 32'h0C5A_1001;

longint tap_update_cycle = 0;
longint tap_capture_cycle = 0;

// One TCK period: set TMS and TDI, let the TAP take them on the rising edge, return the TDO bit of that edge
task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  @(negedge jtag_tck);
  tdo = jtag_tdo;
endtask

task automatic tap_idle();
  bit tdo;
  @(negedge jtag_tck);
  repeat (5) tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// From Run-Test/Idle back to Run-Test/Idle
task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
  bit tdo;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < 4; i++) begin
    tck_cycle(i == 3, value[i], tdo);
    captured[i] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  if (captured[1:0] !== 2'b01) begin
    fail($sformatf("instruction register captured %b, expected xx01", captured));
  end
endtask

task automatic tap_shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
  bit tdo;
  captured = '0;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  // Capture-DR acts on the rising edge that leaves it
  tck_cycle(1'b0, 1'b0, tdo);
  tap_capture_cycle = cycle;
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, value[i], tdo);
    if ($isunknown(jtag_tdo)) begin
      fail("unknown jtag_tdo while shifting");
    end
    captured[i] = tdo;
  end
  // Update-DR acts on the falling edge in that state
  tck_cycle(1'b1, 1'b0, tdo);
  tap_update_cycle = cycle;
  tck_cycle(1'b0, 1'b0, tdo);
endtask

task automatic tap_instruction(input logic [3:0] value);
  logic [3:0] captured;
  tap_shift_ir(value, captured);
endtask

task automatic tap_check_idcode(input string when);
  logic [63:0] captured;
  tap_shift_dr(32, 64'h0, captured);
  if (captured[31:0] !== IDCODE) begin
    fail($sformatf("IDCODE %h %s, expected %h", captured[31:0], when, IDCODE));
  end
endtask

// The TAP's copy of the status follows the core within 12 TCK cycles, so the host waits that long in
// Run-Test/Idle after a start request (test access section, TAP)
task automatic mbist_start();
  logic [63:0] captured;
  bit tdo;
  tap_instruction(IR_MBIST_CTRL);
  tap_shift_dr(1, 64'h1, captured);
  repeat (12) tck_cycle(1'b0, 1'b0, tdo);
endtask

task automatic mbist_status(output logic [23:0] status);
  logic [63:0] captured;
  tap_instruction(IR_MBIST_STATUS);
  tap_shift_dr(24, 64'h0, captured);
  status = captured[23:0];
endtask

// Poll MBIST_STATUS in place, one capture after another
task automatic mbist_poll(output logic [23:0] status);
  logic [63:0] captured;
  tap_shift_dr(24, 64'h0, captured);
  status = captured[23:0];
endtask

// A shift that leaves Shift-xR after pause_at bits, waits in Pause-xR and comes back through Exit2-xR. With
// update_from_exit2 the shift ends through Pause-xR and Exit2-xR into Update-xR as well.
task automatic tap_shift_paused(input bit instruction, input int length, input logic [63:0] value, input int pause_at,
                                input bit update_from_exit2, output logic [63:0] captured);
  bit tdo;
  captured = '0;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  if (instruction) begin
    tck_cycle(1'b1, 1'b0, tdo);
  end
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == pause_at - 1 || i == length - 1, value[i], tdo);
    captured[i] = tdo;
    if (i == pause_at - 1 && i != length - 1) begin
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    end
  end
  if (update_from_exit2) begin
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// A start request whose Update-DR is the last thing done, so the caller can act in the cycles after it. TMS is
// left low, so the TAP goes on to Run-Test/Idle.
task automatic mbist_request();
  bit tdo;
  tap_instruction(IR_MBIST_CTRL);
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b1, 1'b1, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tap_update_cycle = cycle;
  jtag_tms = 1'b0;
endtask

// An instruction scan with no shift: Capture-IR, Exit1-IR and Update-IR, which loads the captured 0001
task automatic tap_ir_capture_update();
  bit tdo;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// A data scan that leaves Capture-DR for Exit1-DR, waits in Pause-DR and shifts the whole register from Exit2-DR
task automatic tap_shift_dr_after_pause(input int length, output logic [63:0] captured);
  bit tdo;
  captured = '0;
  @(negedge jtag_tck);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, 1'b0, tdo);
    captured[i] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask
