// DMA on the egress stream, and the check of every record that leaves

localparam int KIND_DATA = 0;
localparam int KIND_STATUS = 1;
localparam int KIND_TAIL = 2;

int  expect_queue [4][$];
int  expect_released [4] = '{0, 0, 0, 0};
bit  expect_tail [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

// Segment being received
bit  segment_open = 1'b0;
int  segment_lane = 0;
int  segment_record = 0;
int  segment_kind = 0;
int  segment_bytes = 0;
int  segment_beats = 0;
int  segment_beat = 0;
int  segment_offset = 0;

// DMA behaviour
int  tx_stall_percent = 0;
bit  tx_force_low = 1'b0;

// Results
int     verdict_latency [2] = '{-1, -1};
int     records_good = 0;
int     records_bad = 0;
int     records_aborted = 0;
int     statuses_seen = 0;
longint status_cycle [4][$];
int     last_status_conn = -1;
int     last_status_verdict = -1;
int     last_status_latency = -1;
int     releases_complete = 0;
longint tx_beats = 0;

// Counts since the last core reset, to compare with the ring's counters
int     epoch_good = 0;
int     epoch_bad = 0;

task automatic egress_expect(input int record);
  if (record_verdict[record] != VERDICT_NONE) begin
    expect_queue[record_lane(record)].push_back(record);
  end
endtask

function automatic bit egress_idle();
  bit idle;
  idle = !segment_open;
  for (int lane = 0; lane < 4; lane++) begin
    if (expect_queue[lane].size() != 0) begin
      idle = 1'b0;
    end
  end
  return idle;
endfunction

task automatic egress_header(input logic [127:0] header, input bit last);
  int conn;
  int lane;
  int record;
  int kind;
  int count;
  int limit;
  int verdict;
  int latency;
  string where;

  conn = int'(header[15:0]);
  lane = conn & 3;
  kind = int'(header[19:16]);
  count = int'(header[47:32]);
  where = $sformatf("egress header %h", header[63:0]);
  if (verbose) begin
    $display("tlsrx_tb: cycle %0d egress header %h", cycle, header[63:0]);
  end
  if (header[127:64] != 64'h0) begin
    fail({where, ": bits 127 to 64 are not zero"});
  end
  if (expect_queue[lane].size() == 0) begin
    fail($sformatf("%s: no record of lane %0d is expected", where, lane));
  end
  record = expect_queue[lane][0];
  if (conn != record_conn[record]) begin
    fail($sformatf("%s: expected connection %04h", where, record_conn[record]));
  end
  segment_lane = lane;
  segment_record = record;
  segment_kind = kind;
  segment_bytes = count;
  segment_beat = 0;
  segment_offset = expect_released[lane];

  case (kind)
    KIND_DATA: begin
      if (header[31:20] != 0 || header[63:48] != 0) begin
        fail({where, ": reserved bits of a data header are not zero"});
      end
      if (expect_tail[lane]) begin
        fail({where, ": data segment after the status of a good record"});
      end
      if (count == 0 || count > 1024 || count % 16 != 0) begin
        fail({where, ": a data segment holds 1 to 64 whole blocks"});
      end
      limit = 16 * released_blocks(record);
      if (record_verdict[record] != VERDICT_ABORTED && expect_released[lane] + count > limit) begin
        fail($sformatf("%s: releases more than the %0d bytes ahead of the held tail", where, limit));
      end
      if (last) begin
        fail({where, ": data segment ends on its header"});
      end
      segment_beats = count / 16;
      expect_released[lane] += count;
      if (expect_released[lane] == limit) begin
        releases_complete++;
      end
    end
    KIND_STATUS: begin
      verdict = int'(header[23:20]);
      latency = int'(header[63:48]);
      if (header[31:26] != 0) begin
        fail({where, ": reserved bits of a status header are not zero"});
      end
      if (!last) begin
        fail({where, ": a status segment is its header alone"});
      end
      segment_beats = 0;
      if (expect_tail[lane]) begin
        fail({where, ": second status for one record"});
      end
      if (verdict != record_verdict[record]) begin
        fail($sformatf("%s: verdict %0d, expected %0d for record %0d", where, verdict,
                       record_verdict[record], record));
      end
      if (header[24] != record_sha256[record] || header[25] != record_aes256[record]) begin
        fail({where, ": suite bits differ from the connection's suite"});
      end
      if (verdict != VERDICT_ABORTED) begin
        if (count != record_d[record]) begin
          fail($sformatf("%s: data length %0d, expected %0d", where, count, record_d[record]));
        end
        if (expect_released[lane] != 16 * released_blocks(record)) begin
          fail($sformatf("%s: %0d bytes released before the status, expected %0d", where,
                         expect_released[lane], 16 * released_blocks(record)));
        end
        if (verdict_latency[record_sha256[record]] < 0) begin
          verdict_latency[record_sha256[record]] = latency;
        end else if (verdict_latency[record_sha256[record]] != latency) begin
          fail($sformatf("%s: verdict latency %0d differs from the fixed count %0d of SHA-%s", where, latency,
                         verdict_latency[record_sha256[record]], record_sha256[record] ? "256" : "1"));
        end
        if (record_sha256[record] && latency > 480) begin
          fail($sformatf("%s: SHA-256 verdict latency %0d is over 480", where, latency));
        end
        if (!record_sha256[record] && latency > 590) begin
          fail($sformatf("%s: SHA-1 verdict latency %0d is over 590", where, latency));
        end
      end
      if (record_seq_use[record] == SEQ_ONE) begin
        raise_bound(conn_floor, conn, record_seq[record] + 1);
      end
      statuses_seen++;
      status_cycle[lane].push_back(cycle);
      record_status_cycle[record] = cycle;
      log_event(LOG_STATUS, verdict, conn, 1'b0, 0, 0, 0);
      last_status_conn = conn;
      last_status_verdict = verdict;
      last_status_latency = latency;
      if (verdict == VERDICT_GOOD) begin
        records_good++;
        epoch_good++;
        expect_tail[lane] = 1'b1;
      end else begin
        epoch_bad++;
        if (verdict == VERDICT_BAD) begin
          records_bad++;
        end else begin
          records_aborted++;
        end
        void'(expect_queue[lane].pop_front());
        expect_released[lane] = 0;
      end
    end
    KIND_TAIL: begin
      if (header[31:20] != 0 || header[63:48] != 0) begin
        fail({where, ": reserved bits of a tail header are not zero"});
      end
      if (!expect_tail[lane]) begin
        fail({where, ": tail segment before the record's good status"});
      end
      if (count != record_d[record] - 16 * released_blocks(record)) begin
        fail($sformatf("%s: tail of %0d bytes, expected %0d", where, count,
                       record_d[record] - 16 * released_blocks(record)));
      end
      segment_beats = (count + 15) / 16;
      if (last != (segment_beats == 0)) begin
        fail({where, ": tx_last does not close the tail segment"});
      end
      if (segment_beats == 0) begin
        tail_done(lane);
      end
    end
    default: begin
      fail({where, ": unknown segment kind"});
    end
  endcase
  segment_open = segment_beats != 0;
endtask

task automatic tail_done(input int lane);
  expect_tail[lane] = 1'b0;
  expect_released[lane] = 0;
  void'(expect_queue[lane].pop_front());
endtask

task automatic egress_data(input logic [127:0] data, input bit last);
  int position;
  int limit;
  logic [7:0] expected;
  limit = segment_offset + segment_bytes;
  if (record_verdict[segment_record] != VERDICT_ABORTED) begin
    for (int i = 0; i < 16; i++) begin
      position = segment_offset + 16 * segment_beat + i;
      expected = (position < limit) ? pattern_byte(segment_record, position) : 8'h00;
      if (data[8 * i +: 8] !== expected) begin
        fail($sformatf("egress data of connection %04h byte %0d: %h, expected %h", record_conn[segment_record],
                       position, data[8 * i +: 8], expected));
      end
    end
  end
  segment_beat++;
  if (last != (segment_beat == segment_beats)) begin
    fail($sformatf("egress segment of connection %04h: tx_last on beat %0d of %0d", record_conn[segment_record],
                   segment_beat, segment_beats));
  end
  if (last) begin
    segment_open = 1'b0;
    if (segment_kind == KIND_TAIL) begin
      tail_done(segment_lane);
    end
  end
endtask

always @(posedge clk) begin : dma
  if (tx_valid === 1'b1 && tx_ready && core_sync2) begin
    tx_beats++;
    if (segment_open) begin
      if (tx_first) begin
        fail("tx_first inside a segment");
      end
      egress_data(tx_data, tx_last);
    end else begin
      if (!tx_first) begin
        fail("egress beat outside a segment without tx_first");
      end
      egress_header(tx_data, tx_last);
    end
  end

  // Core reset: every record in flight is lost
  if (!core_sync1) begin
    segment_open = 1'b0;
    epoch_good = 0;
    epoch_bad = 0;
    for (int lane = 0; lane < 4; lane++) begin
      expect_queue[lane].delete();
      expect_released[lane] = 0;
      expect_tail[lane] = 1'b0;
    end
  end

  tx_ready <= !tx_force_low && !random_percent(2, tx_stall_percent);
end
