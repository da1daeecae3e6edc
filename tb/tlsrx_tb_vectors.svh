// Record vectors from the reference model

localparam int VECTOR_WORDS = 16384;
localparam int MAX_RECORDS = 512;

localparam int TAG_BEAT = 0;
localparam int TAG_RECORD = 1;
localparam int TAG_CONTEXT = 2;
localparam int TAG_ROW = 3;
localparam int TAG_SEQ = 4;
localparam int TAG_STEP = 5;
localparam int TAG_CASE = 6;
localparam int TAG_CASE_VALUE = 7;
localparam int TAG_END = 15;

localparam int VERDICT_GOOD = 0;
localparam int VERDICT_BAD = 1;
localparam int VERDICT_ABORTED = 2;
localparam int VERDICT_NONE = 3;

localparam int SEQ_NONE = 0;
localparam int SEQ_ONE = 1;
localparam int SEQ_UNKNOWN = 2;

logic [135:0] vectors [0:VECTOR_WORDS-1];

int          record_total = 0;
int          record_first_beat [MAX_RECORDS];
int          record_beats [MAX_RECORDS];
int          record_conn [MAX_RECORDS];
int          record_n [MAX_RECORDS];
int          record_d [MAX_RECORDS];
int          record_start [MAX_RECORDS];
int          record_step [MAX_RECORDS];
int          record_verdict [MAX_RECORDS];
bit          record_sha256 [MAX_RECORDS];
bit          record_aes256 [MAX_RECORDS];
int          record_seq_use [MAX_RECORDS];
int          record_errors [MAX_RECORDS];
int          record_group [MAX_RECORDS];
logic [63:0] record_seq [MAX_RECORDS];
longint      record_status_cycle [MAX_RECORDS];

logic [1023:0] context_row [int];

// Directed cache cases and their steps
logic [127:0] case_steps [$];
int           case_first_step [$];
logic [127:0] case_label [$];
int           case_value [$];

// Connections whose records may or may not take a sequence number, and the protocol errors the records cause
bit            loose_conn [int];
int            expected_protocol_errors = 0;

// Word after the end word of the sets loaded so far, where another set of the same run may follow
int vector_end = 0;

task automatic load_vectors(input string set_name);
  for (int i = 0; i < VECTOR_WORDS; i++) begin
    vectors[i] = '0;
  end
  record_total = 0;
  read_vector_set(set_name, 0);
endtask

// A second set of the same run, whose records follow those loaded before
task automatic append_vectors(input string set_name);
  read_vector_set(set_name, vector_end);
endtask

task automatic read_vector_set(input string set_name, input int base);
  string path;
  int position;
  bit ended;
  logic [135:0] entry;
  logic [1023:0] row;
  int conn;
  int first_record;
  path = {"tests/cases/records/", set_name, ".hex"};
  first_record = record_total;
  vectors[base] = {136{1'bx}};
  $readmemh(path, vectors, base);
  position = base;
  ended = 1'b0;
  while (position < VECTOR_WORDS && !ended) begin
    entry = vectors[position];
    if ($isunknown(entry)) begin
      fail({"vector file ", path, " is missing or unreadable"});
    end
    case (int'(entry[135:132]))
      TAG_CONTEXT: begin
        conn = int'(entry[15:0]);
        for (int k = 0; k < 8; k++) begin
          if (int'(vectors[position + 1 + k][135:132]) != TAG_ROW) begin
            fail($sformatf("vector file %s: row of connection %04h is short", path, conn));
          end
          row[128 * k +: 128] = vectors[position + 1 + k][127:0];
        end
        context_row[conn] = row;
        position += 9;
      end
      TAG_RECORD: begin
        if (record_total >= MAX_RECORDS) begin
          fail("too many records in the vector file");
        end
        if (int'(vectors[position + 1][135:132]) != TAG_SEQ) begin
          fail($sformatf("vector file %s: record %0d has no sequence word", path, record_total));
        end
        record_conn[record_total] = int'(entry[15:0]);
        record_beats[record_total] = int'(entry[31:16]);
        record_n[record_total] = int'(entry[47:32]);
        record_d[record_total] = int'(entry[63:48]);
        record_start[record_total] = int'(entry[71:64]);
        record_step[record_total] = int'(entry[79:72]);
        record_verdict[record_total] = int'(entry[83:80]);
        record_sha256[record_total] = entry[84];
        record_aes256[record_total] = entry[85];
        record_seq_use[record_total] = int'(entry[87:86]);
        record_errors[record_total] = int'(entry[95:88]);
        record_group[record_total] = int'(entry[103:96]);
        record_seq[record_total] = vectors[position + 1][63:0];
        record_first_beat[record_total] = position + 2;
        record_status_cycle[record_total] = -1;
        position += 2 + record_beats[record_total];
        record_total++;
      end
      TAG_CASE: begin
        case_first_step.push_back(case_steps.size());
        case_label.push_back(entry[127:0]);
        position++;
      end
      TAG_CASE_VALUE: begin
        case_value.push_back(int'(entry[31:0]));
        position++;
      end
      TAG_STEP: begin
        case_steps.push_back(entry[127:0]);
        position++;
      end
      TAG_END: begin
        ended = 1'b1;
        vector_end = position + 1;
      end
      default: begin
        fail($sformatf("vector file %s: unexpected word %h at %0d", path, entry, position));
      end
    endcase
  end
  if (!ended) begin
    fail({"vector file ", path, " has no end word"});
  end
  $display("tlsrx_tb: %s holds %0d records, %0d connections known", path, record_total - first_record,
           context_row.num());
endtask

// Record data is the model's pattern, so the bench recomputes every byte
function automatic logic [7:0] pattern_byte(input int record, input int position);
  int value;
  value = record_start[record] + record_step[record] * position + (position >> 7);
  return value[7:0];
endfunction

function automatic int record_lane(input int record);
  return record_conn[record] & 3;
endfunction

function automatic int released_blocks(input int record);
  return (record_n[record] > 18) ? record_n[record] - 18 : 0;
endfunction

function automatic logic [127:0] record_beat(input int record, input int beat);
  return vectors[record_first_beat[record] + beat][127:0];
endfunction

function automatic bit record_beat_first(input int record, input int beat);
  return vectors[record_first_beat[record] + beat][128];
endfunction

function automatic bit record_beat_last(input int record, input int beat);
  return vectors[record_first_beat[record] + beat][129];
endfunction

// Port events that the directed cache cases wait on

localparam int LOG_REQUEST = 1;
localparam int LOG_BEAT = 2;
localparam int LOG_SYNC = 3;
localparam int LOG_STATUS = 4;

// Port events, logged while a case runs
bit          case_logging = 1'b0;
int          log_type [$];
int          log_kind [$];
int          log_conn [$];
bit          log_wb_valid [$];
int          log_wb_conn [$];
longint unsigned log_wb_seq [$];
int          log_index [$];
longint      log_cycle [$];

task automatic log_event(input int kind_of_log, input int kind, input int conn, input bit wb_valid,
                         input int wb_conn, input longint unsigned wb_seq, input int index);
  if (case_logging) begin
    log_type.push_back(kind_of_log);
    log_kind.push_back(kind);
    log_conn.push_back(conn);
    log_wb_valid.push_back(wb_valid);
    log_wb_conn.push_back(wb_conn);
    log_wb_seq.push_back(wb_seq);
    log_index.push_back(index);
    log_cycle.push_back(cycle);
  end
endtask
