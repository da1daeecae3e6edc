// Constant-time tail of the lane's record check.
// The unit hashes the six candidate inner blocks on one hash engine, building each word in the cycle before the
// engine takes it, with the HMAC length padding masked in from a register that counts the message bytes left. It
// keeps the state after the final inner block by masked select, runs the outer hash, and compares the tag with the
// received MAC while every padding byte is checked against the pad byte. Every step runs on a fixed schedule per
// suite, so done comes the same number of cycles after start for every record.

module tlsrx_tail (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               sha256,
  input  logic [10:0]        blocks,
  input  logic [15:0]        data_length,
  input  logic               range_ok,
  input  logic [7:0]         pad_byte,
  input  logic [63:0]        seq,
  input  logic [23:0]        type_version,
  input  logic [255:0]       inner_state,
  input  logic [255:0]       outer_state,
  input  logic [255:0]       bulk_state,
  input  logic signed [11:0] first_candidate,
  output logic               read_request,
  output logic [10:0]        read_block,
  input  logic [127:0]       read_data,
  output logic               hash_start,
  output logic               hash_sha256,
  output logic [255:0]       hash_state_in,
  output logic [31:0]        hash_word,
  input  logic               hash_done,
  input  logic [255:0]       hash_state_out,
  output logic               done,
  output logic               ok
);

  localparam logic [6:0] BLOCK_CYCLES_256 = 7'd65;
  localparam logic [6:0] BLOCK_CYCLES_1   = 7'd81;
  localparam logic [3:0] PROLOGUE_SLOT    = 4'hF;
  localparam logic [3:0] OUTER_SLOT       = 4'd6;
  localparam logic [3:0] COMPARE_SLOT     = 4'd7;

  // Beats of slot 0 that read and check the MAC and padding blocks
  localparam logic [6:0] MAC_READ_FIRST   = 7'd16;
  localparam logic [6:0] MAC_READ_LAST    = 7'd18;
  localparam logic [6:0] PAD_READ_LAST    = 7'd34;
  localparam logic [6:0] MAC_ARRIVE_FIRST = 7'd18;
  localparam logic [6:0] SHIFT_FIRST      = 7'd21;
  localparam logic [6:0] SHIFT_LAST       = 7'd35;
  localparam logic [6:0] PAD_ARRIVE_FIRST = 7'd21;
  localparam logic [6:0] PAD_ARRIVE_LAST  = 7'd36;

  // Schedule counters
  logic       running;
  logic [3:0] slot;
  logic [6:0] beat;

  logic [6:0] last_beat;
  logic       slot_candidate;
  logic       slot_feeds_next;
  logic       slot_zero;
  logic       slot_outer;

  assign last_beat       = sha256 ? BLOCK_CYCLES_256 - 7'd1 : BLOCK_CYCLES_1 - 7'd1;
  assign slot_candidate  = slot <= 4'd5;
  assign slot_feeds_next = (slot == PROLOGUE_SLOT) | (slot <= 4'd4);
  assign slot_zero       = slot == 4'd0;
  assign slot_outer      = slot == OUTER_SLOT;

  // Events of the schedule
  logic       select_event;
  logic       compare_event;
  logic       build_first;
  logic       build_rest;
  logic       build_candidate;
  logic       build_outer;
  logic [3:0] build_index;
  logic       build_last;
  logic       arrive_candidate;
  logic       read_first;
  logic       read_rest;
  logic       read_check;
  logic       read_mac_last;
  logic       arrive_pad;

  assign build_first      = running & (beat == last_beat) & slot_feeds_next;
  assign build_rest       = running & (beat <= 7'd14) & slot_candidate;
  assign build_candidate  = build_first | build_rest;
  assign build_outer      = running & (beat <= 7'd14) & slot_outer;
  assign build_index      = build_first ? 4'd0 : beat[3:0] + 4'd1;
  assign build_last       = build_rest & (build_index == 4'd15);
  assign arrive_candidate = build_first | (build_rest & (build_index[1:0] == 2'd3));
  assign read_first       = running & (beat == last_beat - 7'd2) & (slot <= 4'd4);
  assign read_rest        = running & slot_candidate & (beat <= 7'd12) & (beat[1:0] == 2'd0);
  assign read_check       = running & slot_zero & (beat >= MAC_READ_FIRST) & (beat <= PAD_READ_LAST);
  assign read_mac_last    = read_check & (beat == MAC_READ_LAST);
  assign arrive_pad       = running & slot_zero & (beat >= PAD_ARRIVE_FIRST) & (beat <= PAD_ARRIVE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= 4'd0;
      beat    <= 7'd0;
    end else if (start) begin
      running <= 1'b1;
      slot    <= PROLOGUE_SLOT;
      beat    <= last_beat - 7'd1;
    end else if (running) begin
      if (compare_event) begin
        running <= 1'b0;
      end
      if (beat == last_beat) begin
        beat <= 7'd0;
        slot <= slot + 4'd1;
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  // Plaintext reads
  logic signed [13:0] first_address;
  logic signed [13:0] candidate_pointer;
  logic signed [13:0] check_pointer;
  logic signed [13:0] candidate_address;
  logic signed [13:0] read_address;
  logic               read_candidate;

  assign first_address     = {first_candidate, 2'b00} - 14'sd1;
  assign candidate_address = start ? first_address : candidate_pointer;
  assign read_candidate    = start | read_first | read_rest;
  assign read_address      = read_candidate ? candidate_address : check_pointer;
  assign read_request      = (read_candidate | read_check) & !read_address[13]
                           & (read_address[12:0] < {2'b00, blocks});
  assign read_block        = read_address[10:0];

  always_ff @(posedge clk) begin
    if (start) begin
      candidate_pointer <= {first_candidate, 2'b00};
      check_pointer     <= {2'b00, data_length[15:4]};
    end else begin
      if (read_first | (read_rest & (beat != 7'd12))) begin
        candidate_pointer <= candidate_pointer + 14'sd1;
      end
      if (read_mac_last) begin
        check_pointer <= {3'b000, blocks} - 14'sd16;
      end else if (read_check) begin
        check_pointer <= check_pointer + 14'sd1;
      end
    end
  end

  // Inner message bytes left from the word being built on, and the block it belongs to
  logic signed [17:0] remaining;
  logic signed [11:0] build_block;
  logic               final_block;
  logic               final_now;

  assign final_now = build_last & (remaining >= -18'sd68) & (remaining <= -18'sd5);

  always_ff @(posedge clk) begin
    if (start) begin
      remaining   <= $signed({2'b00, data_length}) + 18'sd13 - $signed({first_candidate, 6'b000000});
      build_block <= first_candidate;
    end else begin
      if (build_candidate) begin
        remaining <= remaining - 18'sd4;
      end
      if (build_last) begin
        build_block <= build_block + 12'sd1;
        final_block <= final_now;
      end
    end
  end

  // Events of a slot's first beat, registered in the cycle before. The engine's start and its state and word
  // selects then come from registers.
  logic       slot_ending;
  logic [3:0] next_slot;
  logic       outer_first;
  logic       select_final;
  logic       state_outer;
  logic       state_inner;
  logic       state_saved;
  logic       state_engine;

  assign slot_ending = running & (beat == last_beat);
  assign next_slot   = slot + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_start    <= 1'b0;
      select_event  <= 1'b0;
      compare_event <= 1'b0;
      outer_first   <= 1'b0;
      select_final  <= 1'b0;
    end else begin
      hash_start    <= slot_ending & (next_slot <= OUTER_SLOT);
      select_event  <= slot_ending & (next_slot >= 4'd1) & (next_slot <= OUTER_SLOT);
      compare_event <= slot_ending & (next_slot == COMPARE_SLOT);
      outer_first   <= slot_ending & (next_slot == OUTER_SLOT);
      select_final  <= slot_ending & (next_slot >= 4'd1) & (next_slot <= OUTER_SLOT) & final_block;
    end
  end

  // Only read in start cycles, whose slot is next_slot of the cycle before
  always_ff @(posedge clk) begin
    state_outer  <= next_slot == OUTER_SLOT;
    state_inner  <= (next_slot != OUTER_SLOT) & (build_block <= 12'sd0);
    state_saved  <= (next_slot != OUTER_SLOT) & (build_block > 12'sd0) & (next_slot == 4'd0);
    state_engine <= (next_slot != OUTER_SLOT) & (build_block > 12'sd0) & (next_slot != 4'd0);
  end

  // Word 0 of a candidate is built from the block arriving now, word 4k+3 from the held block and the arriving one
  logic [127:24] held_block;
  logic [95:0]  source_bytes;
  logic [31:0]  plain_word;

  always_ff @(posedge clk) begin
    if (arrive_candidate) begin
      held_block <= read_data[127:24];
    end
  end

  // Bytes 3 to 14 of the block that words 4k to 4k+2 take
  assign source_bytes = build_first ? read_data[119:24] : held_block[119:24];

  always_comb begin
    case (build_index[1:0])
      2'd0:    plain_word = {source_bytes[7:0], source_bytes[15:8], source_bytes[23:16], source_bytes[31:24]};
      2'd1:    plain_word = {source_bytes[39:32], source_bytes[47:40], source_bytes[55:48], source_bytes[63:56]};
      2'd2:    plain_word = {source_bytes[71:64], source_bytes[79:72], source_bytes[87:80], source_bytes[95:88]};
      default: plain_word = {held_block[127:120], read_data[7:0], read_data[15:8], read_data[23:16]};
    endcase
  end

  // Header words of block 0
  logic        header_active;
  logic [31:0] header_word;
  logic [3:0]  header_mask;

  assign header_active = (build_block == 12'sd0) & (build_index <= 4'd3);

  always_comb begin
    case (build_index[1:0])
      2'd0:    header_word = seq[63:32];
      2'd1:    header_word = seq[31:0];
      2'd2:    header_word = {type_version[7:0], type_version[15:8], type_version[23:16], data_length[15:8]};
      default: header_word = {data_length[7:0], 24'h000000};
    endcase
  end

  assign header_mask = !header_active ? 4'b0000 : (build_index[1:0] == 2'd3) ? 4'b1000 : 4'b1111;

  // Byte classes: header, message, the 0x80 marker, or zero
  logic [31:0] candidate_word;
  logic [31:0] length_word;

  assign length_word = {13'd0, data_length + 16'd77, 3'b000};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (header_mask[3 - q]) begin
        candidate_word[31 - 8 * q -: 8] = header_word[31 - 8 * q -: 8];
      end else if (remaining > 18'(q)) begin
        candidate_word[31 - 8 * q -: 8] = plain_word[31 - 8 * q -: 8];
      end else if (remaining == 18'(q)) begin
        candidate_word[31 - 8 * q -: 8] = 8'h80;
      end else begin
        candidate_word[31 - 8 * q -: 8] = 8'h00;
      end
    end
    if (final_now) begin
      candidate_word = candidate_word | length_word;
    end
  end

  // Masked select of the state after the final block; the saved state holds the bulk state until then
  logic [255:0] saved;
  logic [255:0] digest_view;

  always_ff @(posedge clk) begin
    if (start) begin
      saved <= bulk_state;
    end else if (select_final) begin
      saved <= hash_state_out;
    end
  end

  assign digest_view = select_final ? hash_state_out : saved;

  // Outer block: digest, 0x80, zeros and the length of key block plus digest
  logic [3:0]  digest_words;
  logic [31:0] outer_length;
  logic [31:0] outer_word;

  assign digest_words = sha256 ? 4'd8 : 4'd5;
  assign outer_length = sha256 ? 32'd768 : 32'd672;

  always_comb begin
    if (build_index < digest_words) begin
      outer_word = digest_view[32 * build_index[2:0] +: 32];
    end else if (build_index == digest_words) begin
      outer_word = 32'h8000_0000;
    end else if (build_index == 4'd15) begin
      outer_word = outer_length;
    end else begin
      outer_word = 32'h0000_0000;
    end
  end

  // Engine port
  logic [31:0] word_reg;

  always_ff @(posedge clk) begin
    if (build_candidate) begin
      word_reg <= candidate_word;
    end else if (build_outer) begin
      word_reg <= outer_word;
    end
  end

  assign hash_word   = outer_first ? digest_view[31:0] : word_reg;
  assign hash_sha256 = sha256;

  assign hash_state_in = ({256{state_outer}} & outer_state)
                       | ({256{state_inner}} & inner_state)
                       | ({256{state_saved}} & saved)
                       | ({256{state_engine}} & hash_state_out);

  // Received MAC: three blocks from byte 16 floor(d / 16), then shifted down one byte a cycle in 15 fixed cycles,
  // of which the first d mod 16 shift
  logic [375:0] mac_window;
  logic [6:0]   mac_step;
  logic [3:0]   shift_step;
  logic         shift_now;

  assign mac_step   = beat - MAC_ARRIVE_FIRST;
  assign shift_step = 4'(beat + 7'd1 - SHIFT_FIRST);

  // The shift enable is registered, decided on the beat before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_now <= 1'b0;
    end else begin
      shift_now <= running & slot_zero & (beat >= SHIFT_FIRST - 7'd1) & (beat <= SHIFT_LAST - 7'd1)
                 & (shift_step < data_length[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (running & slot_zero & (mac_step == 7'd0)) begin
      mac_window[127:0] <= read_data;
    end
    if (running & slot_zero & (mac_step == 7'd1)) begin
      mac_window[255:128] <= read_data;
    end
    if (running & slot_zero & (mac_step == 7'd2)) begin
      mac_window[375:256] <= read_data[119:0];
    end
    if (shift_now) begin
      mac_window <= mac_window >> 8;
    end
  end

  // Padding check, block n - 1 - row arriving now. A row before block 0 is never read, and no pad in range reaches
  // it, so its noise never counts.
  logic [3:0]  pad_row;
  logic [15:0] pad_mismatch;
  logic        pad_bad;

  assign pad_row = 4'(PAD_ARRIVE_LAST - beat);

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      pad_mismatch[q] = ({pad_row, 4'(15 - q)} <= pad_byte) & (read_data[8 * q +: 8] != pad_byte);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pad_bad <= 1'b0;
    end else if (arrive_pad) begin
      pad_bad <= pad_bad | (|pad_mismatch);
    end
  end

  // Tag compare, as an OR of differences
  logic [255:0] tag_bytes;
  logic [255:0] tag_mask;
  logic         tag_differs;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tag_bytes[8 * i +: 8] = hash_state_out[32 * (i / 4) + 8 * (3 - i % 4) +: 8];
    end
  end

  assign tag_mask    = sha256 ? {256{1'b1}} : {96'h0, {160{1'b1}}};
  assign tag_differs = |((mac_window[255:0] ^ tag_bytes) & tag_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      ok   <= 1'b0;
    end else begin
      done <= compare_event;
      if (compare_event) begin
        ok <= range_ok & !pad_bad & !tag_differs;
      end
    end
  end

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> !running);
  engine_on_time  : assert property (@(posedge clk) disable iff (!rst_n) (select_event | compare_event) |-> hash_done);

endmodule
