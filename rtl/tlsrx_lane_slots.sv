// The lane's two record slots. A slot is taken by a context row, filled in by the descriptor and the pad-byte
// decryption, and freed by the verdict. Each unit reads the slot its own pointer selects.

module tlsrx_lane_slots (
  input  logic         clk,
  input  logic         rst_n,

  // context rows
  input  logic         ctx_write,
  input  logic         ctx_slot,
  input  logic [3:0]   ctx_index,
  input  logic [63:0]  ctx_word,

  // record descriptors
  input  logic         begin_write,
  input  logic         begin_slot,
  input  logic [15:0]  begin_conn,
  input  logic [23:0]  begin_type_version,
  input  logic [10:0]  begin_blocks,
  input  logic [11:0]  begin_base,
  input  logic         begin_fail,
  input  logic         fail_write,
  input  logic         fail_slot,

  // pad-derived values
  input  logic         pad_write,
  input  logic         pad_slot,
  input  logic [7:0]   pad_byte,
  input  logic [15:0]  pad_length,
  input  logic         pad_range_ok,
  input  logic [11:0]  pad_first_candidate,
  input  logic [10:0]  pad_tail_first,

  // bulk and verdict
  input  logic         bulk_write,
  input  logic         bulk_slot,
  input  logic         free_write,
  input  logic         free_slot,

  // flags of both slots
  output logic [1:0]   allocated,
  output logic [1:0]   ctx_done,
  output logic [1:0]   desc_done,
  output logic [1:0]   pad_done,
  output logic [1:0]   bulk_done,

  // cipher view
  input  logic         cipher_slot,
  output logic [255:0] cipher_key,
  output logic         cipher_aes256,
  output logic         cipher_sha256,
  output logic [10:0]  cipher_blocks,

  // bulk view
  input  logic         bulk_view_slot,
  output logic [255:0] bulk_inner,
  output logic [63:0]  bulk_seq,
  output logic [23:0]  bulk_type_version,
  output logic [15:0]  bulk_length,
  output logic [11:0]  bulk_first_candidate,
  output logic [10:0]  bulk_blocks,
  output logic [11:0]  bulk_base,
  output logic         bulk_sha256,

  // verdict view
  input  logic         tail_slot,
  output logic         tail_aes256,
  output logic         tail_sha256,
  output logic [15:0]  tail_conn,
  output logic [10:0]  tail_blocks,
  output logic [15:0]  tail_length,
  output logic         tail_range_ok,
  output logic [7:0]   tail_pad_byte,
  output logic [63:0]  tail_seq,
  output logic [23:0]  tail_type_version,
  output logic [255:0] tail_inner,
  output logic [255:0] tail_outer,
  output logic [11:0]  tail_first_candidate,
  output logic [10:0]  tail_first_block,
  output logic         tail_fail,

  // egress view
  input  logic         egress_slot,
  output logic [15:0]  egress_conn,
  output logic [10:0]  egress_blocks,
  output logic [11:0]  egress_base
);

  logic [255:0] key             [2];
  logic [255:0] inner           [2];
  logic [255:0] outer           [2];
  logic [63:0]  seq             [2];
  logic         aes256          [2];
  logic         sha256          [2];
  logic [15:0]  conn            [2];
  logic [23:0]  type_version    [2];
  logic [10:0]  blocks          [2];
  logic [11:0]  base            [2];
  logic         fail            [2];
  logic [7:0]   pad             [2];
  logic [15:0]  length          [2];
  logic         range_ok        [2];
  logic [11:0]  first_candidate [2];
  logic [10:0]  first_block     [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         ctx_here;
    logic         begin_here;
    logic         pad_here;
    logic         allocated_flag;
    logic         ctx_flag;
    logic         desc_flag;
    logic         pad_flag;
    logic         bulk_flag;
    logic [255:0] key_field;
    logic [255:0] inner_field;
    logic [255:0] outer_field;
    logic [63:0]  seq_field;
    logic         aes256_field;
    logic         sha256_field;
    logic [15:0]  conn_field;
    logic [23:0]  type_version_field;
    logic [10:0]  blocks_field;
    logic [11:0]  base_field;
    logic         fail_field;
    logic [7:0]   pad_field;
    logic [15:0]  length_field;
    logic         range_ok_field;
    logic [11:0]  first_candidate_field;
    logic [10:0]  first_block_field;

    assign ctx_here = ctx_write && ctx_slot == 1'(s);
    assign begin_here = begin_write && begin_slot == 1'(s);
    assign pad_here = pad_write && pad_slot == 1'(s);

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated_flag <= 1'b0;
        ctx_flag <= 1'b0;
        desc_flag <= 1'b0;
        pad_flag <= 1'b0;
        bulk_flag <= 1'b0;
      end else if (free_write && free_slot == 1'(s)) begin
        allocated_flag <= 1'b0;
        ctx_flag <= 1'b0;
        desc_flag <= 1'b0;
        pad_flag <= 1'b0;
        bulk_flag <= 1'b0;
      end else begin
        if (ctx_here) begin
          allocated_flag <= 1'b1;
        end
        if (ctx_here && ctx_index == 4'd15) begin
          ctx_flag <= 1'b1;
        end
        if (begin_here) begin
          desc_flag <= 1'b1;
        end
        if (pad_here) begin
          pad_flag <= 1'b1;
        end
        if (bulk_write && bulk_slot == 1'(s)) begin
          bulk_flag <= 1'b1;
        end
      end
    end

    // Context row, 64 bits a beat
    for (genvar k = 0; k < 4; k++) begin : g_word
      always_ff @(posedge clk) begin
        if (ctx_here && ctx_index == 4'(k)) begin
          key_field[64*k +: 64] <= ctx_word;
        end
      end

      always_ff @(posedge clk) begin
        if (ctx_here && ctx_index == 4'(k + 4)) begin
          inner_field[64*k +: 64] <= ctx_word;
        end
      end

      always_ff @(posedge clk) begin
        if (ctx_here && ctx_index == 4'(k + 8)) begin
          outer_field[64*k +: 64] <= ctx_word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ctx_here && ctx_index == 4'd12) begin
        seq_field <= ctx_word;
      end
    end

    always_ff @(posedge clk) begin
      if (ctx_here && ctx_index == 4'd13) begin
        aes256_field <= ctx_word[0];
        sha256_field <= ctx_word[1];
      end
    end

    // Descriptor fields
    always_ff @(posedge clk) begin
      if (begin_here) begin
        conn_field <= begin_conn;
        type_version_field <= begin_type_version;
        blocks_field <= begin_blocks;
        base_field <= begin_base;
      end
    end

    always_ff @(posedge clk) begin
      if (begin_here) begin
        fail_field <= begin_fail;
      end else if (fail_write && fail_slot == 1'(s)) begin
        fail_field <= 1'b1;
      end
    end

    // Pad-derived values
    always_ff @(posedge clk) begin
      if (pad_here) begin
        pad_field <= pad_byte;
        length_field <= pad_length;
        range_ok_field <= pad_range_ok;
        first_candidate_field <= pad_first_candidate;
        first_block_field <= pad_tail_first;
      end
    end

    assign allocated[s] = allocated_flag;
    assign ctx_done[s] = ctx_flag;
    assign desc_done[s] = desc_flag;
    assign pad_done[s] = pad_flag;
    assign bulk_done[s] = bulk_flag;
    assign key[s] = key_field;
    assign inner[s] = inner_field;
    assign outer[s] = outer_field;
    assign seq[s] = seq_field;
    assign aes256[s] = aes256_field;
    assign sha256[s] = sha256_field;
    assign conn[s] = conn_field;
    assign type_version[s] = type_version_field;
    assign blocks[s] = blocks_field;
    assign base[s] = base_field;
    assign fail[s] = fail_field;
    assign pad[s] = pad_field;
    assign length[s] = length_field;
    assign range_ok[s] = range_ok_field;
    assign first_candidate[s] = first_candidate_field;
    assign first_block[s] = first_block_field;
  end

  // Cipher view
  assign cipher_key = key[cipher_slot];
  assign cipher_aes256 = aes256[cipher_slot];
  assign cipher_sha256 = sha256[cipher_slot];
  assign cipher_blocks = blocks[cipher_slot];

  // Bulk view
  assign bulk_inner = inner[bulk_view_slot];
  assign bulk_seq = seq[bulk_view_slot];
  assign bulk_type_version = type_version[bulk_view_slot];
  assign bulk_length = length[bulk_view_slot];
  assign bulk_first_candidate = first_candidate[bulk_view_slot];
  assign bulk_blocks = blocks[bulk_view_slot];
  assign bulk_base = base[bulk_view_slot];
  assign bulk_sha256 = sha256[bulk_view_slot];

  // Verdict view
  assign tail_aes256 = aes256[tail_slot];
  assign tail_sha256 = sha256[tail_slot];
  assign tail_conn = conn[tail_slot];
  assign tail_blocks = blocks[tail_slot];
  assign tail_length = length[tail_slot];
  assign tail_range_ok = range_ok[tail_slot];
  assign tail_pad_byte = pad[tail_slot];
  assign tail_seq = seq[tail_slot];
  assign tail_type_version = type_version[tail_slot];
  assign tail_inner = inner[tail_slot];
  assign tail_outer = outer[tail_slot];
  assign tail_first_candidate = first_candidate[tail_slot];
  assign tail_first_block = first_block[tail_slot];
  assign tail_fail = fail[tail_slot];

  // Egress view
  assign egress_conn = conn[egress_slot];
  assign egress_blocks = blocks[egress_slot];
  assign egress_base = base[egress_slot];

endmodule
