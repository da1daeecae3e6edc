// InvMixColumns on one column

module tlsrx_aes_inv_mix_column (
  input  logic [31:0] in_column,
  output logic [31:0] out_column
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [3:0][7:0] in_byte;
  logic [3:0][7:0] out_byte;
  logic [3:0][7:0] times2;
  logic [3:0][7:0] times4;
  logic [3:0][7:0] times8;
  logic [3:0][7:0] times9;
  logic [3:0][7:0] times11;
  logic [3:0][7:0] times13;
  logic [3:0][7:0] times14;

  assign in_byte = in_column;
  assign out_column = out_byte;

  // multiples of each byte
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      times2[r] = xtime(in_byte[r]);
      times4[r] = xtime(times2[r]);
      times8[r] = xtime(times4[r]);
      times9[r] = times8[r] ^ in_byte[r];
      times11[r] = times8[r] ^ times2[r] ^ in_byte[r];
      times13[r] = times8[r] ^ times4[r] ^ in_byte[r];
      times14[r] = times8[r] ^ times4[r] ^ times2[r];
    end
  end

  // matrix rows {0e 0b 0d 09} rotated by row
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      out_byte[r] = times14[r] ^ times11[(r + 1) % 4] ^ times13[(r + 2) % 4] ^ times9[(r + 3) % 4];
    end
  end

endmodule
