// Message schedule of the hash engine. The feeder gives words 0 to 15 and the schedule expands every later word
// one cycle before the precompute needs it, so the expansion adder never sits in series with the round sum. The
// SHA-256 terms that do not depend on W[t-1] are added a cycle earlier still. The registers shift in every cycle:
// from the start on, words of an earlier block have left the window before an expanded word is used.

module tlsrx_hash_schedule (
  input  logic        clk,
  input  logic        sha256,
  input  logic        expand,
  input  logic [31:0] word,
  output logic [31:0] current
);

  // window[k] holds W[t-1-k] while current is W[t]
  logic [14:0][31:0] window;
  logic [31:0]       expanded;

  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] early_sum;
  logic [31:0] early_carry;
  logic [31:0] early_terms;
  logic [31:0] next_256;
  logic [31:0] mixed_1;
  logic [31:0] next_1;

  assign current = expand ? expanded : word;

  // SHA-256 terms W[t-5] + sigma0(W[t-13]) + W[t-14] of W[t+2]
  assign small_sigma0 = {window[12][6:0], window[12][31:7]}
                      ^ {window[12][17:0], window[12][31:18]}
                      ^ {3'b000, window[12][31:3]};
  assign early_sum    = window[4] ^ small_sigma0 ^ window[13];
  assign early_carry  = {(window[4][30:0] & small_sigma0[30:0])
                       | (window[4][30:0] & window[13][30:0])
                       | (small_sigma0[30:0] & window[13][30:0]), 1'b0};

  // SHA-256 expansion of W[t+1]
  assign small_sigma1 = {window[0][16:0], window[0][31:17]}
                      ^ {window[0][18:0], window[0][31:19]}
                      ^ {10'b0, window[0][31:10]};
  assign next_256     = small_sigma1 + early_terms;

  // SHA-1 expansion of W[t+1]
  assign mixed_1 = window[1] ^ window[6] ^ window[12] ^ window[14];
  assign next_1  = {mixed_1[30:0], mixed_1[31]};

  always_ff @(posedge clk) begin
    window      <= {window[13:0], current};
    early_terms <= early_sum + early_carry;
    expanded    <= sha256 ? next_256 : next_1;
  end

endmodule
