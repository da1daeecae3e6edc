// Verdict sequencing. When the cipher releases a record's last block, the tail unit is started exactly 15 cycles
// later and the status beat is formed in the tail's done cycle, so it leaves the lane a fixed number of cycles after
// the release. The count is measured, not assumed, and goes into the status header.

module tlsrx_lane_verdict (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          release_block,

  // slot of the record waiting for or in its tail
  output logic          slot,
  input  logic [1:0]    slot_pad_done,
  input  logic          slot_aes256,
  input  logic          slot_sha256,
  input  logic [15:0]   slot_conn,
  input  logic [10:0]   slot_blocks,
  input  logic [15:0]   slot_length,
  input  logic [10:0]   slot_first_block,
  input  logic          slot_fail,
  output logic          free_write,

  // tail unit
  output logic          tail_start,
  input  logic          tail_done,
  input  logic          tail_ok,

  // status beat
  output logic          status_valid,
  output logic          status_good,
  output logic [63:0]   status_header,

  // plaintext buffer
  output logic [11:0]   tail_base,
  output logic [11:0]   tail_pointer,

  // hold-back and engine sharing
  output logic          tail_free,
  output logic          tail_waiting
);

  // Cn read to tail start: one cycle of SRAM read, 15 of AES-256, and two back for the tail's read latency
  localparam logic [3:0] START_DELAY = 4'd14;

  logic       pending;
  logic       started;
  logic [3:0] start_count;
  logic [9:0] latency;
  logic [3:0] verdict;

  // Tail start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      started <= 1'b0;
      start_count <= 4'd0;
      tail_start <= 1'b0;
    end else begin
      tail_start <= start_count == 4'd1;
      if (release_block) begin
        pending <= 1'b1;
        started <= 1'b0;
        start_count <= START_DELAY;
      end else begin
        if (start_count != 4'd0) begin
          start_count <= start_count - 4'd1;
        end
        if (tail_start) begin
          started <= 1'b1;
        end
        if (tail_done) begin
          pending <= 1'b0;
        end
      end
    end
  end

  assign tail_free = !pending;
  assign tail_waiting = pending && !started;

  // Latency count, equal to the cycles from the release to the status beat's transfer
  always_ff @(posedge clk) begin
    if (release_block) begin
      latency <= 10'd2;
    end else begin
      latency <= latency + 10'd1;
    end
  end

  // Status beat
  assign verdict = slot_fail ? 4'd2 : (tail_ok ? 4'd0 : 4'd1);
  assign status_valid = tail_done;
  assign status_good = verdict == 4'd0;
  assign status_header = {6'd0, latency, slot_length, 6'd0, slot_aes256, slot_sha256, verdict, 4'd1, slot_conn};

  // Slot and pointers
  assign free_write = tail_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      tail_base <= 12'd0;
    end else if (tail_done) begin
      slot <= !slot;
      tail_base <= tail_base + 12'(slot_blocks);
    end
  end

  // The tail reads from its start block on, which is known once the pad byte is
  assign tail_pointer = tail_base + (slot_pad_done[slot] ? 12'(slot_first_block) : 12'd0);

endmodule
