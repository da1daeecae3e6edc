// The out_ port register of the lane, with a second register that takes the beat in flight when out_ready falls.
// The push side sees a registered ready, so out_ready drives only these two registers' load enables.

module tlsrx_lane_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic        port_valid,
  input  logic        port_ready,
  output logic        port_last,
  output logic [63:0] port_data,
  output logic        empty
);

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        advance;
  logic        push;

  assign push_ready = !skid_valid;
  assign push = push_valid && !skid_valid;
  assign advance = port_ready || !port_valid;
  assign empty = !port_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      port_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      port_last <= skid_valid ? skid_last : push_last;
      port_data <= skid_valid ? skid_data : push_data;
    end
  end

  // The second register copies every push, so out_ready does not reach its enables
  always_ff @(posedge clk) begin
    if (push) begin
      skid_last <= push_last;
      skid_data <= push_data;
    end
  end

endmodule
