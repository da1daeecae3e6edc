// The block top is stopped while the sender interleaves two lanes. A 601-block record on lane 0 fills the lane's
// staging with four whole segments, so its one-block fifth segment waits, and the first segment of a 60-block record
// on lane 1 is taken in behind it just before CONTROL bit 0 is cleared. Every remaining beat of both records must
// still be taken and the core must go idle, which fails if the dispatcher holds that first segment at the head of the
// receive queue. The cache is then flushed, the core reset and the registers read again.

`timescale 1ns/1ps

module tlsrx_stop_interleave_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int STATUS_READS = 3000;
  localparam int FLUSH_READS = 400;
  localparam int RESET_CYCLES = 16;

  localparam logic [5:0] NODE = 6'd5;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_INVALIDATE = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;

  localparam int REQUEST_FETCH = 0;
  localparam int REQUEST_WRITE_BACK = 1;
  localparam int REQUEST_RESYNC = 2;

  // Records: A on lane 0, B on lane 1, in different cache sets
  localparam int RECORDS = 2;
  localparam logic [15:0] CONN [RECORDS] = '{16'h0010, 16'h0021};
  localparam int CIPHER_BLOCKS [RECORDS] = '{600, 59};
  localparam logic [63:0] FIRST_SEQ [RECORDS] = '{64'd1000, 64'd77};
  localparam bit AES_256 [RECORDS] = '{1'b1, 1'b0};
  localparam bit SHA_256 [RECORDS] = '{1'b1, 1'b0};
  localparam int SEGMENTS_A [11] = '{64, 64, 64, 64, 1, 64, 64, 64, 64, 64, 24};
  localparam int SEGMENTS_B [2] = '{30, 30};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b1;
  logic         jtag_tdo;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic [127:0] rx_data = '0;
  logic         tx_valid;
  logic         tx_first;
  logic         tx_last;
  logic [127:0] tx_data;
  logic         cm_req_valid;
  logic [1:0]   cm_req_kind;
  logic [15:0]  cm_req_conn;
  logic         cm_req_wb_valid;
  logic [15:0]  cm_req_wb_conn;
  logic [63:0]  cm_req_wb_seq;
  logic         cm_rsp_valid = 1'b0;
  logic         cm_rsp_ready;
  logic         cm_rsp_sync = 1'b0;
  logic [127:0] cm_rsp_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;
  longint       cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TCK stays low; the egress is never held
  tlsrx_top u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_data         (rx_data),
    .tx_valid        (tx_valid),
    .tx_ready        (1'b1),
    .tx_first        (tx_first),
    .tx_last         (tx_last),
    .tx_data         (tx_data),
    .cm_req_valid    (cm_req_valid),
    .cm_req_ready    (1'b1),
    .cm_req_kind     (cm_req_kind),
    .cm_req_conn     (cm_req_conn),
    .cm_req_wb_valid (cm_req_wb_valid),
    .cm_req_wb_conn  (cm_req_wb_conn),
    .cm_req_wb_seq   (cm_req_wb_seq),
    .cm_rsp_valid    (cm_rsp_valid),
    .cm_rsp_ready    (cm_rsp_ready),
    .cm_rsp_sync     (cm_rsp_sync),
    .cm_rsp_data     (cm_rsp_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .jtag_tck        (1'b0),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (1'b1),
    .jtag_tdi        (1'b0),
    .jtag_tdo        (jtag_tdo),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("STOP UNIT FAIL: %s", message);
    errors++;
  endtask

  // Block and row contents
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x * 32'h85EB_CA6B;
  endfunction

  function automatic logic [127:0] cipher_block(input int record, input int index);
    logic [127:0] block;
    for (int word = 0; word < 4; word++) begin
      block[32 * word +: 32] = mix({record[3:0], index[19:0], word[7:0]});
    end
    return block;
  endfunction

  function automatic logic [1023:0] context_row(input int record);
    logic [1023:0] row;
    row = '0;
    for (int word = 0; word < 24; word++) begin
      row[32 * word +: 32] = mix({8'hC0, record[7:0], word[15:0]});
    end
    if (!AES_256[record]) begin
      row[255:128] = '0;
    end
    row[831:768] = FIRST_SEQ[record];
    row[832] = AES_256[record];
    row[833] = SHA_256[record];
    row[847:840] = CONN[record][15:8];
    return row;
  endfunction

  function automatic int record_of(input logic [15:0] conn);
    for (int record = 0; record < RECORDS; record++) begin
      if (conn == CONN[record]) begin
        return record;
      end
    end
    return -1;
  endfunction

  // Beats in the order the sender offers them
  logic [127:0] beat_data [$];
  bit           beat_first [$];
  bit           beat_last [$];
  int           b_descriptor_beat = -1;

  task automatic add_segment(input int record, input int first_block, input int blocks, input bit first,
                             input bit last);
    logic [127:0] descriptor;
    int length;
    int n;
    n = CIPHER_BLOCKS[record];
    length = 16 * (n + 1);
    descriptor = '0;
    descriptor[15:0] = CONN[record];
    descriptor[16] = first;
    descriptor[17] = last;
    descriptor[30:24] = 7'(blocks);
    descriptor[39:32] = 8'h17;
    descriptor[55:40] = 16'h0303;
    descriptor[63:56] = length[15:8];
    descriptor[71:64] = length[7:0];
    beat_data.push_back(descriptor);
    beat_first.push_back(1'b1);
    beat_last.push_back(1'b0);

    // Copies of C(n-1) and Cn
    if (first) begin
      beat_data.push_back(cipher_block(record, n - 1));
      beat_first.push_back(1'b0);
      beat_last.push_back(1'b0);
      beat_data.push_back(cipher_block(record, n));
      beat_first.push_back(1'b0);
      beat_last.push_back(1'b0);
    end

    for (int block = first_block; block < first_block + blocks; block++) begin
      beat_data.push_back(cipher_block(record, block));
      beat_first.push_back(1'b0);
      beat_last.push_back(block == first_block + blocks - 1);
    end
  endtask

  task automatic build_traffic();
    int next_a;
    next_a = 0;
    for (int segment = 0; segment < 5; segment++) begin
      add_segment(0, next_a, SEGMENTS_A[segment], segment == 0, 1'b0);
      next_a += SEGMENTS_A[segment];
    end
    b_descriptor_beat = beat_data.size();
    add_segment(1, 0, SEGMENTS_B[0], 1'b1, 1'b0);
    for (int segment = 5; segment < 11; segment++) begin
      add_segment(0, next_a, SEGMENTS_A[segment], 1'b0, segment == 10);
      next_a += SEGMENTS_A[segment];
    end
    add_segment(1, SEGMENTS_B[0], SEGMENTS_B[1], 1'b0, 1'b1);
  endtask

  // Sender
  bit     sending = 1'b0;
  int     next_beat = 0;
  longint b_descriptor_cycle = -1;
  longint after_b_cycle = -1;

  always @(posedge clk) begin
    if (rx_valid && rx_ready === 1'b1) begin
      if (next_beat == b_descriptor_beat) begin
        b_descriptor_cycle = cycle;
      end else if (next_beat == b_descriptor_beat + 1) begin
        after_b_cycle = cycle;
      end
      next_beat++;
    end
    if (sending && next_beat < beat_data.size()) begin
      rx_valid <= 1'b1;
      rx_first <= beat_first[next_beat];
      rx_last <= beat_last[next_beat];
      rx_data <= beat_data[next_beat];
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // Context manager
  // Every fetch is answered at once. A resync drops the rows still owed, but not the beat already on the port.
  logic [128:0] refill [$];
  bit           refill_taken = 1'b0;
  bit           await_resync = 1'b1;
  int           resyncs = 0;
  int           fetches [RECORDS] = '{0, 0};
  longint       write_back_seq [RECORDS] = '{-1, -1};

  task automatic manager_request();
    int record;
    logic [1023:0] row;
    if (await_resync && int'(cm_req_kind) != REQUEST_RESYNC) begin
      fail($sformatf("context request of kind %0d before the resync that follows a core reset", cm_req_kind));
    end
    case (int'(cm_req_kind))
      REQUEST_FETCH: begin
        record = record_of(cm_req_conn);
        if (record < 0) begin
          fail($sformatf("fetch of unknown connection %04h", cm_req_conn));
        end else begin
          if (cm_req_wb_valid !== 1'b0) begin
            fail($sformatf("fetch of %04h evicts %04h, which no other connection shares a set with", cm_req_conn,
                           cm_req_wb_conn));
          end
          row = context_row(record);
          for (int beat = 0; beat < 8; beat++) begin
            refill.push_back({1'b0, row[128 * beat +: 128]});
          end
          fetches[record]++;
        end
      end
      REQUEST_WRITE_BACK: begin
        record = record_of(cm_req_wb_conn);
        if (cm_req_wb_valid !== 1'b1 || record < 0) begin
          fail($sformatf("write-back request of %04h, cm_req_wb_valid %b", cm_req_wb_conn, cm_req_wb_valid));
        end else begin
          write_back_seq[record] = cm_req_wb_seq;
        end
      end
      REQUEST_RESYNC: begin
        while (refill.size() > (cm_rsp_valid && !refill_taken ? 1 : 0)) begin
          void'(refill.pop_back());
        end
        refill.push_back({1'b1, 128'd0});
        await_resync = 1'b0;
        resyncs++;
      end
      default: begin
        fail($sformatf("context request of unknown kind %0d", cm_req_kind));
      end
    endcase
  endtask

  always @(posedge clk) begin
    refill_taken = cm_rsp_valid && cm_rsp_ready === 1'b1;
    if (refill_taken) begin
      void'(refill.pop_front());
    end
    if (!rst_n) begin
      await_resync = 1'b1;
    end else if (cm_req_valid === 1'b1) begin
      manager_request();
    end
    if (refill.size() != 0) begin
      cm_rsp_valid <= 1'b1;
      cm_rsp_sync <= refill[0][128];
      cm_rsp_data <= refill[0][127:0];
    end else begin
      cm_rsp_valid <= 1'b0;
    end
  end

  // Egress monitor
  int     statuses [RECORDS] = '{0, 0};
  int     verdicts [RECORDS] = '{-1, -1};
  longint status_cycle [RECORDS] = '{-1, -1};
  int     tx_beats = 0;

  always @(posedge clk) begin
    int record;
    int kind;
    if (tx_valid === 1'b1) begin
      tx_beats++;
      if (tx_first === 1'b1) begin
        record = record_of(tx_data[15:0]);
        kind = int'(tx_data[19:16]);
        if ($isunknown(tx_data[63:0]) || tx_data[127:64] !== 64'd0) begin
          fail($sformatf("egress header %h at cycle %0d", tx_data, cycle));
        end else if (record < 0) begin
          fail($sformatf("egress segment of unknown connection %04h", tx_data[15:0]));
        end else if (kind == 1) begin
          statuses[record]++;
          verdicts[record] = int'(tx_data[23:20]);
          status_cycle[record] = cycle;
          if (tx_last !== 1'b1) begin
            fail($sformatf("status segment of %04h is longer than its header", CONN[record]));
          end
          if (tx_data[23:20] > 4'd1) begin
            fail($sformatf("status of %04h gives verdict %0d, expected good or bad record", CONN[record],
                           tx_data[23:20]));
          end
          if (tx_data[24] !== SHA_256[record] || tx_data[25] !== AES_256[record]) begin
            fail($sformatf("status of %04h names suite bits %b, the row names %b", CONN[record], tx_data[25:24],
                           {AES_256[record], SHA_256[record]}));
          end
        end else if (kind != 0 && kind != 2) begin
          fail($sformatf("egress segment of %04h has kind %0d", CONN[record], kind));
        end
      end
    end
  end

  // Ring master
  // The bench is the only master on the ring, so the first response frame answers the request.
  longint ring_response_cycle = -1;

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [47:0] request;
    bit answered;
    request = {1'b0, write, NODE, address, data};
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= request;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    answered = 1'b0;
    read_data = 'x;
    for (int wait_cycles = 0; wait_cycles < 4 && !answered; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
        ring_response_cycle = cycle;
        read_data = ring_out_data[31:0];
        if (ring_out_data[47:32] !== {1'b1, request[46:32]} || $isunknown(ring_out_data)
            || (write && ring_out_data[31:0] !== data)) begin
          fail($sformatf("ring response %h to request %h", ring_out_data, request));
        end
      end
    end
    if (!answered) begin
      fail($sformatf("no ring response to request %h", request));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  // Watchdog
  initial begin
    #(real'(WATCHDOG_CYCLES) * CLK_PERIOD);
    $display("STOP UNIT FAIL: watchdog after %0d clk cycles, %0d of %0d beats taken", WATCHDOG_CYCLES, next_beat,
             beat_data.size());
    $fatal(1, "STOP UNIT FAIL: watchdog");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] control;
    int reads;
    int flush_reads;
    int resyncs_before;
    longint idle_cycle;
    longint reset_cycle;
    bit done;

    build_traffic();

    // Resets
    #(0.1);
    jtag_trst_n = 1'b0;
    #(20.0 * CLK_PERIOD + 0.2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_cycle = cycle;
    #(RING_PERIOD);
    jtag_trst_n = 1'b1;

    // Traffic from the first cycle out of reset
    sending = 1'b1;
    $display("tlsrx_stop_interleave_tb: %0d beats offered, connection %04h on lane 0 and %04h on lane 1",
             beat_data.size(), CONN[0], CONN[1]);

    // Stop as soon as the first descriptor of B is taken
    wait (b_descriptor_cycle >= 0);
    ring_write(REG_CONTROL, 32'h0);
    @(posedge clk);
    $display("tlsrx_stop_interleave_tb: B's first descriptor taken at cycle %0d, CONTROL write answered at cycle %0d",
             b_descriptor_cycle - reset_cycle, ring_response_cycle - reset_cycle);
    if (after_b_cycle >= 0 && after_b_cycle <= ring_response_cycle) begin
      fail($sformatf("case not reached: a beat after B's first descriptor was taken at cycle %0d, %s",
                     after_b_cycle - reset_cycle, "before the CONTROL write was answered"));
      $fatal(1, "STOP UNIT FAIL: case not reached");
    end

    // Wait for every beat, both statuses and an idle core
    done = 1'b0;
    reads = 0;
    status = '0;
    while (!done && reads < STATUS_READS) begin
      ring_read(REG_STATUS, status);
      reads++;
      if (status[3:0] === 4'b0100 && next_beat == beat_data.size() && statuses[0] != 0 && statuses[1] != 0) begin
        done = 1'b1;
      end
    end
    idle_cycle = ring_response_cycle;
    if (!done) begin
      if (next_beat != beat_data.size() || status[3:0] !== 4'b0100) begin
        fail($sformatf("beats never taken: %0d of %0d left after %0d STATUS reads, STATUS bits 3 to 0 %b",
                       beat_data.size() - next_beat, beat_data.size(), reads, status[3:0]));
      end else begin
        fail($sformatf("core idle, but %0d status segments of %04h and %0d of %04h", statuses[0], CONN[0],
                       statuses[1], CONN[1]));
      end
      $fatal(1, "STOP UNIT FAIL with %0d errors", errors);
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (statuses[record] != 1) begin
        fail($sformatf("%0d status segments of %04h, expected one", statuses[record], CONN[record]));
      end
      if (fetches[record] != 1) begin
        fail($sformatf("%0d fetches of %04h, expected one", fetches[record], CONN[record]));
      end
    end
    $display("tlsrx_stop_interleave_tb: the beat after B's first descriptor taken at cycle %0d",
             after_b_cycle - reset_cycle);
    $display("tlsrx_stop_interleave_tb: core idle at cycle %0d after %0d STATUS reads, statuses at cycles %0d and %0d",
             idle_cycle - reset_cycle, reads, status_cycle[0] - reset_cycle, status_cycle[1] - reset_cycle);

    // Flush, then each entry is written back with the number after its record
    ring_write(REG_INVALIDATE, 32'h8000_0000);
    flush_reads = 1;
    ring_read(REG_STATUS, status);
    while (status[0] !== 1'b0 && flush_reads < FLUSH_READS) begin
      ring_read(REG_STATUS, status);
      flush_reads++;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("flush still busy after %0d STATUS reads, STATUS %h", flush_reads, status));
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (write_back_seq[record] != longint'(FIRST_SEQ[record] + 1)) begin
        fail($sformatf("flush wrote back %0d for %04h, expected %0d", write_back_seq[record], CONN[record],
                       FIRST_SEQ[record] + 1));
      end
    end

    // Core reset at its minimum length, away from the clock edges
    resyncs_before = resyncs;
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    $display("tlsrx_stop_interleave_tb: flush done, core reset at cycle %0d", cycle - reset_cycle);

    // The busy bits fall within 8 ring cycles after the core leaves reset
    repeat (3) @(posedge clk);
    repeat (10) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0100) begin
      fail($sformatf("STATUS bits 3 to 0 %b after the core reset, expected 0100", status[3:0]));
    end
    if (resyncs != resyncs_before + 1) begin
      fail($sformatf("%0d resync requests after the core reset, expected one", resyncs - resyncs_before));
    end

    // CONTROL is a ring register, so the core reset leaves it at 0 until it is written
    ring_read(REG_CONTROL, control);
    if (control !== 32'h0) begin
      fail($sformatf("CONTROL reads %h after the core reset, expected 0 as written before it", control));
    end
    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_CONTROL, control);
    if (control !== 32'h1) begin
      fail($sformatf("CONTROL reads %h after dispatch was enabled again, expected 1", control));
    end

    if (errors != 0) begin
      $fatal(1, "STOP UNIT FAIL with %0d errors", errors);
    end
    $display("UNIT PASS stop with interleaved lanes: core idle at cycle %0d, %0d beats taken, %0d STATUS reads",
             idle_cycle - reset_cycle, next_beat, reads);
    $finish;
  end

endmodule
