// AES-128/256 inverse cipher of FIPS-197 on one block, one round a cycle, with the round keys computed backwards
// on the fly from the last round keys. A key preparation runs the forward key expansion once per key, one schedule
// step a cycle, and hands those last round keys back on key_last, so the caller stores 256 bits per key.
// Preparation and decryption never overlap, so they share the four S-boxes of the key schedule. While the core is
// busy, the S-box input comes from a register loaded a cycle ahead.

module tlsrx_aes_dec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_start,
  input  logic         key_aes256,
  input  logic [255:0] key,
  output logic         key_done,
  output logic [255:0] key_last,
  input  logic         start,
  input  logic         aes256,
  input  logic [255:0] round_key_last,
  input  logic [127:0] block_in,
  output logic         busy,
  output logic         done,
  output logic [127:0] block_out
);

  function automatic logic [7:0] round_constant_of(input logic [3:0] index);
    case (index)
      4'd1: round_constant_of = 8'h01;
      4'd2: round_constant_of = 8'h02;
      4'd3: round_constant_of = 8'h04;
      4'd4: round_constant_of = 8'h08;
      4'd5: round_constant_of = 8'h10;
      4'd6: round_constant_of = 8'h20;
      4'd7: round_constant_of = 8'h40;
      4'd8: round_constant_of = 8'h80;
      4'd9: round_constant_of = 8'h1b;
      4'd10: round_constant_of = 8'h36;
      default: round_constant_of = 8'h00;
    endcase
  endfunction

  // control
  logic       decrypting;
  logic       preparing;
  logic       mode_aes256;
  logic [3:0] key_index;
  logic       last_round;
  logic       last_step;

  // datapath
  logic [127:0] state;
  logic [255:0] round_key;
  logic [255:0] schedule;

  // key schedule step, shared
  logic         step_aes256;
  logic [3:0]   step_index;
  logic [255:0] key_source;
  logic [127:0] current_key;
  logic         sbox_registered;
  logic [31:0]  sbox_word;
  logic [31:0]  next_decrypt_word;
  logic [31:0]  idle_word;
  logic [31:0]  sbox_in;
  logic [31:0]  sbox_out;
  logic         rotate;
  logic [7:0]   round_constant;
  logic [31:0]  schedule_term;
  logic [127:0] previous_key;
  logic [127:0] schedule_prefix;
  logic [127:0] next_key;

  // round
  logic [127:0] shifted;
  logic [127:0] substituted;
  logic [127:0] keyed;
  logic [127:0] mixed;

  assign busy = decrypting | preparing;
  assign block_out = state;
  assign key_last = schedule;
  assign last_round = key_index == 4'd0;
  assign last_step = key_index == (mode_aes256 ? 4'd14 : 4'd10);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrypting <= 1'b0;
      preparing <= 1'b0;
      mode_aes256 <= 1'b0;
      key_index <= 4'd0;
      done <= 1'b0;
      key_done <= 1'b0;
      sbox_registered <= 1'b0;
    end else begin
      done <= decrypting & last_round;
      key_done <= preparing & last_step;
      sbox_registered <= start | key_start | (decrypting & !last_round) | (preparing & !last_step);
      if (start) begin
        decrypting <= 1'b1;
        mode_aes256 <= aes256;
        key_index <= aes256 ? 4'd13 : 4'd9;
      end else if (key_start) begin
        preparing <= 1'b1;
        mode_aes256 <= key_aes256;
        key_index <= key_aes256 ? 4'd2 : 4'd1;
      end else if (decrypting) begin
        decrypting <= !last_round;
        key_index <= key_index - 4'd1;
      end else if (preparing) begin
        preparing <= !last_step;
        key_index <= key_index + 4'd1;
      end
    end
  end

  // Key source and current round key
  // The start cycle already steps the keys given on the port, so that the first round finds its key in round_key.
  // The port is selected whenever the core is idle, so that start itself stays off the S-box path.
  // With AES-256 the newer of the two round keys lies in the upper half, as in the expanded key.
  assign step_aes256 = busy ? mode_aes256 : aes256;
  assign step_index = busy ? key_index : (aes256 ? 4'd14 : 4'd10);
  assign key_source = decrypting ? round_key : round_key_last;
  assign current_key = step_aes256 ? key_source[255:128] : key_source[127:0];

  // Shared S-boxes
  // The S-box takes the newest key word (AES-256) or the XOR of the two newest (AES-128). Idle and start cycles
  // take it from the port. In a busy cycle it comes from sbox_word, which the cycle before loads with the newest
  // word of the key it makes: the forward step's top word, or for decryption a word that needs XORs alone.
  assign idle_word = aes256 ? round_key_last[127:96] : round_key_last[127:96] ^ round_key_last[95:64];
  assign next_decrypt_word = step_aes256 ? current_key[127:96] ^ current_key[95:64]
                                         : current_key[127:96] ^ current_key[63:32];
  assign sbox_in = sbox_registered ? sbox_word : idle_word;

  always_ff @(posedge clk) begin
    if (key_start) begin
      sbox_word <= key_aes256 ? key[255:224] : key[127:96];
    end else if (preparing) begin
      sbox_word <= next_key[127:96];
    end else begin
      sbox_word <= next_decrypt_word;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_schedule_sbox
    tlsrx_aes_sbox u_sbox (
      .in_byte (sbox_in[8*i +: 8]),
      .out_byte(sbox_out[8*i +: 8])
    );
  end

  // RotWord and Rcon
  // The index is the round key being made (preparation) or the current one (decryption). AES-256 rotates and adds
  // Rcon on even indexes only and applies SubWord alone on odd ones.
  assign rotate = !step_aes256 | !step_index[0];
  assign round_constant = rotate ? round_constant_of(step_aes256 ? {1'b0, step_index[3:1]} : step_index) : 8'h00;
  assign schedule_term = (rotate ? {sbox_out[7:0], sbox_out[31:8]} : sbox_out) ^ {24'h0, round_constant};

  // Backward step
  assign previous_key[31:0] = current_key[31:0] ^ schedule_term;
  assign previous_key[63:32] = current_key[63:32] ^ current_key[31:0];
  assign previous_key[95:64] = current_key[95:64] ^ current_key[63:32];
  assign previous_key[127:96] = current_key[127:96] ^ current_key[95:64];

  // Forward step, with the S-box term added last
  assign schedule_prefix[31:0] = schedule[31:0];
  assign schedule_prefix[63:32] = schedule[63:32] ^ schedule_prefix[31:0];
  assign schedule_prefix[95:64] = schedule[95:64] ^ schedule_prefix[63:32];
  assign schedule_prefix[127:96] = schedule[127:96] ^ schedule_prefix[95:64];
  assign next_key = schedule_prefix ^ {4{schedule_term}};

  // Key registers
  // round_key needs no enable. While no block is in flight it follows the port, and a start finds it ready.
  always_ff @(posedge clk) begin
    round_key <= {key_source[127:0], previous_key};
  end

  always_ff @(posedge clk) begin
    if (key_start) begin
      schedule <= key;
    end else if (preparing && mode_aes256) begin
      schedule <= {next_key, schedule[255:128]};
    end else if (preparing) begin
      schedule[127:0] <= next_key;
    end
  end

  // InvShiftRows
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[8*(r + 4*c) +: 8] = state[8*(r + 4*((c + 4 - r) % 4)) +: 8];
    end
  end

  // InvSubBytes
  for (genvar i = 0; i < 16; i++) begin : g_inv_sbox
    tlsrx_aes_inv_sbox u_inv_sbox (
      .in_byte (shifted[8*i +: 8]),
      .out_byte(substituted[8*i +: 8])
    );
  end

  // AddRoundKey
  assign keyed = substituted ^ current_key;

  // InvMixColumns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    tlsrx_aes_inv_mix_column u_mix (
      .in_column (keyed[32*c +: 32]),
      .out_column(mixed[32*c +: 32])
    );
  end

  // State
  always_ff @(posedge clk) begin
    if (start) begin
      state <= block_in ^ current_key;
    end else if (decrypting && last_round) begin
      state <= keyed;
    end else if (decrypting) begin
      state <= mixed;
    end
  end

  // Caller rules
  // Preparation and decryption share the S-boxes, so neither may start while the other runs.
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy && !key_start);
  a_key_start_idle : assert property (@(posedge clk) disable iff (!rst_n) key_start |-> !busy);

endmodule
