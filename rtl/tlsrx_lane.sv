// Lane partition of Cedar-TLSRX. It stages the ciphertext of its connections' records, decrypts each record in CBC
// mode after learning its pad byte from the copied last two blocks, hashes the bulk of the inner HMAC message, and
// releases the last block only when the tail unit can run at once, so the status beat leaves a fixed number of cycles
// later. Two record slots let the next record's bulk run while the current one is in its tail.

module tlsrx_lane #(
  parameter int HASH_ENGINES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,

  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [63:0] ctx_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [63:0] out_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Local reset
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Input port registers
  logic        rec_ready_register;
  logic        rec_beat;
  logic [63:0] rec_word;
  logic        ctx_ready_register;
  logic        ctx_beat;
  logic [63:0] ctx_word;
  logic        out_ready_registered;
  logic        bist_start_registered;
  logic        rec_ready_next;
  logic        ctx_ready_next;

  // Ready and valid outputs are low while the lane's own reset register is, so every output comes from flops. In
  // the one cycle between rst_n and that register the top's port stages, reset by rst_n, take no beat.
  assign rec_ready = rec_ready_register & lane_rst_n;
  assign ctx_ready = ctx_ready_register & lane_rst_n;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      rec_ready_register <= 1'b0;
      rec_beat <= 1'b0;
      ctx_ready_register <= 1'b0;
      ctx_beat <= 1'b0;
      out_ready_registered <= 1'b0;
      bist_start_registered <= 1'b0;
    end else begin
      rec_ready_register <= rec_ready_next;
      rec_beat <= rec_valid & rec_ready;
      ctx_ready_register <= ctx_ready_next;
      ctx_beat <= ctx_valid & ctx_ready;
      out_ready_registered <= out_ready;
      bist_start_registered <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    rec_word <= rec_data;
    ctx_word <= ctx_data;
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // Ingress and slots
  logic         stage_write;
  logic [7:0]   stage_write_address;
  logic [127:0] stage_write_data;
  logic [8:0]   stage_write_pointer;
  logic [8:0]   stage_read_pointer;

  logic [1:0]   slot_allocated;
  logic [1:0]   slot_ctx_done;
  logic [1:0]   slot_desc_done;
  logic [1:0]   slot_pad_done;
  logic [1:0]   slot_bulk_done;

  logic         ctx_write;
  logic         ctx_slot;
  logic [3:0]   ctx_index;
  logic [63:0]  ctx_field_word;
  logic         begin_write;
  logic         begin_slot;
  logic [15:0]  begin_conn;
  logic [23:0]  begin_type_version;
  logic [10:0]  begin_blocks;
  logic [11:0]  begin_base;
  logic         begin_fail;
  logic         fail_write;
  logic         fail_slot;

  tlsrx_lane_ingress u_ingress (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .rec_beat                (rec_beat),
    .rec_word                (rec_word),
    .rec_ready_now           (rec_ready_register),
    .rec_ready_next          (rec_ready_next),
    .ctx_beat                (ctx_beat),
    .ctx_word                (ctx_word),
    .ctx_ready_now           (ctx_ready_register),
    .ctx_ready_next          (ctx_ready_next),
    .stage_write             (stage_write),
    .stage_write_address     (stage_write_address),
    .stage_write_data        (stage_write_data),
    .stage_write_pointer     (stage_write_pointer),
    .stage_read_pointer      (stage_read_pointer),
    .slot_allocated          (slot_allocated),
    .slot_ctx_write          (ctx_write),
    .slot_ctx_slot           (ctx_slot),
    .slot_ctx_index          (ctx_index),
    .slot_ctx_word           (ctx_field_word),
    .slot_begin_write        (begin_write),
    .slot_begin_slot         (begin_slot),
    .slot_begin_conn         (begin_conn),
    .slot_begin_type_version (begin_type_version),
    .slot_begin_blocks       (begin_blocks),
    .slot_begin_base         (begin_base),
    .slot_begin_fail         (begin_fail),
    .slot_fail_write         (fail_write),
    .slot_fail_slot          (fail_slot)
  );

  logic         cipher_slot;
  logic [255:0] cipher_key;
  logic         cipher_aes256;
  logic         cipher_sha256;
  logic [10:0]  cipher_blocks;
  logic         pad_write;
  logic [7:0]   pad_byte;
  logic [15:0]  pad_length;
  logic         pad_range_ok;
  logic [11:0]  pad_first_candidate;
  logic [10:0]  pad_tail_first;

  logic         bulk_slot;
  logic         bulk_write;
  logic [255:0] bulk_inner;
  logic [63:0]  bulk_seq;
  logic [23:0]  bulk_type_version;
  logic [15:0]  bulk_length;
  logic [11:0]  bulk_first_candidate;
  logic [10:0]  bulk_blocks;
  logic [11:0]  bulk_base;
  logic         bulk_sha256;

  logic         tail_slot;
  logic         free_write;
  logic         tail_aes256;
  logic         tail_sha256;
  logic [15:0]  tail_conn;
  logic [10:0]  tail_blocks;
  logic [15:0]  tail_length;
  logic         tail_range_ok;
  logic [7:0]   tail_pad_byte;
  logic [63:0]  tail_seq;
  logic [23:0]  tail_type_version;
  logic [255:0] tail_inner;
  logic [255:0] tail_outer;
  logic [11:0]  tail_first_candidate;
  logic [10:0]  tail_first_block;
  logic         tail_fail;

  logic         egress_slot;
  logic [15:0]  egress_conn;
  logic [10:0]  egress_blocks;
  logic [11:0]  egress_base;

  logic [255:0] key_last;

  tlsrx_lane_slots u_slots (
    .clk                  (clk),
    .rst_n                (lane_rst_n),
    .ctx_write            (ctx_write),
    .ctx_slot             (ctx_slot),
    .ctx_index            (ctx_index),
    .ctx_word             (ctx_field_word),
    .begin_write          (begin_write),
    .begin_slot           (begin_slot),
    .begin_conn           (begin_conn),
    .begin_type_version   (begin_type_version),
    .begin_blocks         (begin_blocks),
    .begin_base           (begin_base),
    .begin_fail           (begin_fail),
    .fail_write           (fail_write),
    .fail_slot            (fail_slot),
    .pad_write            (pad_write),
    .pad_slot             (cipher_slot),
    .pad_byte             (pad_byte),
    .pad_length           (pad_length),
    .pad_range_ok         (pad_range_ok),
    .pad_first_candidate  (pad_first_candidate),
    .pad_tail_first       (pad_tail_first),
    .bulk_write           (bulk_write),
    .bulk_slot            (bulk_slot),
    .free_write           (free_write),
    .free_slot            (tail_slot),
    .allocated            (slot_allocated),
    .ctx_done             (slot_ctx_done),
    .desc_done            (slot_desc_done),
    .pad_done             (slot_pad_done),
    .bulk_done            (slot_bulk_done),
    .cipher_slot          (cipher_slot),
    .cipher_key           (cipher_key),
    .cipher_aes256        (cipher_aes256),
    .cipher_sha256        (cipher_sha256),
    .cipher_blocks        (cipher_blocks),
    .bulk_view_slot       (bulk_slot),
    .bulk_inner           (bulk_inner),
    .bulk_seq             (bulk_seq),
    .bulk_type_version    (bulk_type_version),
    .bulk_length          (bulk_length),
    .bulk_first_candidate (bulk_first_candidate),
    .bulk_blocks          (bulk_blocks),
    .bulk_base            (bulk_base),
    .bulk_sha256          (bulk_sha256),
    .tail_slot            (tail_slot),
    .tail_aes256          (tail_aes256),
    .tail_sha256          (tail_sha256),
    .tail_conn            (tail_conn),
    .tail_blocks          (tail_blocks),
    .tail_length          (tail_length),
    .tail_range_ok        (tail_range_ok),
    .tail_pad_byte        (tail_pad_byte),
    .tail_seq             (tail_seq),
    .tail_type_version    (tail_type_version),
    .tail_inner           (tail_inner),
    .tail_outer           (tail_outer),
    .tail_first_candidate (tail_first_candidate),
    .tail_first_block     (tail_first_block),
    .tail_fail            (tail_fail),
    .egress_slot          (egress_slot),
    .egress_conn          (egress_conn),
    .egress_blocks        (egress_blocks),
    .egress_base          (egress_base)
  );

  // Staging SRAMs
  logic         stage_read;
  logic [7:0]   stage_read_address;
  logic [127:0] stage_read_data;
  logic         stage_ce;
  logic [7:0]   stage_address;

  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_address;
  logic [63:0]  bist_write_data;
  logic [255:0] bist_read_data;

  // Writes come first, so a read only goes out in a cycle without one
  assign stage_ce = stage_write | stage_read;
  assign stage_address = stage_write ? stage_write_address : stage_read_address;

  tlsrx_sram_256x64 u_stage_lo (
    .clk         (clk),
    .ce          (stage_ce),
    .we          (stage_write),
    .addr        (stage_address),
    .wdata       (stage_write_data[63:0]),
    .rdata       (stage_read_data[63:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_write_data),
    .test_mode   (test_mode)
  );

  tlsrx_sram_256x64 u_stage_hi (
    .clk         (clk),
    .ce          (stage_ce),
    .we          (stage_write),
    .addr        (stage_address),
    .wdata       (stage_write_data[127:64]),
    .rdata       (stage_read_data[127:64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_write_data),
    .test_mode   (test_mode)
  );

  // Cipher and AES core
  logic         aes_key_start;
  logic         aes_key_aes256;
  logic [255:0] aes_key;
  logic         aes_key_done;
  logic         aes_start;
  logic         aes_aes256;
  logic [255:0] aes_round_key_last;
  logic [127:0] aes_block_in;
  logic         aes_busy;
  logic         aes_done;
  logic [127:0] aes_block_out;

  logic [11:0]  free_pointer;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         write_grant;
  logic [127:0] last_plain;
  logic         tail_free;
  logic         egress_clear;
  logic         release_block;

  tlsrx_lane_cipher u_cipher (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .slot                (cipher_slot),
    .slot_ctx_done       (slot_ctx_done),
    .slot_bulk_done      (slot_bulk_done),
    .slot_key            (cipher_key),
    .slot_aes256         (cipher_aes256),
    .slot_sha256         (cipher_sha256),
    .slot_blocks         (cipher_blocks),
    .pad_write           (pad_write),
    .pad_byte            (pad_byte),
    .pad_length          (pad_length),
    .pad_range_ok        (pad_range_ok),
    .pad_first_candidate (pad_first_candidate),
    .pad_tail_first      (pad_tail_first),
    .stage_write         (stage_write),
    .stage_write_pointer (stage_write_pointer),
    .stage_read          (stage_read),
    .stage_read_address  (stage_read_address),
    .stage_read_pointer  (stage_read_pointer),
    .stage_read_data     (stage_read_data),
    .aes_key_start       (aes_key_start),
    .aes_key_aes256      (aes_key_aes256),
    .aes_key             (aes_key),
    .aes_key_done        (aes_key_done),
    .aes_key_last        (key_last),
    .aes_start           (aes_start),
    .aes_aes256          (aes_aes256),
    .aes_round_key_last  (aes_round_key_last),
    .aes_block_in        (aes_block_in),
    .aes_done            (aes_done),
    .aes_block_out       (aes_block_out),
    .free_pointer        (free_pointer),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_grant         (write_grant),
    .last_plain          (last_plain),
    .tail_free           (tail_free),
    .egress_clear        (egress_clear),
    .release_block       (release_block)
  );

  tlsrx_aes_dec u_aes (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .key_start      (aes_key_start),
    .key_aes256     (aes_key_aes256),
    .key            (aes_key),
    .key_done       (aes_key_done),
    .key_last       (key_last),
    .start          (aes_start),
    .aes256         (aes_aes256),
    .round_key_last (aes_round_key_last),
    .block_in       (aes_block_in),
    .busy           (aes_busy),
    .done           (aes_done),
    .block_out      (aes_block_out)
  );

  // Verdict sequencing
  logic         tail_start;
  logic         tail_done;
  logic         tail_ok;
  logic         status_valid;
  logic         status_good;
  logic [63:0]  status_header;
  logic [11:0]  tail_base;
  logic [11:0]  tail_pointer;
  logic         tail_waiting;

  tlsrx_lane_verdict u_verdict (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .release_block    (release_block),
    .slot             (tail_slot),
    .slot_pad_done    (slot_pad_done),
    .slot_aes256      (tail_aes256),
    .slot_sha256      (tail_sha256),
    .slot_conn        (tail_conn),
    .slot_blocks      (tail_blocks),
    .slot_length      (tail_length),
    .slot_first_block (tail_first_block),
    .slot_fail        (tail_fail),
    .free_write       (free_write),
    .tail_start       (tail_start),
    .tail_done        (tail_done),
    .tail_ok          (tail_ok),
    .status_valid     (status_valid),
    .status_good      (status_good),
    .status_header    (status_header),
    .tail_base        (tail_base),
    .tail_pointer     (tail_pointer),
    .tail_free        (tail_free),
    .tail_waiting     (tail_waiting)
  );

  // Bulk feeder
  logic [11:0]  written_pointer;
  logic [11:0]  bulk_pointer;
  logic         bulk_read_request;
  logic [7:0]   bulk_read_address;
  logic         bulk_read_grant;
  logic [127:0] plain_read_data;
  logic         bulk_hold;
  logic         bulk_hash_start;
  logic         bulk_hash_sha256;
  logic [255:0] bulk_hash_state_in;
  logic [31:0]  bulk_hash_word;
  logic [255:0] bulk_hash_state_out;

  // With one engine the tail owns it from the release to the verdict
  assign bulk_hold = (HASH_ENGINES == 1) ? !tail_free : tail_waiting;

  tlsrx_lane_bulk u_bulk (
    .clk                  (clk),
    .rst_n                (lane_rst_n),
    .slot                 (bulk_slot),
    .slot_pad_done        (slot_pad_done),
    .slot_bulk_done       (slot_bulk_done),
    .slot_inner           (bulk_inner),
    .slot_seq             (bulk_seq),
    .slot_type_version    (bulk_type_version),
    .slot_length          (bulk_length),
    .slot_first_candidate (bulk_first_candidate),
    .slot_blocks          (bulk_blocks),
    .slot_base            (bulk_base),
    .slot_sha256          (bulk_sha256),
    .bulk_write           (bulk_write),
    .hold                 (bulk_hold),
    .written_pointer      (written_pointer),
    .bulk_pointer         (bulk_pointer),
    .read_request         (bulk_read_request),
    .read_address         (bulk_read_address),
    .read_grant           (bulk_read_grant),
    .read_data            (plain_read_data),
    .hash_start           (bulk_hash_start),
    .hash_sha256          (bulk_hash_sha256),
    .hash_state_in        (bulk_hash_state_in),
    .hash_word            (bulk_hash_word),
    .hash_state_out       (bulk_hash_state_out)
  );

  // Tail unit
  logic         tail_read_request;
  logic [10:0]  tail_read_block;
  logic [127:0] tail_read_data;
  logic         tail_hash_start;
  logic         tail_hash_sha256;
  logic [255:0] tail_hash_state_in;
  logic [31:0]  tail_hash_word;
  logic         tail_hash_done;
  logic [255:0] tail_hash_state_out;

  tlsrx_tail u_tail (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .start           (tail_start),
    .sha256          (tail_sha256),
    .blocks          (tail_blocks),
    .data_length     (tail_length),
    .range_ok        (tail_range_ok),
    .pad_byte        (tail_pad_byte),
    .seq             (tail_seq),
    .type_version    (tail_type_version),
    .inner_state     (tail_inner),
    .outer_state     (tail_outer),
    .bulk_state      (bulk_hash_state_out),
    .first_candidate (tail_first_candidate),
    .read_request    (tail_read_request),
    .read_block      (tail_read_block),
    .read_data       (tail_read_data),
    .hash_start      (tail_hash_start),
    .hash_sha256     (tail_hash_sha256),
    .hash_state_in   (tail_hash_state_in),
    .hash_word       (tail_hash_word),
    .hash_done       (tail_hash_done),
    .hash_state_out  (tail_hash_state_out),
    .done            (tail_done),
    .ok              (tail_ok)
  );

  // Hash engines
  logic         hash0_start;
  logic         hash0_sha256;
  logic [255:0] hash0_state_in;
  logic [31:0]  hash0_word;
  logic         hash0_busy;
  logic         hash0_done;
  logic [255:0] hash0_state_out;

  assign bulk_hash_state_out = hash0_state_out;

  if (HASH_ENGINES == 1) begin : g_one_engine
    // The owner follows the tail's pending flag a cycle late, which is well inside the gaps between the bulk's last
    // block, the tail's first block and the bulk's next record. Each state word has its own select register.
    logic [7:0] tail_owner;

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        tail_owner <= 8'd0;
      end else begin
        tail_owner <= {8{!tail_free}};
      end
    end

    assign hash0_start = tail_owner[0] ? tail_hash_start : bulk_hash_start;
    assign hash0_sha256 = tail_owner[0] ? tail_hash_sha256 : bulk_hash_sha256;
    assign hash0_word = tail_owner[0] ? tail_hash_word : bulk_hash_word;
    assign tail_hash_done = hash0_done & tail_owner[0];
    assign tail_hash_state_out = hash0_state_out;

    for (genvar j = 0; j < 8; j++) begin : g_state_word
      assign hash0_state_in[32*j +: 32] = tail_owner[j] ? tail_hash_state_in[32*j +: 32]
                                                         : bulk_hash_state_in[32*j +: 32];
    end
  end else begin : g_two_engines
    logic hash1_busy;

    assign hash0_start = bulk_hash_start;
    assign hash0_sha256 = bulk_hash_sha256;
    assign hash0_state_in = bulk_hash_state_in;
    assign hash0_word = bulk_hash_word;

    tlsrx_hash_core u_hash1 (
      .clk       (clk),
      .rst_n     (lane_rst_n),
      .start     (tail_hash_start),
      .sha256    (tail_hash_sha256),
      .state_in  (tail_hash_state_in),
      .word      (tail_hash_word),
      .busy      (hash1_busy),
      .done      (tail_hash_done),
      .state_out (tail_hash_state_out)
    );
  end

  tlsrx_hash_core u_hash0 (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .start     (hash0_start),
    .sha256    (hash0_sha256),
    .state_in  (hash0_state_in),
    .word      (hash0_word),
    .busy      (hash0_busy),
    .done      (hash0_done),
    .state_out (hash0_state_out)
  );

  // Plaintext buffer
  logic [11:0]  egress_pointer;
  logic         egress_read_request;
  logic [7:0]   egress_read_address;
  logic         egress_read_grant;
  logic         plain_ce;
  logic         plain_we;
  logic [7:0]   plain_address;
  logic [127:0] plain_write_data;
  logic [127:0] plain_ram_data;

  tlsrx_lane_plain u_plain (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .tail_read_request   (tail_read_request),
    .tail_read_block     (tail_read_block),
    .tail_read_data      (tail_read_data),
    .tail_base           (tail_base),
    .tail_blocks         (tail_blocks),
    .last_plain          (last_plain),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_grant         (write_grant),
    .bulk_read_request   (bulk_read_request),
    .bulk_read_address   (bulk_read_address),
    .bulk_read_grant     (bulk_read_grant),
    .egress_read_request (egress_read_request),
    .egress_read_address (egress_read_address),
    .egress_read_grant   (egress_read_grant),
    .read_data           (plain_read_data),
    .ram_ce              (plain_ce),
    .ram_we              (plain_we),
    .ram_address         (plain_address),
    .ram_write_data      (plain_write_data),
    .ram_read_data       (plain_ram_data),
    .egress_pointer      (egress_pointer),
    .bulk_pointer        (bulk_pointer),
    .tail_pointer        (tail_pointer),
    .written_pointer     (written_pointer),
    .free_pointer        (free_pointer)
  );

  tlsrx_sram_256x64 u_plain_lo (
    .clk         (clk),
    .ce          (plain_ce),
    .we          (plain_we),
    .addr        (plain_address),
    .wdata       (plain_write_data[63:0]),
    .rdata       (plain_ram_data[63:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_write_data),
    .test_mode   (test_mode)
  );

  tlsrx_sram_256x64 u_plain_hi (
    .clk         (clk),
    .ce          (plain_ce),
    .we          (plain_we),
    .addr        (plain_address),
    .wdata       (plain_write_data[127:64]),
    .rdata       (plain_ram_data[127:64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_write_data),
    .test_mode   (test_mode)
  );

  // Egress
  logic egress_port_valid;
  logic egress_clear_record;

  tlsrx_lane_egress u_egress (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .slot                  (egress_slot),
    .slot_desc_done        (slot_desc_done),
    .slot_conn             (egress_conn),
    .slot_blocks           (egress_blocks),
    .slot_base             (egress_base),
    .written_pointer       (written_pointer),
    .egress_pointer        (egress_pointer),
    .read_request          (egress_read_request),
    .read_address          (egress_read_address),
    .read_grant            (egress_read_grant),
    .read_data             (plain_read_data),
    .status_valid          (status_valid),
    .status_good           (status_good),
    .status_header         (status_header),
    .port_valid            (egress_port_valid),
    .port_ready            (out_ready),
    .port_ready_registered (out_ready_registered),
    .port_last             (out_last),
    .port_data             (out_data),
    .clear                 (egress_clear_record)
  );

  assign out_valid = egress_port_valid & lane_rst_n;
  assign egress_clear = egress_clear_record && egress_slot == cipher_slot;

  // MBIST
  logic       march_done;
  logic [3:0] march_fail;

  tlsrx_march #(
    .WIDTH (64),
    .COUNT (4)
  ) u_march (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .start     (bist_start_registered),
    .active    (bist_active),
    .done      (march_done),
    .fail      (march_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_address),
    .mem_wdata (bist_write_data),
    .mem_rdata (bist_read_data)
  );

  assign bist_read_data = {plain_ram_data[127:64], plain_ram_data[63:0], stage_read_data[127:64],
                           stage_read_data[63:0]};

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

endmodule
