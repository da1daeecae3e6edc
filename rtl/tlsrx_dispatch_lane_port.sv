// The dispatcher's register stage toward the four lanes. One data register feeds every lane's rec_data and
// ctx_data, and each lane and channel has its own valid register, since the dispatcher sends one beat at a time.
// A second register takes the beat in flight when the addressed lane stalls, so the lanes' ready outputs drive
// only this stage's load enable.

module tlsrx_dispatch_lane_port (
  input  logic        clk,
  input  logic        rst_n,

  // from the dispatcher
  input  logic        push_valid,
  output logic        push_ready,
  input  logic        push_context,
  input  logic [1:0]  push_lane,
  input  logic [63:0] push_data,

  // to the lanes
  output logic [3:0]  rec_valid,
  input  logic [3:0]  rec_ready,
  output logic [3:0]  ctx_valid,
  input  logic [3:0]  ctx_ready,
  output logic [63:0] lane_data
);

  logic [7:0]  main_valid;
  logic [63:0] main_data;
  logic        skid_valid;
  logic [7:0]  skid_target;
  logic [63:0] skid_data;
  logic [7:0]  push_target;
  logic        push;
  logic        advance;

  // Valids are forced low by the synchronized reset in the cycle it asserts.
  assign rec_valid = main_valid[3:0] & {4{rst_n}};
  assign ctx_valid = main_valid[7:4] & {4{rst_n}};
  assign lane_data = main_data;

  assign push_ready = ~skid_valid;
  assign push = push_valid & ~skid_valid;
  assign advance = (main_valid == '0) || ((main_valid & {ctx_ready, rec_ready}) != '0);

  // Target decode, rec_ lanes in bits 3:0, ctx_ lanes in bits 7:4
  always_comb begin
    push_target = '0;
    push_target[{push_context, push_lane}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid ? skid_target : (push ? push_target : '0);
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The second register takes every pushed beat, so only its valid flag waits for the lanes' ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_target <= '0;
    end else if (push) begin
      skid_target <= push_target;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
    end
  end

endmodule
