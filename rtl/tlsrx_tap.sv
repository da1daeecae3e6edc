// IEEE 1149.1 TAP controller with a 4-bit instruction register and the MBIST instructions.
// MBIST_CTRL sends a start request to the core through a four-phase handshake. The TAP also
// keeps a copy of the core's MBIST status, refreshed by a second handshake that it repeats for
// as long as TCK runs, and MBIST_STATUS captures that copy. Every flop is cleared by jtag_trst_n.
module tlsrx_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start_req,
  input  logic        start_ack,
  output logic        status_req,
  input  logic        status_ack,
  input  logic [23:0] status_data,
  // IDCODE fields set in metal at the top; the defaults are release 1.3's values
  input  logic [3:0]  idcode_version = 4'h0,
  input  logic [10:0] idcode_manufacturer = 11'h000
);

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0C5A_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [23:0] status_copy;
  logic        start_ack_sync;
  logic        status_ack_sync;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  // The instruction changes at the rising edge that leaves Update-IR, half a cycle after the
  // standard's falling edge, which no data register can observe.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {jtag_tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // Data register select, every other code is BYPASS
  assign select_idcode  = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_MBIST_CTRL);
  assign select_status  = (instruction == IR_MBIST_STATUS);

  // Data register shift, entering at the selected register's length
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {idcode_version, IDCODE_VALUE[27:12], idcode_manufacturer, IDCODE_VALUE[0]};
      end else if (select_status) begin
        dr_shift <= {8'd0, status_copy};
      end else if (select_control) begin
        dr_shift <= {31'd0, start_req || start_ack_sync};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {jtag_tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift[23:0] <= {jtag_tdi, dr_shift[23:1]};
      end else begin
        dr_shift[0] <= jtag_tdi;
      end
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // Start request to the core
  // These synchronizers have no reset. After jtag_trst_n they settle within two TCK edges,
  // well before the TAP can reach an Update-DR or a status capture.
  tlsrx_sync2 u_start_ack_sync (
    .clk   (jtag_tck),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  // The request is an update that acts in the core, so it is raised on the falling edge in Update-DR, as the
  // standard places it, and a host that stops TCK low there still starts the run. A request made while the previous
  // one is still in its handshake is dropped.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_req <= 1'b0;
    end else if (start_req && start_ack_sync) begin
      start_req <= 1'b0;
    end else if (state == UPDATE_DR && select_control && dr_shift[0] && !start_req && !start_ack_sync) begin
      start_req <= 1'b1;
    end
  end

  // Status copy from the core
  tlsrx_sync2 u_status_ack_sync (
    .clk   (jtag_tck),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // The core holds status_data from before it raises status_ack until it sees the request fall
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_req  <= 1'b0;
      status_copy <= '0;
    end else if (status_req && status_ack_sync) begin
      status_req  <= 1'b0;
      status_copy <= status_data;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

endmodule
