// Cedar-TLSRX block top. The dispatcher takes the receive stream and feeds the four lanes with context rows from
// the context cache, and the merger collects the lanes' egress onto the DMA stream. The TAP, the BIST control and
// the register ring node sit beside them in their own clock domains. Every port has its register next to its pin.

module tlsrx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // receive stream
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [127:0] rx_data,

  // egress stream
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_first,
  output logic         tx_last,
  output logic [127:0] tx_data,

  // context manager
  output logic         cm_req_valid,
  input  logic         cm_req_ready,
  output logic [1:0]   cm_req_kind,
  output logic [15:0]  cm_req_conn,
  output logic         cm_req_wb_valid,
  output logic [15:0]  cm_req_wb_conn,
  output logic [63:0]  cm_req_wb_seq,
  input  logic         cm_rsp_valid,
  output logic         cm_rsp_ready,
  input  logic         cm_rsp_sync,
  input  logic [127:0] cm_rsp_data,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // JTAG
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic          core_rst_n;
  logic          ring_rst_sync_n;

  // dispatcher
  logic          dispatch_enable;
  logic          bist_running;
  logic          core_idle;
  logic          protocol_error;
  logic [3:0]    record_end;
  logic          lookup_valid;
  logic          lookup_ready;
  logic [15:0]   lookup_conn;
  logic          row_valid;
  logic [1023:0] row_data;

  // lanes
  logic [3:0]    rec_valid;
  logic [3:0]    rec_ready;
  logic [3:0]    ctx_valid;
  logic [3:0]    ctx_ready;
  logic [63:0]   lane_data;
  logic [3:0]    out_valid;
  logic [3:0]    out_ready;
  logic [3:0]    out_last;
  logic [255:0]  out_data;
  logic [3:0]    lane_bist_start;
  logic [3:0]    lane_bist_done;
  logic [15:0]   lane_bist_fail;

  // merger events
  logic          record_good;
  logic          record_bad;

  // context cache
  logic          inv_valid;
  logic          inv_ready;
  logic [15:0]   inv_conn;
  logic          inv_all;
  logic          inv_done;
  logic          cache_any_valid;
  logic          cache_empty;
  logic          cache_miss;
  logic          cache_bist_active;
  logic          cache_bist_ce;
  logic          cache_bist_we;
  logic [7:0]    cache_bist_addr;
  logic [255:0]  cache_bist_wdata;
  logic [1023:0] cache_bist_rdata;

  // TAP crossing
  logic          bist_start_req;
  logic          bist_start_ack;
  logic          bist_status_req;
  logic          bist_status_ack;
  logic [23:0]   bist_status_data;

  // Identity fields
  logic [3:0]    idcode_version;
  logic [10:0]   idcode_manufacturer;
  logic [5:0]    node_number;
  logic [7:0]    id_revision;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  assign cache_empty = ~cache_any_valid;

  // Reset synchronizers
  tlsrx_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  tlsrx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  // Dispatcher
  tlsrx_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_data         (rx_data),
    .dispatch_enable (dispatch_enable),
    .bist_running    (bist_running),
    .record_end      (record_end),
    .idle            (core_idle),
    .protocol_error  (protocol_error),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_conn     (lookup_conn),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .lane_data       (lane_data)
  );

  // Context cache
  tlsrx_ctx_cache u_ctx_cache (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_conn     (lookup_conn),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_conn        (inv_conn),
    .inv_all         (inv_all),
    .inv_done        (inv_done),
    .cm_req_valid    (cm_req_valid),
    .cm_req_ready    (cm_req_ready),
    .cm_req_kind     (cm_req_kind),
    .cm_req_conn     (cm_req_conn),
    .cm_req_wb_valid (cm_req_wb_valid),
    .cm_req_wb_conn  (cm_req_wb_conn),
    .cm_req_wb_seq   (cm_req_wb_seq),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_ready    (cm_rsp_ready),
    .cm_rsp_sync     (cm_rsp_sync),
    .cm_rsp_data     (cm_rsp_data),
    .any_valid       (cache_any_valid),
    .cache_miss      (cache_miss),
    .bist_active     (cache_bist_active),
    .bist_ce         (cache_bist_ce),
    .bist_we         (cache_bist_we),
    .bist_addr       (cache_bist_addr),
    .bist_wdata      (cache_bist_wdata),
    .bist_rdata      (cache_bist_rdata)
  );

  // Lanes
  tlsrx_lane u_lane0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_data   (lane_data),
    .ctx_valid  (ctx_valid[0]),
    .ctx_ready  (ctx_ready[0]),
    .ctx_data   (lane_data),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_last   (out_last[0]),
    .out_data   (out_data[63:0]),
    .bist_start (lane_bist_start[0]),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[3:0]),
    .scan_in    (scan_in[3:0]),
    .scan_out   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tlsrx_lane u_lane1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_data   (lane_data),
    .ctx_valid  (ctx_valid[1]),
    .ctx_ready  (ctx_ready[1]),
    .ctx_data   (lane_data),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_last   (out_last[1]),
    .out_data   (out_data[127:64]),
    .bist_start (lane_bist_start[1]),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[7:4]),
    .scan_in    (scan_in[7:4]),
    .scan_out   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tlsrx_lane u_lane2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_data   (lane_data),
    .ctx_valid  (ctx_valid[2]),
    .ctx_ready  (ctx_ready[2]),
    .ctx_data   (lane_data),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_last   (out_last[2]),
    .out_data   (out_data[191:128]),
    .bist_start (lane_bist_start[2]),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[11:8]),
    .scan_in    (scan_in[11:8]),
    .scan_out   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tlsrx_lane u_lane3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_data   (lane_data),
    .ctx_valid  (ctx_valid[3]),
    .ctx_ready  (ctx_ready[3]),
    .ctx_data   (lane_data),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_last   (out_last[3]),
    .out_data   (out_data[255:192]),
    .bist_start (lane_bist_start[3]),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[15:12]),
    .scan_in    (scan_in[15:12]),
    .scan_out   (),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Egress merger
  tlsrx_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_data    (out_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_data     (tx_data),
    .record_good (record_good),
    .record_bad  (record_bad),
    .record_end  (record_end)
  );

  // Identity fields in metal: IDCODE version and manufacturer, ring node number and ID revision
  tlsrx_id_field #(
    .WIDTH (4),
    .VALUE (4'h0)
  ) u_idcode_version (
    .value (idcode_version)
  );

  tlsrx_id_field #(
    .WIDTH (11),
    .VALUE (11'h000)
  ) u_idcode_manufacturer (
    .value (idcode_manufacturer)
  );

  tlsrx_id_field #(
    .WIDTH (6),
    .VALUE (6'd5)
  ) u_node_number (
    .value (node_number)
  );

  tlsrx_id_field #(
    .WIDTH (8),
    .VALUE (8'h01)
  ) u_id_revision (
    .value (id_revision)
  );

  // TAP
  tlsrx_tap u_tap (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .start_req   (bist_start_req),
    .start_ack   (bist_start_ack),
    .status_req  (bist_status_req),
    .status_ack  (bist_status_ack),
    .status_data (bist_status_data),
    .idcode_version      (idcode_version),
    .idcode_manufacturer (idcode_manufacturer)
  );

  // BIST control
  tlsrx_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .start_req         (bist_start_req),
    .start_ack         (bist_start_ack),
    .status_req        (bist_status_req),
    .status_ack        (bist_status_ack),
    .status_data       (bist_status_data),
    .core_idle         (core_idle),
    .cache_empty       (cache_empty),
    .bist_running      (bist_running),
    .lane_bist_start   (lane_bist_start),
    .lane_bist_done    (lane_bist_done),
    .lane_bist_fail    (lane_bist_fail),
    .cache_bist_active (cache_bist_active),
    .cache_bist_ce     (cache_bist_ce),
    .cache_bist_we     (cache_bist_we),
    .cache_bist_addr   (cache_bist_addr),
    .cache_bist_wdata  (cache_bist_wdata),
    .cache_bist_rdata  (cache_bist_rdata)
  );

  // Register ring node
  tlsrx_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .core_idle            (core_idle),
    .dispatch_enable      (dispatch_enable),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_conn             (inv_conn),
    .inv_all              (inv_all),
    .inv_done             (inv_done),
    .count_record_good    (record_good),
    .count_record_bad     (record_bad),
    .count_protocol_error (protocol_error),
    .count_cache_miss     (cache_miss),
    .node_number          (node_number),
    .id_revision          (id_revision)
  );

endmodule
