// Cipher sequencing of the lane. Records are taken in order: key preparation, then the two copy blocks (the pad
// block is decrypted to learn d before any hashing), then C0 as chaining value and C1 to C(n-1) through the AES
// core into the plaintext buffer. The last block Cn stays in staging until the hold-back rule lets it go, and the
// cycle it is read is the reference for the verdict count.

module tlsrx_lane_cipher (
  input  logic          clk,
  input  logic          rst_n,

  // slot of the record being decrypted
  output logic          slot,
  input  logic [1:0]    slot_ctx_done,
  input  logic [1:0]    slot_bulk_done,
  input  logic [255:0]  slot_key,
  input  logic          slot_aes256,
  input  logic          slot_sha256,
  input  logic [10:0]   slot_blocks,
  output logic          pad_write,
  output logic [7:0]    pad_byte,
  output logic [15:0]   pad_length,
  output logic          pad_range_ok,
  output logic [11:0]   pad_first_candidate,
  output logic [10:0]   pad_tail_first,

  // staging ring
  input  logic          stage_write,
  input  logic [8:0]    stage_write_pointer,
  output logic          stage_read,
  output logic [7:0]    stage_read_address,
  output logic [8:0]    stage_read_pointer,
  input  logic [127:0]  stage_read_data,

  // AES core
  output logic          aes_key_start,
  output logic          aes_key_aes256,
  output logic [255:0]  aes_key,
  input  logic          aes_key_done,
  input  logic [255:0]  aes_key_last,
  output logic          aes_start,
  output logic          aes_aes256,
  output logic [255:0]  aes_round_key_last,
  output logic [127:0]  aes_block_in,
  input  logic          aes_done,
  input  logic [127:0]  aes_block_out,

  // plaintext buffer
  input  logic [11:0]   free_pointer,
  output logic          write_valid,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data,
  input  logic          write_grant,
  output logic [127:0]  last_plain,

  // hold-back rule
  input  logic          tail_free,
  input  logic          egress_clear,
  output logic          release_block
);

  typedef enum logic [2:0] {
    KEY_WAIT,
    KEY_RUN,
    COPY_PREVIOUS,
    COPY_LAST,
    IV,
    BULK,
    LAST
  } phase_t;

  typedef enum logic [1:0] {
    OP_LOAD,
    OP_PAD,
    OP_BULK,
    OP_LAST
  } op_t;

  phase_t       phase;
  logic [8:0]   read_pointer;
  logic [10:0]  bulk_left;
  logic         read_valid;
  op_t          read_op;
  logic         record_aes256;
  op_t          core_op;
  logic [3:0]   core_left;
  logic [7:0]   core_address;
  logic [11:0]  reserved_pointer;
  logic [127:0] chain;
  logic [127:0] current;
  logic         pad_ready;
  logic [7:0]   pad_value;

  logic         entry_ready;
  logic         core_free_next;
  logic         plain_room;
  logic [11:0]  plain_used;
  logic         read_ok;
  logic         read_now;
  op_t          read_kind;
  logic         core_start;
  logic [127:0] result;
  logic [14:0]  plain_bytes;
  logic [8:0]   pad_need;
  logic [14:0]  pad_rest;
  logic [12:0]  four_blocks;
  logic [8:0]   last_inner;
  logic [11:0]  candidate;

  // Read conditions
  // A staging read goes out only if its data arrives in a cycle where the core is idle or gives its result, since
  // that data moves the chain registers.
  assign entry_ready = stage_write_pointer != read_pointer;
  assign core_free_next = core_left <= 4'd1 && !core_start && phase != KEY_RUN;
  assign plain_used = reserved_pointer - free_pointer;
  assign plain_room = plain_used[11:8] == 4'd0;
  assign read_ok = entry_ready && !stage_write && core_free_next;

  always_comb begin
    read_now = 1'b0;
    read_kind = OP_LOAD;
    case (phase)
      COPY_PREVIOUS: begin
        read_now = read_ok;
      end
      COPY_LAST: begin
        read_now = read_ok;
        read_kind = OP_PAD;
      end
      IV: begin
        read_now = read_ok;
      end
      BULK: begin
        read_now = read_ok && !write_valid && plain_room;
        read_kind = OP_BULK;
      end
      LAST: begin
        read_now = read_ok && !read_valid && !write_valid && plain_room && slot_bulk_done[slot] && tail_free
                && egress_clear;
        read_kind = OP_LAST;
      end
      default: begin
        read_now = 1'b0;
      end
    endcase
  end

  assign release_block = read_now && phase == LAST;

  // Staging port
  assign stage_read = read_now;
  assign stage_read_address = read_pointer[7:0];
  assign stage_read_pointer = read_pointer;

  // Record phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= KEY_WAIT;
      slot <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 9'd1;
      end
      case (phase)
        KEY_WAIT: begin
          if (aes_key_start) begin
            phase <= KEY_RUN;
          end
        end
        KEY_RUN: begin
          if (aes_key_done) begin
            phase <= COPY_PREVIOUS;
          end
        end
        COPY_PREVIOUS: begin
          if (read_now) begin
            phase <= COPY_LAST;
          end
        end
        COPY_LAST: begin
          if (read_now) begin
            phase <= IV;
          end
        end
        IV: begin
          if (read_now) begin
            phase <= (slot_blocks == 11'd1) ? LAST : BULK;
          end
        end
        BULK: begin
          if (read_now && bulk_left == 11'd1) begin
            phase <= LAST;
          end
        end
        LAST: begin
          // The slot moves on once Cn is in the core
          if (core_start && read_op == OP_LAST) begin
            phase <= KEY_WAIT;
            slot <= !slot;
          end
        end
        default: begin
          phase <= KEY_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IV && read_now) begin
      bulk_left <= slot_blocks - 11'd1;
    end else if (phase == BULK && read_now) begin
      bulk_left <= bulk_left - 11'd1;
    end
  end

  // Key preparation
  // The core keeps key_last until the next preparation, which starts only after this record's last block, so the
  // round keys are taken from the core itself and the slot keeps the cipher key.
  assign aes_key_start = phase == KEY_WAIT && slot_ctx_done[slot] && core_left == 4'd0 && !core_start;
  assign aes_key_aes256 = slot_aes256;
  assign aes_key = slot_key;

  // Read data and core start
  // The start is a register, since it selects the core's key and state inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      core_start <= 1'b0;
    end else begin
      read_valid <= read_now;
      core_start <= read_now && read_kind != OP_LOAD;
    end
  end

  // The suite of the record in the cipher, steady long before its first start
  always_ff @(posedge clk) begin
    record_aes256 <= slot_aes256;
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_op <= read_kind;
    end
  end

  assign aes_start = core_start;
  assign aes_aes256 = record_aes256;
  assign aes_round_key_last = aes_key_last;
  assign aes_block_in = stage_read_data;

  // Chain registers
  always_ff @(posedge clk) begin
    if (read_valid) begin
      chain <= current;
      current <= stage_read_data;
    end
  end

  // Core tracking, 15 cycles with AES-256 and 11 with AES-128
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_left <= 4'd0;
      reserved_pointer <= 12'd0;
    end else if (core_start) begin
      core_left <= record_aes256 ? 4'd14 : 4'd10;
      if (read_op != OP_PAD) begin
        reserved_pointer <= reserved_pointer + 12'd1;
      end
    end else if (core_left != 4'd0) begin
      core_left <= core_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      core_op <= read_op;
      core_address <= reserved_pointer[7:0];
    end
  end

  // Results
  assign result = aes_block_out ^ chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      pad_ready <= 1'b0;
    end else begin
      pad_ready <= aes_done && core_op == OP_PAD;
      if (aes_done && core_op != OP_PAD) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aes_done && core_op != OP_PAD) begin
      write_address <= core_address;
      write_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (aes_done && core_op == OP_LAST) begin
      last_plain <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (aes_done && core_op == OP_PAD) begin
      pad_value <= result[127:120];
    end
  end

  // Pad-derived values
  assign plain_bytes = {slot_blocks, 4'b0000};
  assign pad_need = (slot_sha256 ? 9'd33 : 9'd21) + 9'(pad_value);
  assign pad_rest = plain_bytes - 15'(pad_need);
  assign four_blocks = {slot_blocks, 2'b00} - 13'd3;
  assign last_inner = slot_sha256 ? four_blocks[12:4] : slot_blocks[10:2];
  assign candidate = 12'(last_inner) - 12'd5;

  assign pad_write = pad_ready;
  assign pad_byte = pad_value;
  assign pad_range_ok = plain_bytes >= 15'(pad_need);
  assign pad_length = pad_range_ok ? 16'(pad_rest) : 16'd0;
  assign pad_first_candidate = candidate;
  assign pad_tail_first = candidate[11] || candidate == 12'd0 ? 11'd0 : {candidate[8:0], 2'b00} - 11'd1;

endmodule
