// Sending end of a valid/ready port, with the beat in a register at the port and a second register that takes the
// beat in flight when the port stalls. The ready toward the logic is a register, so the port's ready input drives
// only the port register's load enable. The top FLAG_BITS bits of a beat are framing flags, and their registers are
// reset so that the port's outputs are known from reset on.

module tlsrx_top_port_out #(
  parameter int WIDTH = 64,
  parameter int FLAG_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  localparam int DATA_BITS = WIDTH - FLAG_BITS;

  logic                 main_valid;
  logic                 skid_valid;
  logic [DATA_BITS-1:0] main_data;
  logic [DATA_BITS-1:0] skid_data;
  logic                 advance;
  logic                 push;

  // Valid is forced low by the synchronized reset in the cycle it asserts.
  assign port_valid = main_valid & rst_n;
  assign port_data[DATA_BITS-1:0] = main_data;
  assign push_ready = ~skid_valid;
  assign push = push_valid & ~skid_valid;
  assign advance = port_ready | ~main_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : push_data[DATA_BITS-1:0];
    end
  end

  // The second register takes every pushed beat, so only its valid flag waits for the port's ready.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data[DATA_BITS-1:0];
    end
  end

  // Framing flags
  if (FLAG_BITS > 0) begin : g_flags
    logic [FLAG_BITS-1:0] main_flags;
    logic [FLAG_BITS-1:0] skid_flags;

    assign port_data[WIDTH-1:DATA_BITS] = main_flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_flags <= '0;
        skid_flags <= '0;
      end else begin
        if (advance && (skid_valid || push)) begin
          main_flags <= skid_valid ? skid_flags : push_data[WIDTH-1:DATA_BITS];
        end
        if (push) begin
          skid_flags <= push_data[WIDTH-1:DATA_BITS];
        end
      end
    end
  end

endmodule
