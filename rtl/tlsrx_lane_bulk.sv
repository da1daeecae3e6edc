// Bulk hash feeder. It builds the inner HMAC message of a record (sequence number, header, d, then the plaintext 13
// bytes in) as 32-bit words in a ring of five groups of four, one group per plaintext block read, and starts the
// engine on blocks 0 to c0-1 whenever a block's 16 words are in the ring. Blocks run back to back, the next one
// starting in the done cycle of the one before, and the engine's result after block c0-1 is left for the tail.

module tlsrx_lane_bulk (
  input  logic          clk,
  input  logic          rst_n,

  // slot of the record being hashed
  output logic          slot,
  input  logic [1:0]    slot_pad_done,
  input  logic [1:0]    slot_bulk_done,
  input  logic [255:0]  slot_inner,
  input  logic [63:0]   slot_seq,
  input  logic [23:0]   slot_type_version,
  input  logic [15:0]   slot_length,
  input  logic [11:0]   slot_first_candidate,
  input  logic [10:0]   slot_blocks,
  input  logic [11:0]   slot_base,
  input  logic          slot_sha256,
  output logic          bulk_write,

  // the tail still needs the engine's result, or holds the engine
  input  logic          hold,

  // plaintext buffer
  input  logic [11:0]   written_pointer,
  output logic [11:0]   bulk_pointer,
  output logic          read_request,
  output logic [7:0]    read_address,
  input  logic          read_grant,
  input  logic [127:0]  read_data,

  // hash engine
  output logic          hash_start,
  output logic          hash_sha256,
  output logic [255:0]  hash_state_in,
  output logic [31:0]   hash_word,
  input  logic [255:0]  hash_state_out
);

  logic         active;
  logic [10:0]  reads_left;
  logic [8:0]   blocks_left;
  logic [31:0]  ring [20];
  logic [2:0]   write_group;
  logic [4:0]   read_position;
  logic [4:0]   words;
  logic         read_pending;
  logic [7:0]   carry;
  logic [3:0]   feed_left;
  logic         feeding;
  logic [7:0]   first_block;
  logic         last_block;
  logic [6:0]   engine_left;
  logic         engine_last;

  logic         record_ready;
  logic         no_bulk;
  logic         initialize;
  logic [11:0]  available;
  logic         block_written;
  logic [4:0]   words_reserved;
  logic         read_taken;
  logic         engine_free_next;
  logic         launch;
  logic         load_word;
  logic         group_write;
  logic [31:0]  group_word [4];
  logic         record_done;
  logic [31:0]  ring_word;

  // Record start
  // The slot may still hold the record before last, in its tail, so its bulk flag tells the two apart.
  assign record_ready = slot_pad_done[slot] && !slot_bulk_done[slot] && !active;
  assign no_bulk = slot_first_candidate[11] || slot_first_candidate == 12'd0;
  assign initialize = record_ready && !no_bulk;
  assign bulk_write = (record_ready && no_bulk) || record_done;

  // Plaintext reads
  // Each read fills one group, so a read goes out only while the ring has room for it and for the one in flight.
  assign available = written_pointer - bulk_pointer;
  assign block_written = available != 12'd0 && !available[11];
  assign words_reserved = words + (read_pending ? 5'd4 : 5'd0) - (load_word ? 5'd1 : 5'd0);
  assign read_request = active && reads_left != 11'd0 && block_written && words_reserved <= 5'd16;
  assign read_taken = read_request && read_grant;
  assign read_address = bulk_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_taken;
    end
  end

  // Plaintext block to four words
  // Word 4q+3 takes the last byte of block q-1 and bytes 0 to 2 of block q, words 4q+4 to 4q+6 the rest.
  assign group_write = read_pending;
  assign group_word[0] = {carry, read_data[7:0], read_data[15:8], read_data[23:16]};
  assign group_word[1] = {read_data[31:24], read_data[39:32], read_data[47:40], read_data[55:48]};
  assign group_word[2] = {read_data[63:56], read_data[71:64], read_data[79:72], read_data[87:80]};
  assign group_word[3] = {read_data[95:88], read_data[103:96], read_data[111:104], read_data[119:112]};

  // Ring
  // The header group puts an unused word in front, so inner word g sits at position (g + 1) mod 20.
  always_ff @(posedge clk) begin
    if (initialize) begin
      ring[1] <= slot_seq[63:32];
      ring[2] <= slot_seq[31:0];
      ring[3] <= {slot_type_version[7:0], slot_type_version[15:8], slot_type_version[23:16], slot_length[15:8]};
    end else if (group_write) begin
      for (int g = 0; g < 5; g++) begin
        if (write_group == 3'(g)) begin
          for (int k = 0; k < 4; k++) begin
            ring[4*g+k] <= group_word[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (initialize) begin
      carry <= slot_length[7:0];
    end else if (group_write) begin
      carry <= read_data[127:120];
    end
  end

  // Engine timing
  // The engine's done comes 65 cycles after its start with SHA-256 and 81 with SHA-1, so the count reaches 1 in the
  // cycle before done.
  assign engine_free_next = engine_left <= 7'd1 && !hash_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_left <= 7'd0;
      engine_last <= 1'b0;
    end else if (hash_start) begin
      engine_left <= slot_sha256 ? 7'd64 : 7'd80;
      engine_last <= last_block;
    end else if (engine_left != 7'd0) begin
      engine_left <= engine_left - 7'd1;
    end
  end

  // A record's bulk is over one cycle before the done of its last block
  assign record_done = engine_left == 7'd1 && engine_last && active;

  // Block launch, one cycle before the engine's start
  assign launch = active && !feeding && blocks_left != 9'd0 && words >= 5'd16 && engine_free_next && !hold;
  assign load_word = launch || feeding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 1'b0;
      feeding <= 1'b0;
      feed_left <= 4'd0;
      hash_start <= 1'b0;
      words <= 5'd0;
      write_group <= 3'd0;
      read_position <= 5'd0;
      reads_left <= 11'd0;
      blocks_left <= 9'd0;
      first_block <= 8'd0;
      last_block <= 1'b0;
      bulk_pointer <= 12'd0;
    end else begin
      hash_start <= launch;

      if (initialize) begin
        active <= 1'b1;
        words <= 5'd3;
        write_group <= 3'd1;
        read_position <= 5'd1;
        reads_left <= {slot_first_candidate[8:0], 2'b00};
        blocks_left <= slot_first_candidate[8:0];
        first_block <= 8'hff;
      end else begin
        words <= words + (group_write ? 5'd4 : 5'd0) - (load_word ? 5'd1 : 5'd0);
        if (group_write) begin
          write_group <= (write_group == 3'd4) ? 3'd0 : write_group + 3'd1;
        end
        if (load_word) begin
          read_position <= (read_position == 5'd19) ? 5'd0 : read_position + 5'd1;
        end
        if (read_taken) begin
          reads_left <= reads_left - 11'd1;
        end
        if (launch) begin
          blocks_left <= blocks_left - 9'd1;
          last_block <= blocks_left == 9'd1;
        end
        if (hash_start) begin
          first_block <= 8'd0;
        end
      end

      if (launch) begin
        feeding <= 1'b1;
        feed_left <= 4'd15;
      end else if (feeding) begin
        feed_left <= feed_left - 4'd1;
        feeding <= feed_left != 4'd1;
      end

      // Pointer to the next block to read, or the record's end once its bulk is done
      if (read_taken) begin
        bulk_pointer <= bulk_pointer + 12'd1;
      end else if ((record_ready && no_bulk) || record_done) begin
        bulk_pointer <= slot_base + 12'(slot_blocks);
      end

      if ((record_ready && no_bulk) || record_done) begin
        active <= 1'b0;
        slot <= !slot;
      end
    end
  end

  // Word register in front of the engine
  always_comb begin
    ring_word = ring[0];
    for (int i = 1; i < 20; i++) begin
      if (read_position == 5'(i)) begin
        ring_word = ring[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      hash_word <= ring_word;
    end
  end

  // Each state word's select has a register of its own, so that no select drives all 256 bits
  assign hash_sha256 = slot_sha256;

  for (genvar j = 0; j < 8; j++) begin : g_state_word
    assign hash_state_in[32*j +: 32] = first_block[j] ? slot_inner[32*j +: 32] : hash_state_out[32*j +: 32];
  end

endmodule
