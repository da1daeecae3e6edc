// Unit bench of the context cache: random lookups of six connections on two sets, ring invalidates and flushes, a
// context manager model with random stalls, and core resets. Every row handed out must carry the connection's
// next number and every write-back the number the cache owned.

module cache_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          lookup_valid;
  logic          lookup_ready;
  logic [15:0]   lookup_conn;
  logic          row_valid;
  logic [1023:0] row_data;
  logic          inv_valid;
  logic          inv_ready;
  logic [15:0]   inv_conn;
  logic          inv_all;
  logic          inv_done;
  logic          cm_req_valid;
  logic          cm_req_ready;
  logic [1:0]    cm_req_kind;
  logic [15:0]   cm_req_conn;
  logic          cm_req_wb_valid;
  logic [15:0]   cm_req_wb_conn;
  logic [63:0]   cm_req_wb_seq;
  logic          cm_rsp_valid;
  logic          cm_rsp_ready;
  logic          cm_rsp_sync;
  logic [127:0]  cm_rsp_data;
  logic          any_valid;
  logic          cache_miss;
  logic          bist_active = 1'b0;
  logic          bist_ce = 1'b0;
  logic          bist_we = 1'b0;
  logic [7:0]    bist_addr = '0;
  logic [255:0]  bist_wdata = '0;
  logic [1023:0] bist_rdata;

  always #5 clk = ~clk;

  tlsrx_ctx_cache dut (.*);

  logic [15:0]  pool [6] = '{16'h0105, 16'h0205, 16'h3105, 16'h0109, 16'h0209, 16'h0a09};
  longint       expected [int];
  longint       manager_seq [int];
  int           errors;
  int           rows;
  int           write_backs;
  int           evictions;
  int           fetches;
  int           resets;
  int           commands;
  int           misses;
  int           reset_rate = 0;
  int           cycles = 200000;
  bit           traffic = 1;
  bit           final_flush = 0;

  function automatic logic [1023:0] row_of(logic [15:0] conn, longint seq);
    logic [1023:0] row;
    row = '0;
    for (int k = 0; k < 24; k++) row[32*k +: 32] = {conn, 16'(k)} ^ 32'h5a5a1234;
    row[831:768] = 64'(seq);
    row[832] = conn[8];
    row[833] = conn[9];
    row[847:840] = conn[15:8];
    return row;
  endfunction

  // Context manager: applies requests in order as it accepts them, answers from a beat queue
  logic [128:0] answer [$];
  int accept_stall;
  int answer_stall;
  int stall_rate = 0;
  always_ff @(posedge clk) begin
    // Long stalls of either direction, so that answers of several resets can be in flight together
    if (stall_rate != 0 && $urandom_range(0, stall_rate - 1) == 0) accept_stall = $urandom_range(0, 40);
    if (stall_rate != 0 && $urandom_range(0, stall_rate - 1) == 0) answer_stall = $urandom_range(0, 40);
    if (accept_stall > 0) accept_stall--;
    if (answer_stall > 0) answer_stall--;
    cm_req_ready <= accept_stall == 0 && $urandom_range(0, 3) != 0;
    if (cm_req_valid && cm_req_ready) begin
      if ($isunknown({cm_req_kind, cm_req_conn, cm_req_wb_valid, cm_req_wb_conn, cm_req_wb_seq})) begin
        errors++;
        $display("unknown request field");
      end
      if (cm_req_wb_valid) begin
        write_backs++;
        if (longint'(cm_req_wb_seq) != expected[int'(cm_req_wb_conn)]) begin
          errors++;
          $display("write-back of %h carries %0d, next is %0d", cm_req_wb_conn, cm_req_wb_seq,
                   expected[int'(cm_req_wb_conn)]);
        end
        manager_seq[int'(cm_req_wb_conn)] = longint'(cm_req_wb_seq);
      end
      case (cm_req_kind)
        2'd0: begin
          logic [1023:0] row;
          fetches++;
          if (cm_req_wb_valid) evictions++;
          row = row_of(cm_req_conn, manager_seq[int'(cm_req_conn)]);
          for (int k = 0; k < 8; k++) answer.push_back({1'b0, row[128*k +: 128]});
        end
        2'd1: begin
          if (!cm_req_wb_valid) begin
            errors++;
            $display("write-back request without a write-back");
          end
        end
        default: begin
          // A resync ends every earlier answer but the beat on the port
          while (answer.size() > (cm_rsp_valid ? 1 : 0)) void'(answer.pop_back());
          answer.push_back({1'b1, 128'd0});
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cm_rsp_valid && cm_rsp_ready) begin
      void'(answer.pop_front());
    end
    if ((cm_rsp_valid && !cm_rsp_ready) || (answer.size() > 0 && answer_stall == 0 && $urandom_range(0, 2) != 0)) begin
      cm_rsp_valid <= 1'b1;
      {cm_rsp_sync, cm_rsp_data} <= answer[0];
    end else begin
      cm_rsp_valid <= 1'b0;
    end
  end

  // Dispatcher: one lookup at a time
  bit          waiting;
  logic [15:0] waiting_conn;
  int          lookups_since [int];
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      waiting <= 0;
    end else begin
      if (lookup_valid && lookup_ready) begin
        lookup_valid <= 1'b0;
        waiting <= 1;
        waiting_conn <= lookup_conn;
        lookups_since[int'(lookup_conn)] = 1;
      end else if (!lookup_valid && !waiting && traffic && $urandom_range(0, 3) == 0) begin
        lookup_valid <= 1'b1;
        lookup_conn <= pool[$urandom_range(0, 5)];
      end
      if (row_valid) begin
        rows++;
        if (!waiting) begin
          errors++;
          $display("row without a lookup");
        end else if (row_data !== row_of(waiting_conn, expected[int'(waiting_conn)])) begin
          errors++;
          $display("row of %h carries %0d, next is %0d", waiting_conn, row_data[831:768],
                   expected[int'(waiting_conn)]);
        end
        expected[int'(waiting_conn)] = expected[int'(waiting_conn)] + 1;
        waiting <= 0;
        if (traffic && $urandom_range(0, 1) == 0) begin
          // Next lookup in the cycle after the hit, earlier than the dispatcher can
          lookup_valid <= 1'b1;
          lookup_conn <= $urandom_range(0, 1) ? waiting_conn : pool[$urandom_range(0, 5)];
        end
      end
    end
  end

  // Ring commands
  bit          inv_busy;
  logic [15:0] command_conn;
  bit          command_all;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_busy <= 0;
    end else begin
      if (inv_valid && inv_ready) begin
        inv_valid <= 1'b0;
        inv_busy <= 1;
        command_conn <= inv_conn;
        command_all <= inv_all;
        foreach (pool[i]) lookups_since[int'(pool[i])] = 0;
        commands++;
      end else if (!inv_valid && !inv_busy && (final_flush || (traffic && $urandom_range(0, 40) == 0))) begin
        inv_valid <= 1'b1;
        inv_all <= final_flush || $urandom_range(0, 9) == 0;
        final_flush = 0;
        inv_conn <= pool[$urandom_range(0, 5)];
      end
      if (inv_done) begin
        if (!inv_busy) begin
          errors++;
          $display("inv_done without a command");
        end
        foreach (pool[i]) begin
          int c;
          c = int'(pool[i]);
          if ((command_all || pool[i] == command_conn) && lookups_since[c] == 0 && manager_seq[c] != expected[c]) begin
            errors++;
            $display("after the invalidate the manager has %0d for %h, next is %0d", manager_seq[c], pool[i], expected[c]);
          end
        end
        inv_busy <= 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cache_miss) misses++;
    if (!rst_n && (lookup_ready || cm_req_valid || cm_rsp_ready)) begin
      errors++;
      $display("handshake output high in reset");
    end
  end

  task automatic core_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    // Numbers handed out since the last accepted write-back are lost
    foreach (pool[i]) expected[int'(pool[i])] = manager_seq[int'(pool[i])];
    rst_n <= 1'b1;
    resets++;
  endtask

  initial begin
    if ($value$plusargs("resets=%d", reset_rate)) ;
    if ($value$plusargs("cycles=%d", cycles)) ;
    if ($value$plusargs("stalls=%d", stall_rate)) ;
    foreach (pool[i]) begin
      manager_seq[int'(pool[i])] = 64'h0000_0001_0000_0000 * i + 100;
      expected[int'(pool[i])] = manager_seq[int'(pool[i])];
    end
    cm_rsp_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (reset_rate != 0 && $urandom_range(0, reset_rate - 1) == 0) core_reset($urandom_range(1, 4));
    end

    // Quiet, then a flush leaves every number with the manager
    traffic = 0;
    repeat (200) @(posedge clk);
    while (inv_valid || inv_busy) @(posedge clk);
    final_flush = 1;
    repeat (2000) @(posedge clk);
    if (inv_busy || inv_valid) begin
      errors++;
      $display("final flush did not end");
    end
    foreach (pool[i]) begin
      if (manager_seq[int'(pool[i])] != expected[int'(pool[i])]) begin
        errors++;
        $display("after the flush the manager has %0d for %h, next is %0d", manager_seq[int'(pool[i])], pool[i],
                 expected[int'(pool[i])]);
      end
    end
    if (any_valid) begin
      errors++;
      $display("entries valid after the flush");
    end
    $display("rows %0d, fetches %0d (%0d evicting), misses %0d, write-backs %0d, ring commands %0d, resets %0d",
             rows, fetches, evictions, misses, write_backs, commands, resets);
    if (errors == 0 && rows > 100) $display("UNIT PASS");
    else $display("UNIT FAIL %0d", errors);
    $finish;
  end

endmodule
