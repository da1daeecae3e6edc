// Combined SHA-1 and SHA-256 compression engine that runs one round a cycle.
// The start cycle loads the chaining value and precomputes K[0] + W[0], and the first round takes h (SHA-1: e) of
// the chaining value as an extra term, so state_in reaches only registers. Every later cycle runs one round on the
// precomputed sum and prepares h + K[t] + W[t] for the next round, so a round is one carry-save tree and one
// carry-propagate adder. The last round adds the chaining value, into a and e as a tree term and into the other
// words in the chain registers, so state_out holds the result from the done cycle until the next start.

module tlsrx_hash_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         sha256,
  input  logic [255:0] state_in,
  input  logic [31:0]  word,
  output logic         busy,
  output logic         done,
  output logic [255:0] state_out
);

  localparam logic [6:0]  LAST_ROUND_256     = 7'd64;
  localparam logic [6:0]  LAST_ROUND_1       = 7'd80;
  localparam logic [6:0]  FIRST_EXPANDED     = 7'd16;
  localparam logic [31:0] FIRST_CONSTANT_256 = 32'h428a_2f98;
  localparam logic [31:0] FIRST_CONSTANT_1   = 32'h5a82_7999;

  // Carry word of a 3:2 compressor
  function automatic logic [31:0] carry_of(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    carry_of = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic       mode_256;
  logic [3:0] mode_copy;
  logic       busy_copy;
  logic [6:0] round;
  logic       last;
  logic       expand;
  logic [3:0] logic_select;

  logic       active;
  logic       mode_next;
  logic [6:0] round_next;
  logic       last_next;
  logic [1:0] quarter_next;
  logic [3:0] logic_select_next;

  logic [6:0][31:0] working;
  logic [7:0][31:0] chain;
  logic [31:0]      partial;
  logic             constant_mode;
  logic [6:0]       constant_round;
  logic [31:0]      constant_next;
  logic [31:0]      constant_reg;
  logic [31:0]      schedule_word;

  // Round control
  assign active          = start | busy;
  assign mode_next       = start ? sha256 : mode_256;
  assign round_next      = (active & !last) ? round + 7'd1 : 7'd0;
  // The round after a start is never the last, so the next cycle's last round needs no start
  assign last_next       = busy & (round == (mode_256 ? LAST_ROUND_256 - 7'd1 : LAST_ROUND_1 - 7'd1));

  // SHA-1 function of the round that runs next cycle
  always_comb begin
    if (round < 7'd20) begin
      quarter_next = 2'd0;
    end else if (round < 7'd40) begin
      quarter_next = 2'd1;
    end else if (round < 7'd60) begin
      quarter_next = 2'd2;
    end else begin
      quarter_next = 2'd3;
    end
  end

  // One-hot select of the logic function: SHA-256 Ch, then SHA-1 Ch, Maj and parity
  always_comb begin
    if (mode_next) begin
      logic_select_next = 4'b0001;
    end else if (quarter_next == 2'd0) begin
      logic_select_next = 4'b0010;
    end else if (quarter_next == 2'd2) begin
      logic_select_next = 4'b0100;
    end else begin
      logic_select_next = 4'b1000;
    end
  end

  // mode_copy and busy_copy repeat mode_256 and busy for the round's and the precompute's selects, so that no select
  // drives more than about 64 cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_256  <= 1'b0;
      mode_copy <= 4'd0;
      round     <= 7'd0;
      busy      <= 1'b0;
      busy_copy <= 1'b0;
      done      <= 1'b0;
      last      <= 1'b0;
      expand    <= 1'b0;
      logic_select <= 4'd0;
    end else begin
      mode_256  <= mode_next;
      mode_copy <= {4{mode_next}};
      round     <= round_next;
      busy      <= active & !last;
      busy_copy <= active & !last;
      done      <= last;
      last      <= last_next;
      expand    <= round_next >= FIRST_EXPANDED;
      logic_select <= logic_select_next;
    end
  end

  // Constant for next cycle's precompute
  // round is 0 whenever the engine is not busy, so round + 1 is the next round in a start cycle as well. Its value
  // after the last round is never used.
  assign constant_mode  = busy ? mode_256 : sha256;
  assign constant_round = round + 7'd1;

  tlsrx_hash_constants u_constants (
    .sha256   (constant_mode),
    .round    (constant_round),
    .constant (constant_next)
  );

  tlsrx_hash_schedule u_schedule (
    .clk     (clk),
    .sha256  (mode_256),
    .expand  (expand),
    .word    (word),
    .current (schedule_word)
  );

  // Working variables
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;

  assign a = working[0];
  assign b = working[1];
  assign c = working[2];
  assign d = working[3];
  assign e = working[4];
  assign f = working[5];
  assign g = working[6];

  // Round functions
  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;
  logic [31:0] choose_1;
  logic [31:0] majority_1;
  logic [31:0] parity_1;
  logic [31:0] rotated_a;
  logic [31:0] rotated_b;

  assign big_sigma0 = {a[1:0], a[31:2]} ^ {a[12:0], a[31:13]} ^ {a[21:0], a[31:22]};
  assign big_sigma1 = {e[5:0], e[31:6]} ^ {e[10:0], e[31:11]} ^ {e[24:0], e[31:25]};
  assign choose     = (e & f) | (~e & g);
  assign majority   = (a & b) | (a & c) | (b & c);
  assign rotated_a  = {a[26:0], a[31:27]};
  assign rotated_b  = {b[1:0], b[31:2]};

  assign choose_1   = (b & c) | (~b & d);
  assign majority_1 = (b & c) | (b & d) | (c & d);
  assign parity_1   = b ^ c ^ d;

  // Sum terms
  logic [31:0] term_shift;
  logic [31:0] term_logic;
  logic [31:0] term_sigma0;
  logic [31:0] term_majority;

  assign term_shift    = mode_copy[0] ? big_sigma1 : rotated_a;
  assign term_logic    = ({32{logic_select[0]}} & choose)
                       | ({32{logic_select[1]}} & choose_1)
                       | ({32{logic_select[2]}} & majority_1)
                       | ({32{logic_select[3]}} & parity_1);
  assign term_sigma0   = mode_copy[1] ? big_sigma0 : 32'h0;
  assign term_majority = mode_copy[1] ? majority : 32'h0;

  // Feed terms of the round that runs next cycle: h of the chaining value (SHA-1: e) for the first round, H0 and
  // H4 for the last, else zero. They are registers, so no select reaches the trees.
  logic [31:0] feed_a;
  logic [31:0] feed_e;

  always_ff @(posedge clk) begin
    if (start) begin
      feed_a <= sha256 ? state_in[255:224] : state_in[159:128];
      feed_e <= state_in[255:224];
    end else if (last_next) begin
      feed_a <= chain[0];
      feed_e <= chain[4];
    end else begin
      feed_a <= 32'h0;
      feed_e <= 32'h0;
    end
  end

  // New a as a carry-save tree of six terms
  logic [31:0] t1_sum;
  logic [31:0] t1_carry;
  logic [31:0] t2_sum;
  logic [31:0] t2_carry;
  logic [31:0] join_sum;
  logic [31:0] join_carry;
  logic [31:0] a_tree_sum;
  logic [31:0] a_tree_carry;
  logic [31:0] new_a;

  assign t1_sum       = partial ^ term_shift ^ term_logic;
  assign t1_carry     = carry_of(partial, term_shift, term_logic);
  assign t2_sum       = term_sigma0 ^ term_majority ^ feed_a;
  assign t2_carry     = carry_of(term_sigma0, term_majority, feed_a);
  assign join_sum     = t1_sum ^ t1_carry ^ t2_sum;
  assign join_carry   = carry_of(t1_sum, t1_carry, t2_sum);
  assign a_tree_sum   = join_sum ^ join_carry ^ t2_carry;
  assign a_tree_carry = carry_of(join_sum, join_carry, t2_carry);
  assign new_a        = a_tree_sum + a_tree_carry;

  // New e is d + T1. SHA-1 never reads e in a round, so its e register holds noise, and its result word 4 is
  // formed in the chain registers.
  logic [31:0] e_join_sum;
  logic [31:0] e_join_carry;
  logic [31:0] e_tree_sum;
  logic [31:0] e_tree_carry;
  logic [31:0] new_e;

  assign e_join_sum   = t1_sum ^ t1_carry ^ d;
  assign e_join_carry = carry_of(t1_sum, t1_carry, d);
  assign e_tree_sum   = e_join_sum ^ e_join_carry ^ feed_e;
  assign e_tree_carry = carry_of(e_join_sum, e_join_carry, feed_e);
  assign new_e        = e_tree_sum + e_tree_carry;

  // Shifted variables
  logic [31:0] shifted_c;

  assign shifted_c = mode_copy[2] ? b : rotated_b;

  // Rounds update the working registers only. No round reads h, since the precompute takes g, so the working
  // registers stop at g. SHA-1 leaves f and g unused.
  always_ff @(posedge clk) begin
    if (start) begin
      working <= state_in[223:0];
    end else if (busy) begin
      working <= {f, e, new_e, c, shifted_c, a, new_a};
    end
  end

  // Feed-forward of the shifted words, into the chain registers. SHA-1 adds its word 4, the d of its last round, and
  // keeps words 5 to 7 as they were loaded.
  always_ff @(posedge clk) begin
    if (start) begin
      chain <= state_in;
    end else if (last) begin
      chain[1] <= a + chain[1];
      chain[2] <= shifted_c + chain[2];
      chain[3] <= c + chain[3];
      if (mode_256) begin
        chain[5] <= e + chain[5];
        chain[6] <= f + chain[6];
        chain[7] <= g + chain[7];
      end else begin
        chain[4] <= d + chain[4];
      end
    end
  end

  assign state_out = {chain[7:5], mode_256 ? working[4] : chain[4], chain[3:1], working[0]};

  // Precompute h + K + W (SHA-1: e + K + W) of the next round, without h in the start cycle. A start comes only
  // while the engine is not busy, so busy selects the start terms and start itself stays off the adder. The two
  // registers load in idle cycles too, where their values are never used.
  logic [31:0] next_h;
  logic [31:0] next_constant;
  logic [31:0] precompute_sum;
  logic [31:0] precompute_carry;

  assign next_h           = busy_copy ? (mode_copy[3] ? g : d) : 32'h0;
  assign next_constant    = busy_copy ? constant_reg : (sha256 ? FIRST_CONSTANT_256 : FIRST_CONSTANT_1);
  assign precompute_sum   = next_h ^ next_constant ^ schedule_word;
  assign precompute_carry = carry_of(next_h, next_constant, schedule_word);

  always_ff @(posedge clk) begin
    partial      <= precompute_sum + precompute_carry;
    constant_reg <= constant_next;
  end

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
