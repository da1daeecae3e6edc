// Lane egress. For each record in turn it sends the released plaintext as data segments of up to 64 blocks, waits
// with its port empty for the status beat, which it passes on in the cycle it is formed, and then sends the tail
// segment of a good record. Blocks are read into a queue of two, so a segment leaves at one beat a cycle.

module tlsrx_lane_egress (
  input  logic          clk,
  input  logic          rst_n,

  // slot of the record being sent
  output logic          slot,
  input  logic [1:0]    slot_desc_done,
  input  logic [15:0]   slot_conn,
  input  logic [10:0]   slot_blocks,
  input  logic [11:0]   slot_base,

  // plaintext buffer
  input  logic [11:0]   written_pointer,
  output logic [11:0]   egress_pointer,
  output logic          read_request,
  output logic [7:0]    read_address,
  input  logic          read_grant,
  input  logic [127:0]  read_data,

  // status beat from the verdict
  input  logic          status_valid,
  input  logic          status_good,
  input  logic [63:0]   status_header,

  // out_ port
  output logic          port_valid,
  input  logic          port_ready,
  input  logic          port_ready_registered,
  output logic          port_last,
  output logic [63:0]   port_data,

  // hold-back rule
  output logic          clear
);

  localparam logic [10:0] HELD_BLOCKS = 11'd18;

  typedef enum logic [1:0] {
    WAIT_RECORD,
    DATA,
    STATUS,
    TAIL
  } state_t;

  state_t       state;
  logic [15:0]  record_conn;
  logic [11:0]  record_end;
  logic [10:0]  held_start;
  logic [10:0]  released_left;
  logic         header_pending;
  logic         header_last;
  logic [63:0]  header_word;
  logic [6:0]   reads_left;
  logic [15:0]  tail_mask;
  logic         read_pending;
  logic         pending_last;
  logic         pending_masked;
  logic [127:0] entry_data [2];
  logic [1:0]   entry_last;
  logic         head;
  logic [1:0]   entries;
  logic         high_half;
  logic         empty_before;
  logic [11:0]  written_before;
  logic [15:0]  held_bytes;
  logic [4:0]   held_blocks;
  logic         held_empty;

  logic         stage_ready;
  logic         stage_empty;
  logic         push_valid;
  logic         push_last;
  logic [63:0]  push_data;
  logic         beat_push;
  logic         entry_pop;
  logic         segment_idle;
  logic [11:0]  written_ahead;
  logic [10:0]  segment_blocks;
  logic         segment_start;
  logic         read_taken;
  logic [15:0]  tail_bytes;
  logic [127:0] landed;
  logic [127:0] byte_mask;

  // Segment progress
  // A segment starts on the written count of the cycle before. The count only grows, and the egress pointer never
  // moves in the cycle before a segment can start, so the older figure is safe.
  assign segment_idle = !header_pending && reads_left == 7'd0 && !read_pending && entries == 2'd0;
  assign written_ahead = written_pointer - egress_pointer;
  assign segment_blocks = (released_left > 11'd64) ? 11'd64 : released_left;
  assign segment_start = state == DATA && segment_idle && released_left != 11'd0 && !written_before[11]
                         && written_before[10:0] >= segment_blocks;

  always_ff @(posedge clk) begin
    written_before <= written_ahead;
  end

  // Tail segment size, from d and the first held block
  // d is known long before the verdict, so the size and the byte mask wait in registers for the status beat.
  assign tail_bytes = status_header[47:32] - {1'b0, held_start, 4'b0000};

  always_ff @(posedge clk) begin
    if (state == STATUS) begin
      held_bytes <= tail_bytes;
      held_blocks <= 5'((tail_bytes + 16'd15) >> 4);
      held_empty <= tail_bytes == 16'd0;
      for (int i = 0; i < 16; i++) begin
        tail_mask[i] <= (tail_bytes[3:0] == 4'd0) || (4'(i) < tail_bytes[3:0]);
      end
    end
  end

  // Record sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_RECORD;
      slot <= 1'b0;
      egress_pointer <= 12'd0;
      released_left <= 11'd0;
      header_pending <= 1'b0;
      reads_left <= 7'd0;
    end else begin
      if (read_taken) begin
        egress_pointer <= egress_pointer + 12'd1;
        reads_left <= reads_left - 7'd1;
      end
      if (header_pending && stage_ready && !status_valid) begin
        header_pending <= 1'b0;
      end

      case (state)
        WAIT_RECORD: begin
          if (slot_desc_done[slot]) begin
            state <= DATA;
            released_left <= (slot_blocks > HELD_BLOCKS) ? slot_blocks - HELD_BLOCKS : 11'd0;
          end
        end
        DATA: begin
          if (segment_start) begin
            header_pending <= 1'b1;
            reads_left <= 7'(segment_blocks);
            released_left <= released_left - segment_blocks;
          end else if (segment_idle && released_left == 11'd0) begin
            state <= STATUS;
          end
        end
        STATUS: begin
          if (status_valid && status_good) begin
            state <= TAIL;
            header_pending <= 1'b1;
            reads_left <= 7'(held_blocks);
          end else if (status_valid) begin
            state <= WAIT_RECORD;
            slot <= !slot;
            egress_pointer <= record_end;
          end
        end
        TAIL: begin
          if (segment_idle) begin
            state <= WAIT_RECORD;
            slot <= !slot;
            egress_pointer <= record_end;
          end
        end
        default: begin
          state <= WAIT_RECORD;
        end
      endcase
    end
  end

  // Record fields
  always_ff @(posedge clk) begin
    if (state == WAIT_RECORD) begin
      record_conn <= slot_conn;
      record_end <= slot_base + 12'(slot_blocks);
      held_start <= (slot_blocks > HELD_BLOCKS) ? slot_blocks - HELD_BLOCKS : 11'd0;
    end
  end

  // Headers
  always_ff @(posedge clk) begin
    if (segment_start) begin
      header_word <= {16'd0, 1'b0, segment_blocks, 4'b0000, 12'd0, 4'd0, record_conn};
      header_last <= 1'b0;
    end else if (state == STATUS && status_valid) begin
      header_word <= {16'd0, held_bytes, 12'd0, 4'd2, record_conn};
      header_last <= held_empty;
    end
  end

  // Block reads into the queue
  assign read_request = reads_left != 7'd0 && (entries + 2'(read_pending)) < 2'd2 && !written_ahead[11]
                        && written_ahead != 12'd0;
  assign read_taken = read_request && read_grant;
  assign read_address = egress_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      pending_last <= reads_left == 7'd1;
      pending_masked <= reads_left == 7'd1 && state == TAIL;
    end
  end

  // Bytes past the tail's count are sent as zeros
  for (genvar i = 0; i < 16; i++) begin : g_byte_mask
    assign byte_mask[8*i +: 8] = {8{!pending_masked || tail_mask[i]}};
  end

  assign landed = read_data & byte_mask;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      entry_data[head ^ entries[0]] <= landed;
      entry_last[head ^ entries[0]] <= pending_last;
    end
  end

  // Beats to the port, the status beat first, then a header, then the queue's head, low half first
  assign beat_push = stage_ready && !status_valid && !header_pending && entries != 2'd0;
  assign entry_pop = beat_push && high_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      entries <= 2'd0;
      high_half <= 1'b0;
    end else begin
      entries <= entries + 2'(read_pending) - 2'(entry_pop);
      if (entry_pop) begin
        head <= !head;
      end
      if (beat_push) begin
        high_half <= !high_half;
      end
    end
  end

  always_comb begin
    if (status_valid) begin
      push_valid = 1'b1;
      push_last = 1'b1;
      push_data = status_header;
    end else if (header_pending) begin
      push_valid = 1'b1;
      push_last = header_last;
      push_data = header_word;
    end else begin
      push_valid = entries != 2'd0;
      push_last = high_half && entry_last[head];
      push_data = high_half ? entry_data[head][127:64] : entry_data[head][63:0];
    end
  end

  tlsrx_lane_out_stage u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (stage_ready),
    .push_last  (push_last),
    .push_data  (push_data),
    .port_valid (port_valid),
    .port_ready (port_ready),
    .port_last  (port_last),
    .port_data  (port_data),
    .empty      (stage_empty)
  );

  // Hold-back condition
  // The port was empty in the cycle before too, so the registered out_ready tells that out_ready is high now, and
  // the merger keeps it high until the status beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_before <= 1'b0;
    end else begin
      empty_before <= stage_empty;
    end
  end

  assign clear = state == STATUS && segment_idle && stage_empty && empty_before && port_ready_registered;

endmodule
