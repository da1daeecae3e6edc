// Context cache. 256 sets, direct mapped on conn_id[7:0], each row in four 256x256 SRAMs with the tag and the next
// sequence number in SRAM 3 and a valid flop per set. Every operation passes a two-stage pipeline: S0 grants one
// SRAM access a cycle (sequence write, refill write, retry, lookup, invalidate step, in that order) and S1 decides
// on the read data. A lookup or invalidate step waits while S1 holds its set, while its set is held by a miss, and
// while the cache discards the manager's beats after a core reset.

module tlsrx_ctx_cache (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // dispatcher
  input  logic          lookup_valid,
  output logic          lookup_ready,
  input  logic [15:0]   lookup_conn,
  output logic          row_valid,
  output logic [1023:0] row_data,

  // ring commands
  input  logic          inv_valid,
  output logic          inv_ready,
  input  logic [15:0]   inv_conn,
  input  logic          inv_all,
  output logic          inv_done,

  // context manager
  output logic          cm_req_valid,
  input  logic          cm_req_ready,
  output logic [1:0]    cm_req_kind,
  output logic [15:0]   cm_req_conn,
  output logic          cm_req_wb_valid,
  output logic [15:0]   cm_req_wb_conn,
  output logic [63:0]   cm_req_wb_seq,
  input  logic          cm_rsp_valid,
  output logic          cm_rsp_ready,
  input  logic          cm_rsp_sync,
  input  logic [127:0]  cm_rsp_data,

  // status
  output logic          any_valid,
  output logic          cache_miss,

  // BIST port of the four SRAMs
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [255:0]  bist_wdata,
  output logic [1023:0] bist_rdata
);

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_RETRY,
    OP_INVALIDATE,
    OP_FLUSH
  } operation_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SINGLE,
    WALK_FLUSH,
    WALK_DRAINING
  } walk_t;

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_WRITE_BACK = 2'd1;
  localparam logic [1:0] KIND_RESYNC = 2'd2;

  // request to the manager: kind, conn, wb_valid, wb_conn, wb_seq, walker
  localparam int REQUEST_BITS = 100;

  // valid flops
  logic [255:0]              valid;

  // S1
  logic                      s1_full;
  logic                      s1_valid;
  operation_t                s1_kind;
  logic [7:0]                s1_set;
  logic [7:0]                s1_tag;

  // sequence write
  logic                      seq_full;
  logic [7:0]                seq_set;
  logic [255:0]              seq_word;

  // miss and refill
  logic                      hold;
  logic [7:0]                hold_set;
  logic [7:0]                hold_tag;
  logic                      retry;
  logic [3:0]                beats;
  logic [127:0]              low_beat_lower;
  logic [127:0]              low_beat_upper;
  logic                      refill_full;
  logic [1:0]                refill_word;
  logic [127:0]              refill_high_lower;
  logic [127:0]              refill_high_upper;

  // requests and resync
  logic                      request_valid;
  logic                      request_next_valid;
  logic [REQUEST_BITS-1:0]   request_head;
  logic [REQUEST_BITS-1:0]   request_next;
  logic                      discarding;
  logic                      resync_accepted;

  // walker
  walk_t                     walk;
  logic [7:0]                walk_tag;
  logic [7:0]                walk_set;
  logic                      walk_in_s1;

  // manager beat at the port
  logic                      beat_valid;
  logic                      beat_sync;
  logic [127:0]              beat_data;

  // SRAM ports
  logic [3:0]                ram_ce;
  logic [3:0]                ram_we;
  logic [7:0]                ram_addr;
  logic [255:0]              ram_wdata_lower;
  logic [255:0]              ram_wdata_upper;
  logic [255:0]              ram_wdata3;
  logic [1023:0]             ram_rdata;
  logic [255:0]              word3;

  // S0
  logic                      s1_lookup;
  logic                      lookup_stalled;
  logic                      retry_stalled;
  logic                      walk_stalled;
  logic                      walk_wanted;
  logic                      walker_in_fifo;
  logic                      grant_seq;
  logic                      grant_refill;
  logic                      grant_retry;
  logic                      grant_lookup;
  logic                      grant_walk;
  logic                      grant_read;

  // S1 decisions
  logic                      set_valid;
  logic                      tag_equal;
  logic                      hit;
  logic                      miss;
  logic                      match;
  logic [63:0]               next_seq;

  // request FIFO
  logic                      push;
  logic                      pop;
  logic                      advance;
  logic [REQUEST_BITS-1:0]   push_request;

  // refill beats
  logic                      take_data;

  // BIST and SRAMs
  assign bist_rdata = ram_rdata;
  assign word3 = ram_rdata[1023:768];

  tlsrx_sram_256x256 u_ctx0 (
    .clk         (clk),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr),
    .wdata       (ram_wdata_lower),
    .rdata       (ram_rdata[255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .test_mode   (test_mode)
  );

  tlsrx_sram_256x256 u_ctx1 (
    .clk         (clk),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr),
    .wdata       (ram_wdata_lower),
    .rdata       (ram_rdata[511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .test_mode   (test_mode)
  );

  tlsrx_sram_256x256 u_ctx2 (
    .clk         (clk),
    .ce          (ram_ce[2]),
    .we          (ram_we[2]),
    .addr        (ram_addr),
    .wdata       (ram_wdata_upper),
    .rdata       (ram_rdata[767:512]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .test_mode   (test_mode)
  );

  tlsrx_sram_256x256 u_ctx3 (
    .clk         (clk),
    .ce          (ram_ce[3]),
    .we          (ram_we[3]),
    .addr        (ram_addr),
    .wdata       (ram_wdata3),
    .rdata       (ram_rdata[1023:768]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .test_mode   (test_mode)
  );

  // S0 stalls
  assign s1_lookup = s1_kind == OP_LOOKUP || s1_kind == OP_RETRY;
  assign lookup_stalled = discarding || (s1_full && s1_set == lookup_conn[7:0]) || (hold && hold_set == lookup_conn[7:0]);
  assign retry_stalled = discarding || (s1_full && s1_set == hold_set);
  assign walk_wanted = (walk == WALK_SINGLE || walk == WALK_FLUSH) && !walk_in_s1 && !walker_in_fifo;
  assign walk_stalled = discarding || (s1_full && s1_set == walk_set) || (hold && hold_set == walk_set);

  // S0 grant, one SRAM access a cycle
  assign grant_seq = seq_full;
  assign grant_refill = !seq_full && refill_full;
  assign grant_retry = !seq_full && !refill_full && retry && !retry_stalled;
  assign grant_lookup = rst_n && !seq_full && !refill_full && !retry && lookup_valid && !lookup_stalled;
  assign grant_walk = !seq_full && !refill_full && !grant_retry && !grant_lookup && walk_wanted && !walk_stalled;
  assign grant_read = grant_retry || grant_lookup || grant_walk;
  assign lookup_ready = grant_lookup;

  always_comb begin
    ram_ce = '0;
    ram_we = '0;
    ram_addr = lookup_conn[7:0];
    if (grant_seq) begin
      ram_ce[3] = 1'b1;
      ram_we[3] = 1'b1;
      ram_addr = seq_set;
    end else if (grant_refill) begin
      ram_ce[refill_word] = 1'b1;
      ram_we[refill_word] = 1'b1;
      ram_addr = hold_set;
    end else if (grant_read) begin
      ram_ce = 4'b1111;
      if (grant_retry) begin
        ram_addr = hold_set;
      end else if (grant_walk) begin
        ram_addr = walk_set;
      end
    end
  end

  assign ram_wdata_lower = {refill_high_lower, low_beat_lower};
  assign ram_wdata_upper = {refill_high_upper, low_beat_upper};
  assign ram_wdata3 = seq_full ? seq_word : ram_wdata_upper;

  // S1 decisions on the read data
  assign set_valid = s1_valid;
  assign tag_equal = word3[79:72] == s1_tag;
  assign hit = s1_full && s1_lookup && set_valid && tag_equal;
  assign miss = s1_full && s1_lookup && !(set_valid && tag_equal);
  assign match = s1_full && !s1_lookup && set_valid && (s1_kind == OP_FLUSH || tag_equal);
  // Number plus one, as eight byte increments whose carries come from the bytes below being all ones
  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      next_seq[8*i +: 8] = word3[8*i +: 8] + {7'd0, carry};
      carry = carry & (word3[8*i +: 8] == 8'hff);
    end
  end

  assign row_valid = hit;
  assign row_data = ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_full <= 1'b0;
      s1_kind <= OP_LOOKUP;
    end else begin
      s1_full <= grant_read;
      if (grant_retry) begin
        s1_kind <= OP_RETRY;
      end else if (grant_lookup) begin
        s1_kind <= OP_LOOKUP;
      end else if (grant_walk) begin
        s1_kind <= walk == WALK_SINGLE ? OP_INVALIDATE : OP_FLUSH;
      end
    end
  end

  // The set's valid flop is read at the grant, one look-up for each source so that the grant does not feed the
  // 256-way select, and carried into S1. No update can reach the flop in between: S0 makes no refill write in a
  // read's cycle, and the stalls keep the operation in S1 off the set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (grant_retry) begin
      s1_valid <= valid[hold_set];
    end else if (grant_lookup) begin
      s1_valid <= valid[lookup_conn[7:0]];
    end else if (grant_walk) begin
      s1_valid <= valid[walk_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_set <= '0;
      s1_tag <= '0;
    end else if (grant_retry) begin
      s1_set <= hold_set;
      s1_tag <= hold_tag;
    end else if (grant_lookup) begin
      s1_set <= lookup_conn[7:0];
      s1_tag <= lookup_conn[15:8];
    end else if (grant_walk) begin
      s1_set <= walk_set;
      s1_tag <= walk_tag;
    end
  end

  // Valid flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (miss || match) begin
        valid[s1_set] <= 1'b0;
      end
      if (grant_refill && refill_word == 2'd3) begin
        valid[hold_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= valid != '0;
    end
  end

  // Sequence write after a hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_full <= 1'b0;
      seq_set <= '0;
    end else begin
      seq_full <= hit;
      if (hit) begin
        seq_set <= s1_set;
      end
    end
  end

  // The word is taken from every lookup in S1 and used only after a hit.
  always_ff @(posedge clk) begin
    if (s1_full && s1_lookup) begin
      seq_word <= {word3[255:64], next_seq};
    end
  end

  // Hold from a miss to its retry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_set <= '0;
      hold_tag <= '0;
      retry <= 1'b0;
      beats <= '0;
      cache_miss <= 1'b0;
    end else begin
      cache_miss <= miss && s1_kind == OP_LOOKUP;
      if (miss) begin
        hold <= 1'b1;
        hold_set <= s1_set;
        hold_tag <= s1_tag;
        beats <= '0;
      end else if (hit && s1_kind == OP_RETRY) begin
        hold <= 1'b0;
        beats <= '0;
      end else if (take_data) begin
        beats <= beats + 1'b1;
      end
      if (grant_refill && refill_word == 2'd3) begin
        retry <= 1'b1;
      end else if (grant_retry) begin
        retry <= 1'b0;
      end
    end
  end

  // Manager beats, registered at the port
  assign cm_rsp_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sync <= cm_rsp_sync;
    beat_data <= cm_rsp_data;
  end

  assign take_data = beat_valid && !discarding && !beat_sync && hold && beats < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      refill_full <= 1'b0;
      refill_word <= '0;
    end else begin
      if (beat_valid && discarding && beat_sync && resync_accepted) begin
        discarding <= 1'b0;
      end
      refill_full <= (refill_full && !grant_refill) || (take_data && beats[0]);
      if (take_data && beats[0]) begin
        refill_word <= beats[2:1];
      end
    end
  end

  // The refill word has a copy for SRAMs 0 and 1 and one for SRAMs 2 and 3, so that each can stand beside its pair
  // of SRAMs and only the 128-bit beat crosses an SRAM to reach it
  always_ff @(posedge clk) begin
    if (take_data && !beats[0]) begin
      low_beat_lower <= beat_data;
      low_beat_upper <= beat_data;
    end
    if (take_data && beats[0]) begin
      refill_high_lower <= beat_data;
      refill_high_upper <= beat_data;
    end
  end

  // Request FIFO of two registers. The head is the cm_req port register, and the port's ready input drives only
  // its load enable. The stalls allow at most one request from the lookups and one from the walker.
  assign cm_req_valid = request_valid && rst_n;
  assign pop = cm_req_valid && cm_req_ready;
  assign advance = cm_req_ready || !request_valid;
  assign push = miss || match;
  assign walker_in_fifo = (request_valid && request_head[0]) || (request_next_valid && request_next[0]);
  assign {cm_req_kind, cm_req_conn, cm_req_wb_valid, cm_req_wb_conn, cm_req_wb_seq} = request_head[REQUEST_BITS-1:1];

  always_comb begin
    if (miss) begin
      push_request = {KIND_FETCH, s1_tag, s1_set, set_valid, set_valid ? {word3[79:72], s1_set} : 16'd0,
                      set_valid ? word3[63:0] : 64'd0, 1'b0};
    end else begin
      push_request = {KIND_WRITE_BACK, 16'd0, 1'b1, word3[79:72], s1_set, word3[63:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b1;
      request_head <= {KIND_RESYNC, 98'd0};
      request_next_valid <= 1'b0;
      request_next <= '0;
      resync_accepted <= 1'b0;
    end else begin
      if (pop && request_head[REQUEST_BITS-1 -: 2] == KIND_RESYNC) begin
        resync_accepted <= 1'b1;
      end
      if (advance) begin
        request_valid <= request_next_valid || push;
        request_next_valid <= request_next_valid && push;
        if (request_next_valid || push) begin
          request_head <= request_next_valid ? request_next : push_request;
        end
      end else if (push) begin
        request_next_valid <= 1'b1;
      end
      // The second register takes S1's request whenever it is free, so only its valid flag waits for the S1
      // decision and the port's ready
      if (s1_full && !request_next_valid) begin
        request_next <= push_request;
      end
    end
  end

  // Invalidate walker
  assign inv_ready = walk == WALK_IDLE && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      walk_tag <= '0;
      walk_set <= '0;
      walk_in_s1 <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      if (grant_walk) begin
        walk_in_s1 <= 1'b1;
      end
      case (walk)
        WALK_IDLE: begin
          if (inv_valid) begin
            walk <= inv_all ? WALK_FLUSH : WALK_SINGLE;
            walk_tag <= inv_conn[15:8];
            walk_set <= inv_all ? 8'd0 : inv_conn[7:0];
          end
        end
        WALK_SINGLE, WALK_FLUSH: begin
          if (s1_full && !s1_lookup) begin
            walk_in_s1 <= 1'b0;
            if (walk == WALK_SINGLE || s1_set == 8'd255) begin
              walk <= WALK_DRAINING;
            end else begin
              walk_set <= s1_set + 1'b1;
            end
          end
        end
        default: begin
          if (!walker_in_fifo) begin
            walk <= WALK_IDLE;
            inv_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
