// Memory BIST control in the core domain
module tlsrx_bist_ctrl (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          start_req,
  output logic          start_ack,
  input  logic          status_req,
  output logic          status_ack,
  output logic [23:0]   status_data,
  input  logic          core_idle,
  input  logic          cache_empty,
  output logic          bist_running,
  output logic [3:0]    lane_bist_start,
  input  logic [3:0]    lane_bist_done,
  input  logic [15:0]   lane_bist_fail,
  output logic          cache_bist_active,
  output logic          cache_bist_ce,
  output logic          cache_bist_we,
  output logic [7:0]    cache_bist_addr,
  output logic [255:0]  cache_bist_wdata,
  input  logic [1023:0] cache_bist_rdata
);

  assign start_ack         = 1'b1;
  assign status_ack        = 1'b1;
  assign status_data       = '0;
  assign bist_running      = 1'b0;
  assign lane_bist_start   = '0;
  assign cache_bist_active = 1'b0;
  assign cache_bist_ce     = 1'b0;
  assign cache_bist_we     = 1'b0;
  assign cache_bist_addr   = '0;
  assign cache_bist_wdata  = '0;

endmodule
