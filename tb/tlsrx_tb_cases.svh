// Directed context cache cases from tests/cases/cache, compiled into step words by the reference model

localparam int EVENT_FETCH = 1;
localparam int EVENT_WRITE_BACK = 2;
localparam int EVENT_RESYNC = 3;
localparam int EVENT_BEAT = 4;
localparam int EVENT_SYNC = 5;
localparam int EVENT_STATUS = 6;
localparam int EVENT_DONE = 7;

localparam int ACTION_RECORD = 1;
localparam int ACTION_INVALIDATE = 2;
localparam int ACTION_FLUSH = 3;
localparam int ACTION_DISPATCH = 4;
localparam int ACTION_WAIT_CLEAR = 5;
localparam int ACTION_CORE_RESET = 6;
localparam int ACTION_MANAGER = 7;
localparam int ACTION_EXPECT = 8;

localparam longint CASE_WAIT_LIMIT = 20000;

// Records of each connection by their number's distance from the row's number
int           case_record [longint];

// Records of the case in the order they were offered
int          pushed_record [$];
longint      pushed_cycle [$];
bit          pushed_cut [$];

longint unsigned case_base [int];
longint unsigned case_next [int];
string       case_name;


function automatic longint unsigned manager_number(input int conn);
  if (manager_next.exists(conn)) begin
    return manager_next[conn];
  end
  return context_row[conn][831:768];
endfunction

// Index the records of each connection by their number's distance from the row's number
task automatic index_case_records();
  longint key;
  for (int r = 0; r < record_total; r++) begin
    key = (longint'(record_conn[r]) << 32) | longint'(record_seq[r] - context_row[record_conn[r]][831:768]);
    case_record[key] = r;
  end
endtask

function automatic bit log_matches(input int position, input int kind, input int conn, input int index);
  case (kind)
    EVENT_FETCH:      return log_type[position] == LOG_REQUEST && log_kind[position] == REQUEST_FETCH
                             && log_conn[position] == conn;
    EVENT_WRITE_BACK: return log_type[position] == LOG_REQUEST && log_wb_valid[position]
                             && log_wb_conn[position] == conn;
    EVENT_RESYNC:     return log_type[position] == LOG_REQUEST && log_kind[position] == REQUEST_RESYNC;
    EVENT_BEAT:       return log_type[position] == LOG_BEAT && log_conn[position] == conn
                             && log_index[position] == index;
    EVENT_SYNC:       return log_type[position] == LOG_SYNC;
    EVENT_STATUS:     return log_type[position] == LOG_STATUS && log_conn[position] == conn;
    default:          return 1'b0;
  endcase
endfunction

// Wait for the next logged event of a kind from the cursor on, and return its place in the log
task automatic wait_event(inout int cursor, input int kind, input int conn, input int index, input bit any_request,
                          output int found, input string what);
  longint start;
  start = cycle;
  found = -1;
  while (found < 0) begin
    while (cursor < log_type.size() && found < 0) begin
      if (any_request ? log_type[cursor] == LOG_REQUEST : log_matches(cursor, kind, conn, index)) begin
        found = cursor;
      end
      cursor++;
    end
    if (found < 0) begin
      if (cycle - start > CASE_WAIT_LIMIT) begin
        fail($sformatf("case %s: no %s within %0d cycles", case_name, what, CASE_WAIT_LIMIT));
      end
      @(posedge clk);
    end
  end
endtask

// Every record offered and not cut by a reset has left its status beat; returns the last status cycle
task automatic wait_case_done(output longint last);
  bit pending;
  longint start;
  start = cycle;
  pending = 1'b1;
  while (pending) begin
    pending = 1'b0;
    last = 0;
    foreach (pushed_record[i]) begin
      if (!pushed_cut[i]) begin
        if (record_status_cycle[pushed_record[i]] < pushed_cycle[i]) begin
          pending = 1'b1;
        end else if (record_status_cycle[pushed_record[i]] > last) begin
          last = record_status_cycle[pushed_record[i]];
        end
      end
    end
    if (pending) begin
      if (cycle - start > CASE_WAIT_LIMIT) begin
        fail($sformatf("case %s: records still open after %0d cycles", case_name, CASE_WAIT_LIMIT));
      end
      @(posedge clk);
    end
  end
endtask

task automatic wait_until_cycle(input longint target);
  while (cycle < target) begin
    @(posedge clk);
  end
endtask

// A case starts as after power-up: nothing cached, the manager answering at once, the resync answered
task automatic case_prepare();
  wait_traffic_done();
  manager_holding = 1'b0;
  manager_step_budget = 0;
  manager_ready_percent = 100;
  manager_abandon = 1'b0;
  ring_write(REG_CONTROL, 32'h1);
  if (cached_count() != 0) begin
    ring_invalidate(0, 1'b1);
    clocks(50);
  end
  core_reset_pulse(16);
  wait_core_live();
  while (manager_await_resync || response_queue.size() != 0) begin
    @(posedge clk);
  end
  clocks(10);
endtask

task automatic case_action(input logic [127:0] step, inout int cursor);
  int action;
  int verb;
  int conn;
  int number;
  int found;
  int record;
  longint key;
  longint start;
  logic [31:0] status;
  action = int'(step[63:56]);
  conn = int'(step[79:64]);
  number = int'(step[111:80]);
  verb = int'(step[119:112]);
  case (action)
    ACTION_RECORD: begin
      key = (longint'(conn) << 32) | longint'(case_next[conn] - context_row[conn][831:768]);
      if (!case_record.exists(key)) begin
        fail($sformatf("case %s: no record of %04h for number %0d", case_name, conn, case_next[conn]));
      end
      record = case_record[key];
      send_record(record);
      pushed_record.push_back(record);
      pushed_cycle.push_back(cycle);
      pushed_cut.push_back(1'b0);
      case_next[conn]++;
    end
    ACTION_INVALIDATE: begin
      ring_push(ring_frame(1'b0, 1'b1, NODE, REG_INVALIDATE, {16'h0, conn[15:0]}));
    end
    ACTION_FLUSH: begin
      ring_push(ring_frame(1'b0, 1'b1, NODE, REG_INVALIDATE, 32'h8000_0000));
    end
    ACTION_DISPATCH: begin
      ring_push(ring_frame(1'b0, 1'b1, NODE, REG_CONTROL, number));
    end
    ACTION_WAIT_CLEAR: begin
      start = cycle;
      ring_read(REG_STATUS, status);
      while (status[0] !== 1'b0) begin
        if (cycle - start > number) begin
          fail($sformatf("case %s: STATUS bit 0 still set after %0d cycles", case_name, number));
        end
        ring_read(REG_STATUS, status);
      end
    end
    ACTION_CORE_RESET: begin
      core_reset_pulse(number);
      // A record that the reset cut does not count, so its number is offered again
      foreach (pushed_record[i]) begin
        if (!pushed_cut[i] && record_status_cycle[pushed_record[i]] < pushed_cycle[i]) begin
          pushed_cut[i] = 1'b1;
          case_next[record_conn[pushed_record[i]]]--;
        end
      end
    end
    ACTION_MANAGER: begin
      case (verb)
        1: manager_holding = 1'b1;
        2: begin
          manager_holding = 1'b0;
          manager_step_budget = 0;
        end
        3: begin
          manager_holding = 1'b1;
          manager_step_budget += number;
        end
        4: manager_ready_percent = number != 0 ? 100 : 0;
        5: manager_abandon = number != 0;
        default: fail("case step with an unknown manager verb");
      endcase
    end
    ACTION_EXPECT: begin
      case (verb)
        1: begin
          ring_read(REG_STATUS, status);
          if (status[0] !== number[0]) begin
            fail($sformatf("case %s: STATUS %h, expected bit 0 at %0d", case_name, status, number));
          end
        end
        2: begin
          wait_event(cursor, 0, 0, 0, 1'b1, found, "request");
          if (!log_matches(found, number, conn, 0)) begin
            fail($sformatf("case %s: request of kind %0d for %04h (write-back %0d of %04h), expected event %0d of %04h",
                           case_name, log_kind[found], log_conn[found], log_wb_valid[found], log_wb_conn[found],
                           number, conn));
          end
        end
        3: begin
          wait_event(cursor, EVENT_WRITE_BACK, conn, 0, 1'b0, found, $sformatf("write-back of %04h", conn));
          if (log_wb_seq[found] != case_base[conn] + longint'(number)) begin
            fail($sformatf("case %s: write-back of %04h with number %0d, expected %0d", case_name, conn,
                           log_wb_seq[found] - case_base[conn], number));
          end
        end
        4: begin
          start = cycle;
          wait_until_cycle(start + number);
          for (int i = 0; i < log_type.size(); i++) begin
            if (log_type[i] == LOG_REQUEST && log_cycle[i] > start) begin
              fail($sformatf("case %s: a request within %0d quiet cycles", case_name, number));
            end
          end
        end
        5: begin
          if (manager_number(conn) != case_base[conn] + longint'(number)) begin
            fail($sformatf("case %s: the manager holds number %0d for %04h, expected %0d", case_name,
                           manager_number(conn) - case_base[conn], conn, number));
          end
        end
        default: fail("case step with an unknown expectation");
      endcase
    end
    default: fail("case step with an unknown action");
  endcase
endtask

task automatic run_case(input int index);
  int first;
  int last;
  int cursor;
  int found;
  int event_kind;
  longint previous;
  longint moment;
  logic [127:0] step;
  case_name = $sformatf("%0s", case_label[index]);
  if (case_value[index] >= 0) begin
    case_name = $sformatf("%s with %0d", case_name, case_value[index]);
  end
  case_prepare();
  case_base.delete();
  case_next.delete();
  pushed_record.delete();
  pushed_cycle.delete();
  pushed_cut.delete();
  case_logging = 1'b1;
  first = case_first_step[index];
  last = (index + 1 < case_first_step.size()) ? case_first_step[index + 1] : case_steps.size();
  foreach (case_record[key]) begin
    if (!case_base.exists(int'(key >> 32))) begin
      case_base[int'(key >> 32)] = manager_number(int'(key >> 32));
      case_next[int'(key >> 32)] = case_base[int'(key >> 32)];
    end
  end
  cursor = log_type.size();
  previous = cycle;
  for (int s = first; s < last; s++) begin
    step = case_steps[s];
    // Events count from the cycle in which the previous step was carried out
    while (cursor < log_type.size() && log_cycle[cursor] < previous) begin
      cursor++;
    end
    if (step[0]) begin
      event_kind = int'(step[31:24]);
      if (event_kind == EVENT_DONE) begin
        wait_case_done(moment);
        if (moment < previous) begin
          moment = previous;
        end
      end else begin
        wait_event(cursor, event_kind, int'(step[47:32]), int'(step[55:48]), 1'b0, found,
                   $sformatf("event %0d of %04h", event_kind, int'(step[47:32])));
        moment = log_cycle[found];
      end
    end else begin
      moment = previous;
    end
    wait_until_cycle(moment + longint'(step[23:8]));
    case_action(step, cursor);
    previous = cycle;
  end
  case_logging = 1'b0;
  wait_traffic_done();
endtask

task automatic run_cache_cases();
  index_case_records();
  for (int c = 0; c < case_first_step.size(); c++) begin
    run_case(c);
  end
  $display("tlsrx_tb: %0d cache case runs passed", case_first_step.size());
  ring_check_counters();
endtask
