// Core-domain side of the ring node. It carries out the invalidate and snapshot commands that
// arrive through four-phase handshakes from the ring domain, keeps the four event counters,
// and holds the snapshot that the ring domain copies. Dispatch enable crosses as a plain level.
module tlsrx_ring_core (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         enable_level,
  input  logic         inv_req,
  input  logic [15:0]  inv_req_conn,
  input  logic         inv_req_all,
  output logic         inv_ack,
  input  logic         snapshot_req,
  output logic         snapshot_ack,
  output logic [127:0] snapshot_hold,
  input  logic         core_idle,
  output logic         core_idle_level,
  output logic         dispatch_enable,
  output logic         inv_valid,
  input  logic         inv_ready,
  output logic [15:0]  inv_conn,
  output logic         inv_all,
  input  logic         inv_done,
  input  logic         count_record_good,
  input  logic         count_record_bad,
  input  logic         count_protocol_error,
  input  logic         count_cache_miss
);

  logic              inv_req_sync;
  logic              inv_take;
  logic              inv_wait;
  logic              snapshot_req_sync;
  logic [3:0]        count_event;
  logic [3:0][31:0]  counter;

  // Dispatch enable level
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (enable_level),
    .q     (dispatch_enable)
  );

  // Core idle level for the ring's status register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle_level <= 1'b1;
    end else begin
      core_idle_level <= core_idle;
    end
  end

  // Invalidate command
  // inv_ack rises when the command is taken and falls once it is finished and the request has
  // gone, so the ring stays busy for the whole command even if the ring is reset meanwhile.
  // The synchronizer and inv_ack reset high, so a command in flight across a core reset is
  // acknowledged without being carried out.
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_inv_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (inv_req),
    .q     (inv_req_sync)
  );

  assign inv_take = inv_req_sync && !inv_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inv_valid <= 1'b0;
      inv_wait  <= 1'b0;
      inv_ack   <= 1'b1;
    end else begin
      if (inv_take) begin
        inv_valid <= 1'b1;
        inv_ack   <= 1'b1;
      end else if (!inv_req_sync && !inv_valid && !inv_wait) begin
        inv_ack <= 1'b0;
      end
      if (inv_valid && inv_ready) begin
        inv_valid <= 1'b0;
        inv_wait  <= !inv_done;
      end else if (inv_wait && inv_done) begin
        inv_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_take) begin
      inv_conn <= inv_req_conn;
      inv_all  <= inv_req_all;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_event <= '0;
      counter     <= '0;
    end else begin
      count_event <= {count_cache_miss, count_protocol_error, count_record_bad, count_record_good};
      for (int i = 0; i < 4; i++) begin
        if (count_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Snapshot command
  // The hold follows the counters only while no handshake is in progress, so it freezes the
  // moment the request arrives and stays stable until the ring has copied it.
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_snapshot_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snapshot_ack <= 1'b1;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!snapshot_req_sync && !snapshot_ack) begin
      snapshot_hold <= counter;
    end
  end

endmodule
