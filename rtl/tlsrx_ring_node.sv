// Register ring node 5 with its crossing into the core
module tlsrx_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_idle,
  output logic        dispatch_enable,
  output logic        inv_valid,
  input  logic        inv_ready,
  output logic [15:0] inv_conn,
  output logic        inv_all,
  input  logic        inv_done,
  input  logic        count_record_good,
  input  logic        count_record_bad,
  input  logic        count_protocol_error,
  input  logic        count_cache_miss
);

  assign ring_out_valid  = 1'b0;
  assign ring_out_data   = '0;
  assign dispatch_enable = 1'b1;
  assign inv_valid       = 1'b0;
  assign inv_conn        = '0;
  assign inv_all         = 1'b0;

endmodule
