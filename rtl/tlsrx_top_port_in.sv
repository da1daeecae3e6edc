// Receiving end of a valid/ready port. The beat is registered at the port and then queued. The ready output
// counts the beat that may arrive in the same cycle, so once high it stays high until a beat arrives.

module tlsrx_top_port_in #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  function automatic int bits_for(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = bits_for(DEPTH);
  localparam int COUNT_BITS = bits_for(DEPTH + 1);

  logic                    ready;
  logic                    arrive;
  logic                    capture_valid;
  logic [WIDTH-1:0]        capture_data;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   remaining;
  logic                    pop;

  // Ready is forced low by the synchronized reset in the cycle it asserts.
  assign port_ready = ready & rst_n;
  assign arrive = port_valid & port_ready;
  assign head_valid = stored != '0;
  assign head_data = entry[read_pointer];
  assign pop = head_pop & head_valid;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= port_data;
  end

  // Queue
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      entry[write_pointer] <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (capture_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(capture_valid) - COUNT_BITS'(pop);
    end
  end

  // Ready from the occupancy after this edge
  assign occupancy = stored + COUNT_BITS'(capture_valid);
  assign remaining = occupancy - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (arrive) begin
      ready <= remaining < COUNT_BITS'(DEPTH - 1);
    end else begin
      ready <= remaining < COUNT_BITS'(DEPTH);
    end
  end

endmodule
