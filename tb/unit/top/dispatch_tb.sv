// Unit bench of the dispatcher: random segments with every protocol error, a stub cache and four stalling lanes,
// checked beat by beat against a model of the dispatch rules written here.

module dispatch_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rx_valid;
  logic          rx_ready;
  logic          rx_first;
  logic          rx_last;
  logic [127:0]  rx_data;
  logic          dispatch_enable;
  logic          bist_running;
  logic [3:0]    record_end;
  logic          idle;
  logic          protocol_error;
  logic          lookup_valid;
  logic          lookup_ready;
  logic [15:0]   lookup_conn;
  logic          row_valid;
  logic [1023:0] row_data;
  logic [3:0]    rec_valid;
  logic [3:0]    rec_ready;
  logic [3:0]    ctx_valid;
  logic [3:0]    ctx_ready;
  logic [63:0]   lane_data;

  always #5 clk = ~clk;

  tlsrx_dispatch dut (.*);

  // Stimulus and expectations
  logic [129:0] rx_beats [$];
  logic [64:0]  expected [4][$];
  int           expected_errors;
  int           started [4];
  int           segments = 3000;
  int           seed_errors = 12;

  // Dispatch rules, as the interface states them
  bit           model_open [4];
  int           model_left [4];
  logic [15:0]  model_conn [4];
  bit           model_drop [4];
  logic [15:0]  model_drop_conn [4];
  int           model_lookups [int];

  function automatic logic [1023:0] row_of(logic [15:0] conn, int count);
    logic [1023:0] row;
    for (int k = 0; k < 32; k++) begin
      row[32*k +: 32] = {conn, 16'(count)} ^ (32'h9e3779b9 * (k + 1));
    end
    return row;
  endfunction

  function automatic void expect_beat(int lane, bit context_beat, logic [63:0] data);
    expected[lane].push_back({context_beat, data});
  endfunction

  function automatic void expect_filler(int lane, logic [15:0] conn, int left);
    while (left > 0) begin
      int blocks;
      logic [63:0] low;
      blocks = left > 64 ? 64 : left;
      left -= blocks;
      low = '0;
      low[15:0] = conn;
      low[17] = left == 0;
      low[18] = 1'b1;
      low[30:24] = 7'(blocks);
      expect_beat(lane, 0, low);
      expect_beat(lane, 0, 64'd0);
      for (int i = 0; i < blocks; i++) begin
        expect_beat(lane, 0, 64'd0);
        expect_beat(lane, 0, 64'd0);
      end
    end
  endfunction

  // One segment: descriptor, then its beats as sent (available ends at rx_last)
  function automatic void model_segment(logic [127:0] descriptor, logic descriptor_last, logic [127:0] beats [$],
                                        int available);
    logic [15:0] conn;
    int lane;
    bit first;
    bit last;
    int blocks;
    int length;
    int need;
    bit abort;
    int take;
    int segment_blocks;
    int left_after;
    int copies;
    int real_beats;
    int total;
    logic [63:0] low;
    conn = descriptor[15:0];
    lane = int'(conn[1:0]);
    first = descriptor[16];
    last = descriptor[17];
    blocks = int'(descriptor[30:24]);
    length = int'({descriptor[63:56], descriptor[71:64]});
    if (descriptor_last) available = 0;
    if (first) begin
      if (model_open[lane]) begin
        expected_errors++;
        expect_filler(lane, model_conn[lane], model_left[lane]);
        model_open[lane] = 0;
      end
      if (length % 16 != 0 || length < 32 || length > 18432) begin
        expected_errors++;
        if (!last) begin
          model_drop[lane] = 1;
          model_drop_conn[lane] = conn;
        end
        return;
      end
      need = length / 16;
      started[lane]++;
      begin
        logic [1023:0] row;
        int count;
        count = model_lookups.exists(int'(conn)) ? model_lookups[int'(conn)] : 0;
        model_lookups[int'(conn)] = count + 1;
        row = row_of(conn, count);
        for (int k = 0; k < 16; k++) expect_beat(lane, 1, row[64*k +: 64]);
      end
    end else if (model_open[lane] && model_conn[lane] == conn) begin
      need = model_left[lane];
    end else if (model_drop[lane] && model_drop_conn[lane] == conn) begin
      if (last) model_drop[lane] = 0;
      return;
    end else begin
      expected_errors++;
      return;
    end
    abort = blocks == 0 || blocks > 64 || blocks > need || (last && blocks < need);
    if (abort) expected_errors++;
    take = blocks > 64 ? 64 : blocks;
    take = take > need ? need : take;
    segment_blocks = abort ? (need > 64 ? 64 : need) : blocks;
    left_after = need - segment_blocks;
    copies = first ? 2 : 0;
    real_beats = take + copies;
    total = segment_blocks + copies;
    if (available < real_beats && !abort) expected_errors++;
    low = descriptor[63:0];
    low[17] = left_after == 0;
    low[18] = abort;
    low[30:24] = 7'(segment_blocks);
    low[31] = 1'b0;
    low[23:19] = '0;
    expect_beat(lane, 0, low);
    expect_beat(lane, 0, {56'd0, descriptor[71:64]});
    for (int i = 0; i < total; i++) begin
      logic [127:0] beat;
      beat = (i < real_beats && i < available) ? beats[i] : 128'd0;
      expect_beat(lane, 0, beat[63:0]);
      expect_beat(lane, 0, beat[127:64]);
    end
    model_conn[lane] = conn;
    if (abort) begin
      model_open[lane] = 0;
      expect_filler(lane, conn, left_after);
    end else begin
      model_open[lane] = left_after != 0;
      model_left[lane] = left_after;
    end
  endfunction

  // Sender, mostly by the rules, with errors mixed in
  bit          sender_open [4];
  int          sender_left [4];
  logic [15:0] sender_conn [4];

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send_segment(logic [127:0] descriptor, int beat_count, int rx_last_at, bit garbage_after);
    logic [127:0] beats [$];
    int available;
    for (int i = 0; i < beat_count; i++) beats.push_back(random_beat());
    rx_beats.push_back({1'b1, rx_last_at == 0, descriptor});
    available = beat_count;
    for (int i = 0; i < beat_count; i++) begin
      rx_beats.push_back({1'b0, rx_last_at == i + 1, beats[i]});
      if (rx_last_at == i + 1 && available == beat_count) available = i + 1;
    end
    if (garbage_after) begin
      for (int i = 0; i < 3; i++) rx_beats.push_back({1'b0, 1'b0, random_beat()});
    end
    model_segment(descriptor, rx_last_at == 0, beats, available);
  endfunction

  function automatic void generate_traffic(int count, bit clean_end);
    for (int step = 0; step < count; step++) begin
      int lane;
      int error;
      logic [127:0] descriptor;
      int blocks;
      int beat_count;
      int rx_last_at;
      bit garbage;
      lane = $urandom_range(0, 3);
      error = ($urandom_range(0, 99) < seed_errors) ? $urandom_range(1, 9) : 0;
      descriptor = '0;
      garbage = error == 9;
      if (!sender_open[lane] || error == 1) begin
        int length;
        int total;
        total = ($urandom_range(0, 9) == 0) ? $urandom_range(65, 300) : $urandom_range(2, 20);
        length = 16 * total;
        if (error == 2) length = ($urandom_range(0, 2) == 0) ? 16 : ($urandom_range(0, 1) ? 18448 : length + 4);
        sender_conn[lane] = 16'({$urandom_range(0, 5), 2'(lane)});
        blocks = $urandom_range(1, total > 64 ? 64 : total);
        if (error == 3) blocks = 0;
        if (error == 4) blocks = $urandom_range(65, 70);
        if (error == 5) blocks = total + 1;
        descriptor[15:0] = sender_conn[lane];
        descriptor[16] = 1'b1;
        descriptor[17] = blocks >= total;
        descriptor[30:24] = 7'(blocks);
        descriptor[39:32] = 8'h17;
        descriptor[55:40] = 16'h0303;
        descriptor[63:56] = 8'(length >> 8);
        descriptor[71:64] = 8'(length);
        sender_open[lane] = blocks < total;
        sender_left[lane] = total - blocks;
        beat_count = blocks + 2;
      end else begin
        blocks = $urandom_range(1, sender_left[lane] > 64 ? 64 : sender_left[lane]);
        descriptor[15:0] = sender_conn[lane];
        descriptor[17] = blocks == sender_left[lane];
        if (error == 6) descriptor[17] = 1'b1;
        if (error == 7) descriptor[15:2] = descriptor[15:2] + 1'b1;
        if (error == 5) blocks = sender_left[lane] + 1;
        if (error == 4) blocks = $urandom_range(65, 70);
        if (error == 3) blocks = 0;
        descriptor[30:24] = 7'(blocks);
        sender_left[lane] -= blocks;
        sender_open[lane] = !descriptor[17] && sender_left[lane] > 0;
        beat_count = blocks;
      end
      rx_last_at = beat_count;
      if (error == 8 && beat_count > 1) begin
        // Cut short, by rx_last or by the next descriptor
        beat_count = $urandom_range(0, beat_count - 1);
        rx_last_at = $urandom_range(0, 1) ? beat_count : -1;
      end
      send_segment(descriptor, beat_count, rx_last_at, garbage);
    end
    if (clean_end) begin
      for (int lane = 0; lane < 4; lane++) begin
        while (sender_open[lane]) begin
          logic [127:0] descriptor;
          int blocks;
          descriptor = '0;
          blocks = sender_left[lane] > 64 ? 64 : sender_left[lane];
          descriptor[15:0] = sender_conn[lane];
          descriptor[17] = blocks == sender_left[lane];
          descriptor[30:24] = 7'(blocks);
          sender_left[lane] -= blocks;
          sender_open[lane] = sender_left[lane] > 0;
          send_segment(descriptor, blocks, blocks, 0);
        end
      end
    end
  endfunction

  // Receive stream driver
  int sent;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      sent <= 0;
    end else begin
      if (rx_valid && rx_ready) begin
        void'(rx_beats.pop_front());
        sent <= sent + 1;
      end
      if ((rx_valid && !rx_ready) || ($urandom_range(0, 4) != 0 && rx_beats.size() > 0)) begin
        rx_valid <= 1'b1;
        {rx_first, rx_last, rx_data} <= rx_beats[0];
      end else begin
        rx_valid <= 1'b0;
      end
    end
  end

  // Stub cache
  int lookup_count [int];
  int row_delay;
  logic [15:0] row_conn;
  bit row_pending;
  always_ff @(posedge clk) begin
    lookup_ready <= $urandom_range(0, 2) == 0;
    row_valid <= 1'b0;
    if (!rst_n) begin
      row_pending <= 0;
    end else if (lookup_valid && lookup_ready) begin
      if (row_pending) $error("second lookup before the row");
      row_pending <= 1;
      row_conn <= lookup_conn;
      row_delay <= $urandom_range(1, 12);
    end else if (row_pending) begin
      if (row_delay == 0) begin
        int count;
        count = lookup_count.exists(int'(row_conn)) ? lookup_count[int'(row_conn)] : 0;
        lookup_count[int'(row_conn)] = count + 1;
        row_valid <= 1'b1;
        row_data <= row_of(row_conn, count);
        row_pending <= 0;
      end else begin
        row_delay <= row_delay - 1;
      end
    end
  end

  // Lanes
  int errors;
  int checked;
  int error_pulses;
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rec_ready[lane] <= $urandom_range(0, 3) != 0;
      ctx_ready[lane] <= $urandom_range(0, 3) != 0;
      if (rst_n && ((rec_valid[lane] && rec_ready[lane]) || (ctx_valid[lane] && ctx_ready[lane]))) begin
        logic [64:0] beat;
        beat = {ctx_valid[lane], lane_data};
        if (rec_valid[lane] && ctx_valid[lane]) begin
          errors++;
          $display("lane %0d rec and ctx together", lane);
        end else if (expected[lane].size() == 0) begin
          errors++;
          $display("lane %0d unexpected %h", lane, beat);
        end else begin
          if (beat !== expected[lane][0]) begin
            errors++;
            if (errors < 10) $display("lane %0d got %h expected %h at %0d", lane, beat, expected[lane][0], checked);
          end
          void'(expected[lane].pop_front());
        end
        checked++;
      end
    end
    if (rst_n && protocol_error) error_pulses++;
  end

  // Dispatch enable and BIST pauses
  always_ff @(posedge clk) begin
    if ($urandom_range(0, 199) == 0) dispatch_enable <= !dispatch_enable;
    if (!dispatch_enable && $urandom_range(0, 19) == 0) dispatch_enable <= 1'b1;
    bist_running <= $urandom_range(0, 49) == 0;
  end

  initial begin
    dispatch_enable = 1'b1;
    bist_running = 1'b0;
    record_end = '0;
    if ($value$plusargs("errors=%d", seed_errors)) ;
    if ($value$plusargs("segments=%d", segments)) ;
    // Beats before the first descriptor are dropped
    for (int i = 0; i < 3; i++) rx_beats.push_back({1'b0, 1'b0, random_beat()});
    generate_traffic(segments, 1);
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < 2000000 && (rx_beats.size() != 0 || expected[0].size() + expected[1].size()
         + expected[2].size() + expected[3].size() != 0); cycle++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        errors++;
        $display("lane %0d missing %0d beats", lane, expected[lane].size());
      end
    end
    if (error_pulses != expected_errors) begin
      errors++;
      $display("protocol errors %0d expected %0d", error_pulses, expected_errors);
    end
    if (idle && (started[0] + started[1] + started[2] + started[3]) != 0) begin
      errors++;
      $display("idle with records outstanding");
    end
    for (int lane = 0; lane < 4; lane++) begin
      repeat (started[lane]) begin
        record_end[lane] = 1'b1;
        @(posedge clk);
        record_end[lane] = 1'b0;
      end
    end
    repeat (3) @(posedge clk);
    if (idle != !(model_open[0] || model_open[1] || model_open[2] || model_open[3])) begin
      errors++;
      $display("idle %b with records open %b%b%b%b", idle, model_open[3], model_open[2], model_open[1], model_open[0]);
    end
    $display("segments %0d, lane beats %0d, protocol errors %0d, records %0d", segments, checked, error_pulses,
             started[0] + started[1] + started[2] + started[3]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d", errors);
    $finish;
  end

endmodule
