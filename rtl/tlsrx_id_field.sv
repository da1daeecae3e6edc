// Identity bits that a metal change can set. Each bit is a TIEHI and a TIELO: the bit's net is on the cell of its
// value and the other cell drives a stub of its own, so moving one via changes the value and no cell comes or goes.
module tlsrx_id_field #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
