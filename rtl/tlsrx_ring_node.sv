// Register ring node, node 5 unless metal sets another. A frame passes through one register stage, and a request to this node
// leaves that stage as its response. The registers live in the ring domain, while commands
// and counters belong to the core side in tlsrx_ring_core.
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
  input  logic        count_cache_miss,
  // Node number and ID revision field set in metal at the top; the defaults are release 1.3's values
  input  logic [5:0]  node_number = 6'd5,
  input  logic [7:0]  id_revision = 8'h01
);

  localparam logic [31:0] ID_VALUE    = 32'h7C5A_0001;
  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_CTRL   = 8'h04;
  localparam logic [7:0]  ADDR_INV    = 8'h08;
  localparam logic [7:0]  ADDR_STATUS = 8'h0C;
  localparam logic [7:0]  ADDR_SNAP   = 8'h10;
  localparam logic [7:0]  ADDR_GOOD   = 8'h20;
  localparam logic [7:0]  ADDR_BAD    = 8'h24;
  localparam logic [7:0]  ADDR_PROTO  = 8'h28;
  localparam logic [7:0]  ADDR_MISS   = 8'h2C;

  logic              hit;
  logic              write;
  logic [7:0]        address;
  logic [31:0]       write_data;
  logic [31:0]       read_data;
  logic              out_valid;
  logic              enable_level;
  logic              inv_req;
  logic [15:0]       inv_req_conn;
  logic              inv_req_all;
  logic              inv_ack;
  logic              inv_ack_sync;
  logic              inv_busy;
  logic              snapshot_req;
  logic              snapshot_ack;
  logic              snapshot_ack_sync;
  logic              snapshot_busy;
  logic [127:0]      snapshot_hold;
  logic [3:0][31:0]  snapshot;
  logic              core_idle_level;
  logic              core_idle_sync;
  logic              core_running_sync;

  // Frame decode
  assign write      = ring_in_data[46];
  assign address    = ring_in_data[39:32];
  assign write_data = ring_in_data[31:0];
  assign hit        = ring_in_valid && !ring_in_data[47] && (ring_in_data[45:40] == node_number);

  // Register read
  always_comb begin
    case (address)
      ADDR_ID:     read_data = {ID_VALUE[31:8], id_revision};
      ADDR_CTRL:   read_data = {31'd0, enable_level};
      ADDR_STATUS: read_data = {28'd0, !core_running_sync, core_idle_sync, snapshot_busy, inv_busy};
      ADDR_GOOD:   read_data = snapshot[0];
      ADDR_BAD:    read_data = snapshot[1];
      ADDR_PROTO:  read_data = snapshot[2];
      ADDR_MISS:   read_data = snapshot[3];
      default:     read_data = 32'd0;
    endcase
  end

  // Frame stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hit) begin
      ring_out_data <= {1'b1, ring_in_data[46:32], write ? write_data : read_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Valid is forced low in the first cycle of a ring reset, before the register clears
  assign ring_out_valid = out_valid && ring_rst_n;

  // Control register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable_level <= 1'b1;
    end else if (hit && write && address == ADDR_CTRL) begin
      enable_level <= write_data[0];
    end
  end

  // Invalidate command, ignored while busy
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_inv_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (inv_ack),
    .q     (inv_ack_sync)
  );

  assign inv_busy = inv_req || inv_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inv_req <= 1'b0;
    end else if (inv_req && inv_ack_sync) begin
      inv_req <= 1'b0;
    end else if (hit && write && address == ADDR_INV && !inv_busy) begin
      inv_req <= 1'b1;
    end
  end

  // The command word has no reset, so a ring reset cannot change it under the core's capture
  always_ff @(posedge ring_clk) begin
    if (hit && write && address == ADDR_INV && !inv_busy) begin
      inv_req_conn <= write_data[15:0];
      inv_req_all  <= write_data[31];
    end
  end

  // Snapshot command, ignored while busy
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_busy = snapshot_req || snapshot_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_req <= 1'b0;
      snapshot     <= '0;
    end else if (snapshot_req && snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
      snapshot     <= snapshot_hold;
    end else if (hit && write && address == ADDR_SNAP && !snapshot_busy) begin
      snapshot_req <= 1'b1;
    end
  end

  // Core status levels
  tlsrx_sync2 #(.WIDTH(2)) u_core_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_rst_n, core_idle_level}),
    .q     ({core_running_sync, core_idle_sync})
  );

  // Core side
  tlsrx_ring_core u_core (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .enable_level         (enable_level),
    .inv_req              (inv_req),
    .inv_req_conn         (inv_req_conn),
    .inv_req_all          (inv_req_all),
    .inv_ack              (inv_ack),
    .snapshot_req         (snapshot_req),
    .snapshot_ack         (snapshot_ack),
    .snapshot_hold        (snapshot_hold),
    .core_idle            (core_idle),
    .core_idle_level      (core_idle_level),
    .dispatch_enable      (dispatch_enable),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_conn             (inv_conn),
    .inv_all              (inv_all),
    .inv_done             (inv_done),
    .count_record_good    (count_record_good),
    .count_record_bad     (count_record_bad),
    .count_protocol_error (count_protocol_error),
    .count_cache_miss     (count_cache_miss)
  );

endmodule
