// Context manager: answers requests in order and keeps each connection's next sequence number

localparam int REQUEST_FETCH = 0;
localparam int REQUEST_WRITE_BACK = 1;
localparam int REQUEST_RESYNC = 2;

longint unsigned manager_next [int];
bit              manager_cached [int];

logic [128:0] response_queue [$];
int           response_conn [$];
int           response_beat [$];

bit  manager_await_resync = 1'b1;
bit  response_holding = 1'b0;
int  manager_ready_percent = 100;
int  manager_gap_percent = 0;
int  manager_requests = 0;
int  manager_fetches = 0;
int  manager_write_backs = 0;
int  manager_resyncs = 0;
int  epoch_fetches = 0;
longint first_fetch_cycle = -1;
longint fetch_cycles [$];
int  last_fetch_conn = -1;
int  last_write_back_conn = -1;

// Hold the refill after a chosen beat of one connection's row
int  hold_conn = -1;
int  hold_after_beat = -1;
bit  manager_holding = 1'b0;
bit  hold_stops = 1'b1;
int  manager_step_budget = 0;
bit  manager_abandon = 1'b0;
bit  hold_reached = 1'b0;

function automatic logic [1023:0] manager_row(input int conn);
  logic [1023:0] row;
  row = context_row[conn];
  row[831:768] = manager_next[conn];
  return row;
endfunction

task automatic manager_write_back(input int conn, input longint unsigned seq);
  longint unsigned low;
  longint unsigned high;
  string where;
  where = $sformatf("write-back of connection %04h with sequence number %0d", conn, seq);
  if (!context_row.exists(conn)) begin
    fail({where, ": the connection is unknown"});
  end
  if (!manager_cached.exists(conn) || !manager_cached[conn]) begin
    fail({where, ": the cache does not hold the connection"});
  end
  if (seq < manager_next[conn]) begin
    fail($sformatf("%s: below the number %0d handed out before", where, manager_next[conn]));
  end
  if (!(loose_conn.exists(conn) && loose_conn[conn])) begin
    // At least the number after every record that has reached its status, at most the number after the last
    // record offered, since a descriptor may wait in the receive queue before its lookup
    low = manager_next[conn];
    if (conn_floor.exists(conn) && conn_floor[conn] > low) begin
      low = conn_floor[conn];
    end
    high = low;
    if (conn_ceiling.exists(conn) && conn_ceiling[conn] > high) begin
      high = conn_ceiling[conn];
    end
    if (seq < low || seq > high) begin
      fail($sformatf("%s: expected %0d to %0d", where, low, high));
    end
  end
  manager_next[conn] = seq;
  manager_cached[conn] = 1'b0;
  manager_write_backs++;
  last_write_back_conn = conn;
endtask

task automatic manager_request();
  int kind;
  int conn;
  logic [1023:0] row;
  kind = int'(cm_req_kind);
  manager_requests++;
  log_event(LOG_REQUEST, kind, int'(cm_req_conn), cm_req_wb_valid, int'(cm_req_wb_conn), cm_req_wb_seq, 0);
  if (verbose) begin
    $display("tlsrx_tb: cycle %0d request kind %0d connection %04h write-back %0d of %04h number %0d", cycle, kind,
             cm_req_conn, cm_req_wb_valid, cm_req_wb_conn, cm_req_wb_seq);
  end
  if (manager_await_resync && kind != REQUEST_RESYNC) begin
    fail($sformatf("context request of kind %0d before the resync that must follow a core reset", kind));
  end
  case (kind)
    REQUEST_FETCH: begin
      conn = int'(cm_req_conn);
      if (cm_req_wb_valid) begin
        if ((int'(cm_req_wb_conn) & 8'hFF) != (conn & 8'hFF)) begin
          fail($sformatf("fetch of %04h evicts %04h from another set", conn, int'(cm_req_wb_conn)));
        end
        manager_write_back(int'(cm_req_wb_conn), cm_req_wb_seq);
      end
      if (!context_row.exists(conn)) begin
        fail($sformatf("fetch of unknown connection %04h", conn));
      end
      if (manager_cached.exists(conn) && manager_cached[conn]) begin
        fail($sformatf("fetch of connection %04h, which the cache already holds", conn));
      end
      for (int other = 0; other < 65536; other += 256) begin
        if (manager_cached.exists(other | (conn & 8'hFF)) && manager_cached[other | (conn & 8'hFF)]
            && !cm_req_wb_valid) begin
          fail($sformatf("fetch of %04h replaces %04h without a write-back", conn, other | (conn & 8'hFF)));
        end
      end
      if (!manager_next.exists(conn)) begin
        manager_next[conn] = context_row[conn][831:768];
      end
      manager_cached[conn] = 1'b1;
      row = manager_row(conn);
      for (int k = 0; k < 8; k++) begin
        response_queue.push_back({1'b0, row[128 * k +: 128]});
        response_conn.push_back(conn);
        response_beat.push_back(k);
      end
      manager_fetches++;
      epoch_fetches++;
      fetch_cycles.push_back(cycle);
      last_fetch_conn = conn;
      if (first_fetch_cycle < 0) begin
        first_fetch_cycle = cycle;
      end
    end
    REQUEST_WRITE_BACK: begin
      if (!cm_req_wb_valid) begin
        fail("write-back request without cm_req_wb_valid");
      end
      manager_write_back(int'(cm_req_wb_conn), cm_req_wb_seq);
    end
    REQUEST_RESYNC: begin
      // A manager that abandons drops every row it still owes, but the beat already on the port
      if (manager_abandon) begin
        while (response_queue.size() > (response_holding ? 1 : 0)) begin
          void'(response_queue.pop_back());
          void'(response_conn.pop_back());
          void'(response_beat.pop_back());
        end
      end
      response_queue.push_back({1'b1, {4{random_draw(3)}}});
      response_conn.push_back(-1);
      response_beat.push_back(-1);
      manager_resyncs++;
      manager_await_resync = 1'b0;
    end
    default: begin
      fail($sformatf("context request of unknown kind %0d", kind));
    end
  endcase
endtask

always @(posedge clk) begin : manager
  if (cm_req_valid === 1'b1 && cm_req_ready && core_sync2) begin
    manager_request();
  end

  // Refill beat taken at this edge
  if (response_holding && cm_rsp_ready === 1'b1 && core_sync2) begin
    if (response_queue[0][128]) begin
      log_event(LOG_SYNC, 0, 0, 1'b0, 0, 0, 0);
    end else begin
      log_event(LOG_BEAT, 0, response_conn[0], 1'b0, 0, 0, response_beat[0]);
    end
    if (manager_holding && manager_step_budget > 0) begin
      manager_step_budget--;
    end
    if (hold_conn >= 0 && response_conn[0] == hold_conn && response_beat[0] == hold_after_beat) begin
      manager_holding = hold_stops;
      hold_reached = 1'b1;
    end
    void'(response_queue.pop_front());
    void'(response_conn.pop_front());
    void'(response_beat.pop_front());
    response_holding = 1'b0;
  end

  // Core reset: the cache drops every entry and asks for a resync before anything else. The manager does not
  // see the reset and keeps answering in order.
  if (core_sync2 && !core_sync1) begin
    conn_floor.delete();
    conn_ceiling.delete();
  end
  if (!core_sync1) begin
    foreach (manager_cached[conn]) begin
      manager_cached[conn] = 1'b0;
    end
    manager_await_resync = 1'b1;
    epoch_fetches = 0;
  end

  // Next refill beat, held until taken
  if (!response_holding) begin
    cm_rsp_valid <= 1'b0;
    if (response_queue.size() != 0 && (!manager_holding || manager_step_budget > 0)
        && !random_percent(3, manager_gap_percent)) begin
      cm_rsp_valid <= 1'b1;
      cm_rsp_sync <= response_queue[0][128];
      cm_rsp_data <= response_queue[0][127:0];
      response_holding = 1'b1;
    end
  end

  cm_req_ready <= random_percent(3, manager_ready_percent);
end
