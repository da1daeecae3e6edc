// Egress merger. Each lane's out_ beats enter a small queue of their own, and the merger takes the lanes in round
// robin at segment boundaries, packs two 64-bit data beats into one tx_ beat and passes headers alone in the low
// half. It reads every header it passes, so it can pulse the good and bad record events from status beats and
// mark the end of each lane's record for the idle check.

module tlsrx_merge (
  input  logic         clk,
  input  logic         rst_n,

  // lane egress
  input  logic [3:0]   out_valid,
  output logic [3:0]   out_ready,
  input  logic [3:0]   out_last,
  input  logic [255:0] out_data,

  // block egress
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_first,
  output logic         tx_last,
  output logic [127:0] tx_data,

  // events
  output logic         record_good,
  output logic         record_bad,
  output logic [3:0]   record_end
);

  localparam logic [3:0] KIND_STATUS = 4'd1;
  localparam logic [3:0] KIND_TAIL = 4'd2;
  localparam logic [3:0] VERDICT_GOOD = 4'd0;

  logic [3:0]   head_valid;
  logic [64:0]  head_entry [4];
  logic [3:0]   head_pop;

  logic         busy;
  logic [1:0]   current;
  logic         at_header;
  logic         high_half;
  logic         ends_record;
  logic [63:0]  low_data;

  logic         current_valid;
  logic         current_last;
  logic [63:0]  current_data;
  logic         next_found;
  logic [1:0]   next_lane;
  logic         push_valid;
  logic         push_ready;
  logic [129:0] push_data;
  logic         take;
  logic [3:0]   header_kind;
  logic [3:0]   header_verdict;
  logic         header_ends;
  logic         segment_done;

  // Lane queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tlsrx_top_port_in #(
      .WIDTH (65),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .port_valid (out_valid[lane]),
      .port_ready (out_ready[lane]),
      .port_data  ({out_last[lane], out_data[64*lane +: 64]}),
      .head_valid (head_valid[lane]),
      .head_data  (head_entry[lane]),
      .head_pop   (head_pop[lane])
    );
  end

  // Round robin from the lane after the current one
  always_comb begin
    next_found = 1'b0;
    next_lane = current;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && head_valid[2'(current + step)]) begin
        next_found = 1'b1;
        next_lane = 2'(current + step);
      end
    end
  end

  // Current lane's head
  assign current_valid = head_valid[current];
  assign current_last = head_entry[current][64];
  assign current_data = head_entry[current][63:0];
  assign header_kind = current_data[19:16];
  assign header_verdict = current_data[23:20];
  assign header_ends = (header_kind == KIND_TAIL) || (header_kind == KIND_STATUS && header_verdict != VERDICT_GOOD);

  // A header or a high half goes out; a low half waits in low_data
  assign take = busy && current_valid && (push_ready || (!at_header && !high_half));
  assign push_valid = busy && current_valid && (at_header || high_half);
  assign push_data = at_header ? {1'b1, current_last, 64'd0, current_data} : {1'b0, current_last, current_data, low_data};
  assign segment_done = take && current_last;

  always_comb begin
    head_pop = '0;
    head_pop[current] = take;
  end

  // Segment sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      current <= 2'd3;
      at_header <= 1'b0;
      high_half <= 1'b0;
      ends_record <= 1'b0;
    end else if (!busy) begin
      if (next_found) begin
        busy <= 1'b1;
        current <= next_lane;
        at_header <= 1'b1;
        high_half <= 1'b0;
      end
    end else if (take) begin
      if (current_last) begin
        busy <= 1'b0;
      end
      if (at_header) begin
        ends_record <= header_ends;
      end
      at_header <= 1'b0;
      high_half <= !at_header && !high_half;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !at_header && !high_half) begin
      low_data <= current_data;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_good <= 1'b0;
      record_bad <= 1'b0;
      record_end <= '0;
    end else begin
      record_good <= take && at_header && header_kind == KIND_STATUS && header_verdict == VERDICT_GOOD;
      record_bad <= take && at_header && header_kind == KIND_STATUS && header_verdict != VERDICT_GOOD;
      record_end <= '0;
      if (segment_done && (at_header ? header_ends : ends_record)) begin
        record_end[current] <= 1'b1;
      end
    end
  end

  // Egress port register
  tlsrx_top_port_out #(
    .WIDTH     (130),
    .FLAG_BITS (2)
  ) u_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .port_valid (tx_valid),
    .port_ready (tx_ready),
    .port_data  ({tx_first, tx_last, tx_data})
  );

endmodule
