// Unit bench of the egress merger: four random lane sources against a stalling sink.

module merge_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   out_valid;
  logic [3:0]   out_ready;
  logic [3:0]   out_last;
  logic [255:0] out_data;
  logic         tx_valid;
  logic         tx_ready;
  logic         tx_first;
  logic         tx_last;
  logic [127:0] tx_data;
  logic         record_good;
  logic         record_bad;
  logic [3:0]   record_end;

  always #5 clk = ~clk;

  tlsrx_merge dut (.*);

  // Expected tx beats per lane, {first, last, data}
  logic [129:0] expected [4][$];
  int           sent_good;
  int           sent_bad;
  int           sent_end [4];
  int           seen_good;
  int           seen_bad;
  int           seen_end [4];
  int           received;
  int           errors;
  int           ready_rule;
  logic [3:0]   ready_was;
  logic [3:0]   took;
  int           beats_per_lane = 4000;

  // Lane sources, registered outputs, random gaps
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    logic [63:0] beat_queue [$];
    logic        last_queue [$];
    int          made;

    initial begin
      made = 0;
      while (made < beats_per_lane) begin
        int kind;
        int blocks;
        logic [63:0] header;
        kind = $urandom_range(0, 2);
        blocks = (kind == 1) ? 0 : $urandom_range(0, 5);
        if (kind == 0 && blocks == 0) blocks = 1;
        header = '0;
        header[15:0] = 16'(lane + 4 * $urandom_range(0, 100));
        header[19:16] = 4'(kind);
        header[23:20] = (kind == 1) ? 4'($urandom_range(0, 2)) : 4'd0;
        header[47:32] = 16'(16 * blocks);
        beat_queue.push_back(header);
        last_queue.push_back(blocks == 0);
        expected[lane].push_back({1'b1, blocks == 0, 64'd0, header});
        if (kind == 1) begin
          if (header[23:20] == 0) sent_good++;
          else sent_bad++;
          if (header[23:20] != 0) sent_end[lane]++;
        end
        if (kind == 2) sent_end[lane]++;
        for (int b = 0; b < blocks; b++) begin
          logic [63:0] low;
          logic [63:0] high;
          low = {$urandom, $urandom};
          high = {$urandom, $urandom};
          beat_queue.push_back(low);
          last_queue.push_back(1'b0);
          beat_queue.push_back(high);
          last_queue.push_back(b == blocks - 1);
          expected[lane].push_back({1'b0, b == blocks - 1, high, low});
        end
        made += 1 + 2 * blocks;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[lane] <= 1'b0;
      end else begin
        if (out_valid[lane] && out_ready[lane]) begin
          void'(beat_queue.pop_front());
          void'(last_queue.pop_front());
        end
        if ((out_valid[lane] && !out_ready[lane]) || ($urandom_range(0, 3) != 0 && beat_queue.size() > 0)) begin
          out_valid[lane] <= 1'b1;
          out_data[64*lane +: 64] <= beat_queue[0];
          out_last[lane] <= last_queue[0];
        end else begin
          out_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // Ready once high stays high until the lane sends
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ready_was[lane] && !took[lane] && !out_ready[lane]) begin
          ready_rule++;
        end
      end
    end
    ready_was <= out_ready;
    took <= out_valid & out_ready;
  end

  // Sink with random stalls, segments never interleaved
  int current_lane = -1;
  always_ff @(posedge clk) begin
    tx_ready <= $urandom_range(0, 2) != 0;
    if (rst_n && tx_valid && tx_ready) begin
      logic [129:0] beat;
      int lane;
      beat = {tx_first, tx_last, tx_data};
      lane = tx_first ? int'(tx_data[1:0]) : current_lane;
      if (lane < 0 || expected[lane].size() == 0) begin
        errors++;
        $display("unexpected beat %h", beat);
      end else begin
        if (beat !== expected[lane][0]) begin
          errors++;
          $display("lane %0d beat %h expected %h", lane, beat, expected[lane][0]);
        end
        void'(expected[lane].pop_front());
      end
      current_lane = tx_last ? -1 : lane;
      received++;
    end
    if (record_good) seen_good++;
    if (record_bad) seen_bad++;
    for (int lane = 0; lane < 4; lane++) if (record_end[lane]) seen_end[lane]++;
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40000) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        errors++;
        $display("lane %0d left %0d beats", lane, expected[lane].size());
      end
      if (seen_end[lane] != sent_end[lane]) begin
        errors++;
        $display("lane %0d record ends %0d expected %0d", lane, seen_end[lane], sent_end[lane]);
      end
    end
    if (seen_good != sent_good || seen_bad != sent_bad) begin
      errors++;
      $display("events good %0d/%0d bad %0d/%0d", seen_good, sent_good, seen_bad, sent_bad);
    end
    if (ready_rule != 0) begin
      errors++;
      $display("out_ready fell %0d times without a beat", ready_rule);
    end
    $display("tx beats %0d", received);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d", errors);
    $finish;
  end

endmodule
