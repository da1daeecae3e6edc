// IEEE 1149.1 TAP controller with the MBIST instructions
module tlsrx_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start_req,
  input  logic        start_ack,
  output logic        status_req,
  input  logic        status_ack,
  input  logic [23:0] status_data
);

  assign jtag_tdo   = 1'b0;
  assign start_req  = 1'b0;
  assign status_req = 1'b0;

endmodule
