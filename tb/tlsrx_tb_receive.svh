// Sender on the receive stream

int  lane_queue [4][$];
int  lane_record [4] = '{-1, -1, -1, -1};
int  lane_beat [4] = '{0, 0, 0, 0};
int  send_lane = -1;
int  send_turn = 0;
bit  send_holding = 1'b0;
bit  send_pause = 1'b0;
bit  send_random_lane = 1'b0;
int  send_gap_percent = 0;

// After a core reset the sender drops what it was sending. With this set it first sends the rest of the segment
// in flight, whose beats the dispatcher must discard.
bit  send_finish_after_reset = 1'b0;
bit  send_orphan = 1'b0;
bit  send_stale = 1'b0;
int  orphan_record = -1;
int  orphan_beat = 0;
int  orphan_segments = 0;

longint rx_taken = 0;
longint rx_wait_cycles = 0;
longint rx_cycles = 0;
longint last_rx_cycle = 0;
int     records_accepted = 0;

// Per connection, bounds of the next sequence number in the cache: the number after the last record that reached
// its status, and the number after the last record offered
longint unsigned conn_floor [int];
longint unsigned conn_ceiling [int];

// Cycle at which each record's last beat was taken
longint record_sent_cycle [MAX_RECORDS] = '{default: -1};


task automatic raise_bound(ref longint unsigned bound [int], input int conn, input longint unsigned value);
  if (!bound.exists(conn) || bound[conn] < value) begin
    bound[conn] = value;
  end
endtask

function automatic bit lane_busy(input int lane);
  return lane_record[lane] >= 0 || lane_queue[lane].size() != 0;
endfunction

function automatic bit sender_idle();
  bit idle;
  idle = !send_holding && send_lane < 0 && !send_orphan && !send_stale;
  for (int lane = 0; lane < 4; lane++) begin
    if (lane_busy(lane)) begin
      idle = 1'b0;
    end
  end
  return idle;
endfunction

task automatic send_record(input int record);
  lane_queue[record_lane(record)].push_back(record);
endtask

task automatic send_group(input int group);
  for (int r = 0; r < record_total; r++) begin
    if (record_group[r] == group) begin
      send_record(r);
    end
  end
endtask

function automatic int first_of_group(input int group);
  for (int r = 0; r < record_total; r++) begin
    if (record_group[r] == group) begin
      return r;
    end
  end
  return -1;
endfunction

// Accounting when a record's first beat is taken
task automatic record_accepted(input int record);
  int conn;
  conn = record_conn[record];
  egress_expect(record);
  if (verbose) begin
    $display("tlsrx_tb: cycle %0d record %0d of connection %04h taken", cycle, record, conn);
  end
  expected_protocol_errors += record_errors[record];
  records_accepted++;
  if (record_seq_use[record] == SEQ_UNKNOWN) begin
    loose_conn[conn] = 1'b1;
  end
endtask

always @(posedge clk) begin : sender
  int record;
  int choice;

  rx_cycles++;
  if (rx_valid && !rx_ready) begin
    rx_wait_cycles++;
  end

  // Beat taken at this edge
  if (send_holding && rx_ready === 1'b1 && core_sync2) begin
    send_holding = 1'b0;
    rx_taken++;
    last_rx_cycle = cycle;
    if (send_orphan) begin
      orphan_beat++;
      if (rx_last) begin
        send_orphan = 1'b0;
        send_lane = -1;
      end
    end else begin
      record = lane_record[send_lane];
      if (lane_beat[send_lane] == 0) begin
        record_accepted(record);
      end
      lane_beat[send_lane]++;
      if (lane_beat[send_lane] == record_beats[record]) begin
        record_sent_cycle[record] = cycle;
        lane_record[send_lane] = -1;
        lane_beat[send_lane] = 0;
      end
      if (rx_last) begin
        send_lane = -1;
      end
    end
  end

  // Core reset starts: forget every record in flight. The sender does not see the reset, so the beat on the port
  // stays there until rst_n rises, and then it is dropped or, with send_finish_after_reset, sent on.
  if (core_sync2 && !core_sync1 && !send_orphan) begin
    if (send_lane >= 0 && lane_record[send_lane] >= 0 && send_finish_after_reset
        && !record_beat_first(lane_record[send_lane], lane_beat[send_lane])) begin
      orphan_record = lane_record[send_lane];
      orphan_beat = lane_beat[send_lane];
      send_orphan = 1'b1;
      orphan_segments++;
    end else begin
      send_stale = send_holding;
      send_lane = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_record[lane] = -1;
      lane_beat[lane] = 0;
      lane_queue[lane].delete();
    end
    expected_protocol_errors = 0;
  end

  if (send_stale && rst_n) begin
    send_stale = 1'b0;
    send_holding = 1'b0;
  end

  // Next beat, offered from the first cycle that rst_n is high
  if (!send_holding) begin
    rx_valid <= 1'b0;
    if (send_orphan) begin
      if (!random_percent(1, send_gap_percent)) begin
        rx_valid <= 1'b1;
        rx_first <= 1'b0;
        rx_last <= record_beat_last(orphan_record, orphan_beat);
        rx_data <= record_beat(orphan_record, orphan_beat);
        send_holding = 1'b1;
      end
    end else if (!send_stale) begin
      if (send_lane < 0 && !send_pause) begin
        choice = send_random_lane ? random_range(1, 0, 3) : send_turn;
        for (int k = 0; k < 4; k++) begin
          if (send_lane < 0 && lane_busy((choice + k) % 4)) begin
            send_lane = (choice + k) % 4;
          end
        end
        if (send_lane >= 0) begin
          send_turn = (send_lane + 1) % 4;
        end
      end
      if (send_lane >= 0 && !random_percent(1, send_gap_percent)) begin
        if (lane_record[send_lane] < 0) begin
          lane_record[send_lane] = lane_queue[send_lane].pop_front();
          lane_beat[send_lane] = 0;
        end
        record = lane_record[send_lane];
        rx_valid <= 1'b1;
        rx_first <= record_beat_first(record, lane_beat[send_lane]);
        rx_last <= record_beat_last(record, lane_beat[send_lane]);
        rx_data <= record_beat(record, lane_beat[send_lane]);
        if (lane_beat[send_lane] == 0 && record_seq_use[record] == SEQ_ONE) begin
          raise_bound(conn_ceiling, record_conn[record], record_seq[record] + 1);
        end
        send_holding = 1'b1;
      end
    end
  end
end
