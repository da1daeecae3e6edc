// Lane ingress. Segments on rec_ are parsed by counting their beats from the descriptor: the first segment of a
// record binds it to the slot that took its context row, and every block is written into the staging ring when
// its high half arrives. Space for a whole segment is reserved before its descriptor is taken, so rec_ready never
// falls inside a segment. Context rows go beat by beat into the free slot.

module tlsrx_lane_ingress (
  input  logic          clk,
  input  logic          rst_n,

  // rec_ and ctx_ beats from the port registers
  input  logic          rec_beat,
  input  logic [63:0]   rec_word,
  input  logic          rec_ready_now,
  output logic          rec_ready_next,
  input  logic          ctx_beat,
  input  logic [63:0]   ctx_word,
  input  logic          ctx_ready_now,
  output logic          ctx_ready_next,

  // staging ring
  output logic          stage_write,
  output logic [7:0]    stage_write_address,
  output logic [127:0]  stage_write_data,
  output logic [8:0]    stage_write_pointer,
  input  logic [8:0]    stage_read_pointer,

  // slots
  input  logic [1:0]    slot_allocated,
  output logic          slot_ctx_write,
  output logic          slot_ctx_slot,
  output logic [3:0]    slot_ctx_index,
  output logic [63:0]   slot_ctx_word,
  output logic          slot_begin_write,
  output logic          slot_begin_slot,
  output logic [15:0]   slot_begin_conn,
  output logic [23:0]   slot_begin_type_version,
  output logic [10:0]   slot_begin_blocks,
  output logic [11:0]   slot_begin_base,
  output logic          slot_begin_fail,
  output logic          slot_fail_write,
  output logic          slot_fail_slot
);

  // Largest segment is 64 blocks and two copies, plus one block that may complete in the same cycle
  localparam logic [8:0] STAGE_LIMIT = 9'd189;

  logic [7:0]  beats_left;
  logic        descriptor_high;
  logic        high_half;
  logic [63:0] low_word;
  logic        segment_last;
  logic        record_slot;
  logic [8:0]  write_pointer;
  logic [11:0] next_base;
  logic [3:0]  ctx_count;
  logic        ctx_slot;

  logic        at_descriptor;
  logic        descriptor_first;
  logic [6:0]  descriptor_blocks;
  logic [7:0]  segment_beats;
  logic [15:0] record_length;
  logic [10:0] record_blocks;
  logic        body_beat;
  logic        block_done;
  logic [7:0]  beats_left_next;
  logic [8:0]  write_pointer_next;
  logic [8:0]  staged;
  logic [3:0]  ctx_count_next;
  logic        ctx_slot_next;

  // Beat decode
  assign at_descriptor = beats_left == 8'd0;
  assign descriptor_first = rec_word[16];
  assign descriptor_blocks = rec_word[30:24];
  assign segment_beats = 8'd1 + (descriptor_first ? 8'd4 : 8'd0) + {descriptor_blocks, 1'b0};
  assign body_beat = rec_beat && !at_descriptor && !descriptor_high;
  assign block_done = body_beat && high_half;

  // Record length from the descriptor's two halves
  assign record_length = {low_word[63:56], rec_word[7:0]};
  assign record_blocks = record_length[14:4] - 11'd1;

  // Segment sequencing
  always_comb begin
    beats_left_next = beats_left;
    if (rec_beat) begin
      beats_left_next = at_descriptor ? segment_beats : beats_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 8'd0;
      descriptor_high <= 1'b0;
      high_half <= 1'b0;
      segment_last <= 1'b0;
      record_slot <= 1'b0;
      next_base <= 12'd0;
    end else if (rec_beat) begin
      beats_left <= beats_left_next;
      if (at_descriptor) begin
        descriptor_high <= 1'b1;
      end else if (descriptor_high) begin
        descriptor_high <= 1'b0;
        high_half <= 1'b0;
        segment_last <= low_word[17];
        if (low_word[16]) begin
          next_base <= next_base + 12'(record_blocks);
        end
      end else begin
        high_half <= !high_half;
        if (beats_left == 8'd1 && segment_last) begin
          record_slot <= !record_slot;
        end
      end
    end
  end

  // The low half of a block and the descriptor's low half wait here
  always_ff @(posedge clk) begin
    if (rec_beat && (at_descriptor || (body_beat && !high_half))) begin
      low_word <= rec_word;
    end
  end

  // Slot updates from a complete descriptor
  assign slot_begin_write = rec_beat && descriptor_high && low_word[16];
  assign slot_begin_slot = record_slot;
  assign slot_begin_conn = low_word[15:0];
  assign slot_begin_type_version = low_word[55:32];
  assign slot_begin_blocks = record_blocks;
  assign slot_begin_base = next_base;
  assign slot_begin_fail = low_word[18];
  assign slot_fail_write = rec_beat && descriptor_high && !low_word[16] && low_word[18];
  assign slot_fail_slot = record_slot;

  // Staging writes
  assign write_pointer_next = write_pointer + 9'(block_done);
  assign stage_write = block_done;
  assign stage_write_address = write_pointer[7:0];
  assign stage_write_data = {rec_word, low_word};
  assign stage_write_pointer = write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // rec_ready for the next cycle
  // A beat may arrive in this cycle unseen. With two or more beats still due, or one due and ready low now, the next
  // beat is surely inside the segment. Otherwise it may be a descriptor, which needs room for the largest segment.
  assign staged = write_pointer_next - stage_read_pointer;
  assign rec_ready_next = (beats_left_next >= 8'd2) || (beats_left_next == 8'd1 && !rec_ready_now)
                          || (staged <= STAGE_LIMIT);

  // Context rows
  assign ctx_count_next = ctx_count + 4'(ctx_beat);
  assign ctx_slot_next = (ctx_beat && ctx_count == 4'd15) ? !ctx_slot : ctx_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_count <= 4'd0;
      ctx_slot <= 1'b0;
    end else begin
      ctx_count <= ctx_count_next;
      ctx_slot <= ctx_slot_next;
    end
  end

  assign slot_ctx_write = ctx_beat;
  assign slot_ctx_slot = ctx_slot;
  assign slot_ctx_index = ctx_count;
  assign slot_ctx_word = ctx_word;

  // ctx_ready for the next cycle
  // With 15 beats in, the beat in flight may be the row's last, and then the next one opens the other slot. With
  // ready low now nothing is in flight, so the next beat is surely the row's last.
  always_comb begin
    if (ctx_count_next == 4'd0) begin
      ctx_ready_next = !slot_allocated[ctx_slot_next];
    end else if (ctx_count_next == 4'd15) begin
      ctx_ready_next = !slot_allocated[!ctx_slot_next] || !ctx_ready_now;
    end else begin
      ctx_ready_next = 1'b1;
    end
  end

endmodule
