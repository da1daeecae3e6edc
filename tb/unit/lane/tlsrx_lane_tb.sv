// Unit testbench of the lane partition on generated records, with the lane's own SRAM models and leaf units

module tlsrx_lane_tb;

  parameter int HASH_ENGINES = 2;

  localparam int VERDICT_256   = 475;
  localparam int VERDICT_1     = 587;
  localparam int BEATS_MAX     = 1 << 15;
  localparam int WORDS_MAX     = 1 << 15;
  localparam int QUIET_LIMIT   = 60000;

  logic        clk;
  logic        rst_n;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        ctx_valid;
  logic        ctx_ready;
  logic [63:0] ctx_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_last;
  logic [63:0] out_data;
  logic        bist_start;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  tlsrx_lane #(
    .HASH_ENGINES (HASH_ENGINES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int unsigned cycle;
  int          gap_percent;
  int          ready_rise_percent;
  int          ready_drop_percent;
  int          reset_at;
  int          end_stall;
  bit          drain;
  string       stimulus_file;
  string       expected_file;

  logic [65:0] stimulus [BEATS_MAX];
  logic [63:0] expected [WORDS_MAX];
  int          beat_count;
  int          record_count;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "no +expected file");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("ready_rise=%d", ready_rise_percent)) begin
      ready_rise_percent = 60;
    end
    if (!$value$plusargs("ready_drop=%d", ready_drop_percent)) begin
      ready_drop_percent = 10;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("end_stall=%d", end_stall)) begin
      end_stall = 0;
    end
    drain = $test$plusargs("drain");
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    beat_count = int'(stimulus[0]);
    record_count = int'(expected[0]);
  end

  // Reset and cycle count
  // A second reset of the minimum length may come in mid-traffic, after which every record is sent again.
  initial begin
    rst_n = 1'b0;
    bist_start = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (reset_at != 0) begin
      wait (cycle == reset_at);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      $display("reset from cycle %0d to %0d", reset_at, cycle);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // No ready or valid output while the lane's reset register is low, which trails rst_n by a cycle, and no unknown
  // control output once it is high
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= rst_n;
    if (!reset_seen && (rec_ready || ctx_ready || out_valid)) begin
      $fatal(1, "BENCH FAIL cycle %0d: a ready or valid output is high in reset", cycle);
    end
    if (reset_seen && cycle > 16 && $isunknown({rec_ready, ctx_ready, out_valid, bist_done, bist_fail, scan_out})) begin
      $fatal(1, "BENCH FAIL cycle %0d: a control output is unknown", cycle);
    end
    if (reset_seen && out_valid && $isunknown({out_last, out_data})) begin
      $fatal(1, "BENCH FAIL cycle %0d: an egress beat is unknown", cycle);
    end
  end

  // Dispatcher model: context rows and segments in file order, one beat at a time, with random gaps. With +drain a
  // row waits until every earlier record has left out_, so that each row finds both slots free.
  int          next_beat;
  int          context_sent;
  logic        row_held;
  logic        send_valid;
  logic        send_context;
  logic        send_last;
  logic [63:0] send_data;
  logic        sent;

  assign rec_valid = send_valid && !send_context;
  assign ctx_valid = send_valid && send_context;
  assign rec_data = send_data;
  assign ctx_data = send_data;
  assign sent = (rec_valid && rec_ready) || (ctx_valid && ctx_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      next_beat <= 1;
      context_sent <= 0;
    end else if ((!send_valid || sent) && next_beat <= beat_count && !row_held
                 && $urandom_range(99) >= gap_percent) begin
      send_valid <= 1'b1;
      {send_context, send_last, send_data} <= stimulus[next_beat];
      next_beat <= next_beat + 1;
      if (stimulus[next_beat][65]) begin
        context_sent <= context_sent + 1;
      end
    end else if (sent) begin
      send_valid <= 1'b0;
    end
  end

  // Merger model: ready, once high, stays high until a beat is taken. With +end_stall=N it also falls for up to N
  // cycles when the beat ahead of a record's last released beat is taken, so that egress is often the last of the
  // hold-back conditions to be met.
  logic before_last_released;
  int   stall_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      stall_left <= 0;
    end else if (out_ready) begin
      if (out_valid && end_stall != 0 && before_last_released) begin
        out_ready <= 1'b0;
        stall_left <= $urandom_range(end_stall, 1);
      end else if (out_valid && $urandom_range(99) < ready_drop_percent) begin
        out_ready <= 1'b0;
      end
    end else if (stall_left > 1) begin
      stall_left <= stall_left - 1;
    end else if (stall_left == 1 || $urandom_range(99) < ready_rise_percent) begin
      stall_left <= 0;
      out_ready <= 1'b1;
    end
  end

  // Releases of last blocks, for the bench's own latency count
  int unsigned release_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      release_cycle.delete();
    end else if (dut.release_block) begin
      release_cycle.push_back(cycle);
    end
  end

  // Egress check
  typedef enum logic [2:0] {
    RECORD_START,
    DATA_HEADER,
    DATA_BEATS,
    STATUS_BEAT,
    TAIL_HEADER,
    TAIL_BEATS
  } expect_t;

  expect_t     expecting;
  int          record;
  int          word_base;
  logic [63:0] status_word;
  int          released;
  int          tail_count;
  int          data_words;
  int          released_done;
  int          segment_left;
  int          word_index;
  int          quiet;
  int unsigned last_status_cycle;
  int          verdict_256;
  int          verdict_1;
  int          period_min;
  int          period_max;

  task automatic fail(input string text);
    // A failing run ends with a non-zero exit status, so that make and CI see it
    $fatal(1, "BENCH FAIL record %0d cycle %0d: %s", record, cycle, text);
  endtask

  task automatic open_record();
    status_word = expected[word_base];
    released = int'(expected[word_base + 1]);
    tail_count = int'(expected[word_base + 2]);
    data_words = word_base + 3;
    released_done = 0;
    word_index = 0;
    expecting = released != 0 ? DATA_HEADER : STATUS_BEAT;
  endtask

  initial begin
    record = 0;
    word_base = 1;
    quiet = 0;
    verdict_256 = 0;
    verdict_1 = 0;
    period_min = 0;
    period_max = 0;
    last_status_cycle = 0;
    expecting = RECORD_START;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      record = 0;
      word_base = 1;
      quiet <= 0;
      expecting = RECORD_START;
    end else if (expecting == RECORD_START && record_count != 0) begin
      open_record();
    end

    if (rst_n && out_valid && out_ready) begin
      quiet <= 0;
      case (expecting)
        DATA_HEADER: begin
          segment_left = int'(out_data[47:36]);
          if (out_data[15:0] != status_word[15:0] || out_data[19:16] != 4'd0 || out_data[35:32] != 4'd0
              || segment_left < 1 || segment_left > 64 || segment_left > released - released_done || out_last) begin
            fail($sformatf("bad data header %h", out_data));
          end
          released_done = released_done + segment_left;
          segment_left = 2 * segment_left;
          expecting = DATA_BEATS;
        end
        DATA_BEATS: begin
          segment_left = segment_left - 1;
          if (out_data != expected[data_words + word_index]) begin
            fail($sformatf("data word %0d is %h, expected %h", word_index, out_data,
                           expected[data_words + word_index]));
          end
          if (out_last != (segment_left == 0)) begin
            fail("out_last misplaced in a data segment");
          end
          word_index = word_index + 1;
          if (segment_left == 0) begin
            expecting = released_done == released ? STATUS_BEAT : DATA_HEADER;
          end
        end
        STATUS_BEAT: begin
          int measured;
          int fixed_count;
          if (out_data[47:0] != status_word[47:0] || !out_last) begin
            fail($sformatf("status %h, expected %h", out_data, status_word));
          end
          fixed_count = out_data[24] ? VERDICT_256 : VERDICT_1;
          if (release_cycle.size() == 0) begin
            fail("status beat without a release");
          end
          measured = int'(cycle - release_cycle.pop_front());
          if (int'(out_data[63:48]) != measured || measured != fixed_count) begin
            fail($sformatf("latency field %0d, measured %0d, fixed count %0d", out_data[63:48], measured,
                           fixed_count));
          end
          if (out_data[24]) begin
            verdict_256 = measured;
          end else begin
            verdict_1 = measured;
          end
          if (record > 0) begin
            if (period_min == 0 || int'(cycle - last_status_cycle) < period_min) begin
              period_min = int'(cycle - last_status_cycle);
            end
            if (int'(cycle - last_status_cycle) > period_max) begin
              period_max = int'(cycle - last_status_cycle);
            end
          end
          $display("record %0d conn %h verdict %0d d %0d latency %0d at cycle %0d", record, out_data[15:0],
                   out_data[23:20], out_data[47:32], measured, cycle);
          last_status_cycle = cycle;
          expecting = out_data[23:20] == 4'd0 ? TAIL_HEADER : RECORD_START;
        end
        TAIL_HEADER: begin
          if (out_data[15:0] != status_word[15:0] || out_data[19:16] != 4'd2
              || int'(out_data[47:32]) != tail_count || out_last != (tail_count == 0)) begin
            fail($sformatf("bad tail header %h, expected count %0d", out_data, tail_count));
          end
          segment_left = 2 * ((tail_count + 15) / 16);
          expecting = tail_count == 0 ? RECORD_START : TAIL_BEATS;
        end
        TAIL_BEATS: begin
          segment_left = segment_left - 1;
          if (out_data != expected[data_words + word_index]) begin
            fail($sformatf("tail word %0d is %h, expected %h", word_index, out_data,
                           expected[data_words + word_index]));
          end
          if (out_last != (segment_left == 0)) begin
            fail("out_last misplaced in the tail segment");
          end
          word_index = word_index + 1;
          if (segment_left == 0) begin
            expecting = RECORD_START;
          end
        end
        default: begin
          fail("beat after the last record");
        end
      endcase

      if (expecting == RECORD_START) begin
        word_base = data_words + word_index;
        record = record + 1;
        if (record == record_count) begin
          $display("FIGURE verdict_sha256_cycles %0d", verdict_256);
          $display("FIGURE verdict_sha1_cycles %0d", verdict_1);
          $display("FIGURE lane_record_cycles min %0d max %0d", period_min, period_max);
          $display("BENCH PASS %0d records in %0d cycles, HASH_ENGINES %0d", record_count, cycle, HASH_ENGINES);
          $finish;
        end
        open_record();
      end
    end else begin
      quiet <= quiet + 1;
      if (quiet > QUIET_LIMIT) begin
        fail("no egress beat for too long");
      end
    end
  end

  `include "tlsrx_lane_tb_rules.svh"

endmodule
