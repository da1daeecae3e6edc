// Message schedule of the hash engine. The feeder gives words 0 to 15 and the schedule expands every later word
// one cycle before the precompute needs it, so the expansion adder never sits in series with the round sum.

module tlsrx_hash_schedule (
  input  logic        clk,
  input  logic        enable,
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
  logic [31:0] sum_first;
  logic [31:0] carry_first;
  logic [31:0] sum_second;
  logic [31:0] carry_second;
  logic [31:0] next_256;
  logic [31:0] mixed_1;
  logic [31:0] next_1;

  assign current = expand ? expanded : word;

  // SHA-256 expansion of W[t+1]
  assign small_sigma0 = {window[13][6:0], window[13][31:7]}
                      ^ {window[13][17:0], window[13][31:18]}
                      ^ {3'b000, window[13][31:3]};
  assign small_sigma1 = {window[0][16:0], window[0][31:17]}
                      ^ {window[0][18:0], window[0][31:19]}
                      ^ {10'b0, window[0][31:10]};

  assign sum_first    = small_sigma1 ^ window[5] ^ small_sigma0;
  assign carry_first  = {(small_sigma1[30:0] & window[5][30:0])
                       | (small_sigma1[30:0] & small_sigma0[30:0])
                       | (window[5][30:0] & small_sigma0[30:0]), 1'b0};
  assign sum_second   = sum_first ^ carry_first ^ window[14];
  assign carry_second = {(sum_first[30:0] & carry_first[30:0])
                       | (sum_first[30:0] & window[14][30:0])
                       | (carry_first[30:0] & window[14][30:0]), 1'b0};
  assign next_256     = sum_second + carry_second;

  // SHA-1 expansion of W[t+1]
  assign mixed_1 = window[1] ^ window[6] ^ window[12] ^ window[14];
  assign next_1  = {mixed_1[30:0], mixed_1[31]};

  always_ff @(posedge clk) begin
    if (enable) begin
      window   <= {window[13:0], current};
      expanded <= sha256 ? next_256 : next_1;
    end
  end

endmodule
