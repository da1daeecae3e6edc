// Record dispatcher. It parses each descriptor on the receive stream, keeps one open record per lane, fetches the
// context row of a record's first segment from the cache and sends it on the lane's ctx_ port, then passes the
// segment on rec_ as two 64-bit beats per 128-bit beat. Descriptors that break the sender rules are counted as
// protocol errors; an aborted record is completed to its lane with zero filler blocks under descriptors marked
// fail, so the lane always sees whole records.

module tlsrx_dispatch (
  input  logic          clk,
  input  logic          rst_n,

  // receive stream
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic          rx_first,
  input  logic          rx_last,
  input  logic [127:0]  rx_data,

  // control and status
  input  logic          dispatch_enable,
  input  logic          bist_running,
  input  logic [3:0]    record_end,
  output logic          idle,
  output logic          protocol_error,

  // context cache
  output logic          lookup_valid,
  input  logic          lookup_ready,
  output logic [15:0]   lookup_conn,
  input  logic          row_valid,
  input  logic [1023:0] row_data,

  // lanes
  output logic [3:0]    rec_valid,
  input  logic [3:0]    rec_ready,
  output logic [3:0]    ctx_valid,
  input  logic [3:0]    ctx_ready,
  output logic [63:0]   lane_data
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    COMPARE,
    DECIDE,
    FILL,
    LOOKUP,
    ROW,
    CONTEXT,
    BEAT
  } state_t;

  localparam logic [15:0] LENGTH_MIN = 16'd32;
  localparam logic [15:0] LENGTH_MAX = 16'd18432;

  // receive queue
  logic          head_valid;
  logic          head_first;
  logic          head_last;
  logic [127:0]  head_data;
  logic          head_pop;
  logic          take_descriptor;

  // control
  state_t        state;
  logic [3:0]    open;
  logic [3:0]    drop;
  logic [2:0]    outstanding [4];
  logic          resume;
  logic          ended;
  logic          short_counted;
  logic          half;
  logic          descriptor_sent;
  logic          beat_real;
  logic          error_pulse;

  // descriptor
  logic [15:0]   descriptor_conn;
  logic          descriptor_first;
  logic          descriptor_last;
  logic [6:0]    descriptor_blocks;
  logic [39:0]   descriptor_header;
  logic [15:0]   descriptor_length;
  logic [1:0]    lane;

  // per-lane record state
  logic [15:0]   open_conn [4];
  logic [11:0]   open_left [4];
  logic [15:0]   drop_conn [4];

  // checks
  logic          check_open;
  logic          check_match;
  logic          check_drop_match;
  logic          check_length_ok;
  logic [11:0]   check_open_left;
  logic          check_blocks_bad;
  logic          check_short;
  logic [6:0]    check_take;
  logic [6:0]    check_need_capped;
  logic [11:0]   check_left_normal;
  logic [11:0]   check_left_abort;
  logic [11:0]   check_need;
  logic [6:0]    blocks_capped;
  logic          abort;

  // segment to the lane
  logic [1:0]    segment_lane;
  logic [15:0]   segment_conn;
  logic          segment_fail;
  logic [63:0]   segment_low;
  logic [63:0]   segment_high;
  logic [6:0]    segment_beats;
  logic [6:0]    segment_real;
  logic [11:0]   filler_left;
  logic [6:0]    filler_blocks;

  // context row
  logic [1023:0] row;
  logic          row_capture;
  logic [3:0]    context_count;

  // lane port
  logic          push_valid;
  logic          push_ready;
  logic          push_context;
  logic [63:0]   push_data;
  logic          push;
  logic          take_real;

  // Receive port and queue
  tlsrx_top_port_in #(
    .WIDTH (130),
    .DEPTH (2)
  ) u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (rx_valid),
    .port_ready (rx_ready),
    .port_data  ({rx_first, rx_last, rx_data}),
    .head_valid (head_valid),
    .head_data  ({head_first, head_last, head_data}),
    .head_pop   (head_pop)
  );

  assign lane = descriptor_conn[1:0];
  assign descriptor_length = {descriptor_header[31:24], descriptor_header[39:32]};

  // Checks on the registered descriptor, the lane's state in CHECK and the block counts in COMPARE
  assign blocks_capped = descriptor_blocks[6] ? 7'd64 : descriptor_blocks;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      check_open <= open[lane];
      check_match <= open_conn[lane] == descriptor_conn;
      check_drop_match <= drop[lane] && drop_conn[lane] == descriptor_conn;
      check_length_ok <= descriptor_length[3:0] == 4'd0 && descriptor_length >= LENGTH_MIN
                         && descriptor_length <= LENGTH_MAX;
      check_open_left <= open_left[lane];
      check_need <= descriptor_first ? descriptor_length[15:4] : open_left[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      check_blocks_bad <= descriptor_blocks == 7'd0 || descriptor_blocks > 7'd64 || 12'(descriptor_blocks) > check_need;
      check_short <= descriptor_last && 12'(descriptor_blocks) < check_need;
      check_take <= 12'(blocks_capped) > check_need ? check_need[6:0] : blocks_capped;
      check_need_capped <= check_need > 12'd64 ? 7'd64 : check_need[6:0];
      check_left_normal <= check_need - 12'(descriptor_blocks);
      check_left_abort <= check_need > 12'd64 ? check_need - 12'd64 : 12'd0;
    end
  end

  assign abort = check_blocks_bad || check_short;

  // Dispatch sequence
  // With dispatch disabled, later segments of records in flight still pass, so that those records end and the core
  // can go idle for a planned reset or an MBIST run. A first segment waits only while no record is open: with lanes
  // interleaved the sender may have put it on the port ahead of an open record's remaining segments, and holding it
  // would hold those too.
  assign take_descriptor = head_valid && head_first && !bist_running && (dispatch_enable || !head_data[16]
                                                                          || open != '0);
  assign filler_blocks = filler_left > 12'd64 ? 7'd64 : filler_left[6:0];
  assign take_real = segment_real != 7'd0 && !ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      open <= '0;
      drop <= '0;
      resume <= 1'b0;
      ended <= 1'b0;
      short_counted <= 1'b0;
      half <= 1'b0;
      descriptor_sent <= 1'b0;
      beat_real <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (take_descriptor) begin
            ended <= head_last;
            state <= CHECK;
          end
        end

        CHECK: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          resume <= 1'b0;
          if (descriptor_first && check_open) begin
            // A first segment on a lane with an open record: complete the open record, then check again
            error_pulse <= 1'b1;
            open[lane] <= 1'b0;
            resume <= 1'b1;
            state <= FILL;
          end else if (descriptor_first && !check_length_ok) begin
            error_pulse <= 1'b1;
            if (!descriptor_last) begin
              drop[lane] <= 1'b1;
            end
            state <= IDLE;
          end else if (descriptor_first || (check_open && check_match)) begin
            error_pulse <= abort;
            open[lane] <= !abort && check_left_normal != 12'd0;
            state <= descriptor_first ? LOOKUP : BEAT;
          end else if (check_drop_match) begin
            if (descriptor_last) begin
              drop[lane] <= 1'b0;
            end
            state <= IDLE;
          end else begin
            error_pulse <= 1'b1;
            state <= IDLE;
          end
          half <= 1'b0;
          descriptor_sent <= 1'b0;
          short_counted <= 1'b0;
        end

        FILL: begin
          half <= 1'b0;
          descriptor_sent <= 1'b0;
          short_counted <= 1'b0;
          state <= BEAT;
        end

        LOOKUP: begin
          if (lookup_ready) begin
            state <= ROW;
          end
        end

        ROW: begin
          if (row_valid) begin
            state <= CONTEXT;
          end
        end

        CONTEXT: begin
          if (push && context_count == 4'd15) begin
            state <= BEAT;
          end
        end

        BEAT: begin
          if (!descriptor_sent) begin
            // Descriptor halves
            if (push) begin
              half <= !half;
              descriptor_sent <= half;
            end
          end else if (!half) begin
            if (take_real && head_valid && head_first) begin
              // Cut short by the next descriptor
              ended <= 1'b1;
            end else if (segment_real != 7'd0 && ended && !short_counted && !segment_fail) begin
              error_pulse <= 1'b1;
              short_counted <= 1'b1;
            end else if (push) begin
              beat_real <= take_real;
              half <= 1'b1;
            end
          end else if (push) begin
            half <= 1'b0;
            if (beat_real && head_last) begin
              ended <= 1'b1;
            end
            if (segment_beats == 7'd1) begin
              if (filler_left != 12'd0) begin
                state <= FILL;
              end else if (resume) begin
                resume <= 1'b0;
                state <= CHECK;
              end else begin
                state <= IDLE;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign protocol_error = error_pulse;

  // Descriptor register
  always_ff @(posedge clk) begin
    if (state == IDLE && head_valid && head_first) begin
      descriptor_conn <= head_data[15:0];
      descriptor_first <= head_data[16];
      descriptor_last <= head_data[17];
      descriptor_blocks <= head_data[30:24];
      descriptor_header <= head_data[71:32];
    end
  end

  // Per-lane record state
  always_ff @(posedge clk) begin
    if (state == DECIDE && (descriptor_first || (check_open && check_match)) && !(descriptor_first && check_open)
        && (!descriptor_first || check_length_ok)) begin
      open_conn[lane] <= descriptor_conn;
      open_left[lane] <= check_left_normal;
    end
    if (state == DECIDE && descriptor_first && !check_open && !check_length_ok && !descriptor_last) begin
      drop_conn[lane] <= descriptor_conn;
    end
  end

  // Records on each lane from their context to the end of their egress
  for (genvar k = 0; k < 4; k++) begin : g_outstanding
    logic started;

    assign started = state == DECIDE && lane == 2'(k) && descriptor_first && !check_open && check_length_ok;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[k] <= '0;
      end else if (started && !record_end[k]) begin
        outstanding[k] <= outstanding[k] + 1'b1;
      end else if (!started && record_end[k] && outstanding[k] != '0) begin
        outstanding[k] <= outstanding[k] - 1'b1;
      end
    end
  end

  assign idle = state == IDLE && open == '0 && outstanding[0] == '0 && outstanding[1] == '0
                && outstanding[2] == '0 && outstanding[3] == '0;

  // Segment set-up
  always_ff @(posedge clk) begin
    if (state == DECIDE && descriptor_first && check_open) begin
      segment_lane <= lane;
      segment_conn <= open_conn[lane];
      filler_left <= check_open_left;
    end else if (state == DECIDE) begin
      segment_lane <= lane;
      segment_conn <= descriptor_conn;
      segment_fail <= abort;
      segment_low <= {descriptor_header[31:0], 1'b0, abort ? check_need_capped : descriptor_blocks, 5'd0, abort,
                      abort ? check_left_abort == 12'd0 : check_left_normal == 12'd0, descriptor_first,
                      descriptor_conn};
      segment_high <= {56'd0, descriptor_header[39:32]};
      segment_beats <= (abort ? check_need_capped : descriptor_blocks) + (descriptor_first ? 7'd2 : 7'd0);
      segment_real <= check_take + (descriptor_first ? 7'd2 : 7'd0);
      filler_left <= abort ? check_left_abort : 12'd0;
    end else if (state == FILL) begin
      segment_fail <= 1'b1;
      segment_low <= {32'd0, 1'b0, filler_blocks, 5'd0, 1'b1, (filler_left <= 12'd64), 1'b0, segment_conn};
      segment_high <= '0;
      segment_beats <= filler_blocks;
      segment_real <= '0;
      filler_left <= filler_left - 12'(filler_blocks);
    end else if (state == BEAT && descriptor_sent && half && push) begin
      segment_beats <= segment_beats - 1'b1;
      if (beat_real) begin
        segment_real <= segment_real - 1'b1;
      end
    end
  end

  // Context lookup and row
  assign lookup_valid = state == LOOKUP;
  assign lookup_conn = descriptor_conn;

  // The row is taken in every ROW cycle, so the hit only moves the state machine on. row_capture is a register
  // of its own because it enables 1,024 flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_capture <= 1'b0;
    end else if (state == LOOKUP && lookup_ready) begin
      row_capture <= 1'b1;
    end else if (row_valid) begin
      row_capture <= 1'b0;
    end
  end

  // Each beat sent moves the row down one word, so that each context SRAM's quarter of the row can stand beside its
  // SRAM and only the outgoing word and the word entering a quarter cross between them. The top word stays. A beat
  // is always offered in CONTEXT, so the lane port's ready alone enables the shift, not the push logic of the
  // other states.
  always_ff @(posedge clk) begin
    if (row_capture) begin
      row <= row_data;
    end else if (state == CONTEXT && push_ready) begin
      row[959:0] <= row[1023:64];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROW) begin
      context_count <= '0;
    end else if (state == CONTEXT && push) begin
      context_count <= context_count + 1'b1;
    end
  end

  // Beats toward the lane
  always_comb begin
    push_valid = 1'b0;
    push_context = 1'b0;
    push_data = '0;
    head_pop = 1'b0;
    case (state)
      IDLE: begin
        head_pop = head_valid && (!head_first || take_descriptor);
      end
      CONTEXT: begin
        push_valid = 1'b1;
        push_context = 1'b1;
        push_data = row[63:0];
      end
      BEAT: begin
        if (!descriptor_sent) begin
          push_valid = 1'b1;
          push_data = half ? segment_high : segment_low;
        end else if (!half) begin
          if (!take_real) begin
            push_valid = !(segment_real != 7'd0 && !short_counted && !segment_fail);
          end else begin
            push_valid = head_valid && !head_first;
            push_data = head_data[63:0];
          end
        end else begin
          push_valid = 1'b1;
          push_data = beat_real ? head_data[127:64] : 64'd0;
          head_pop = beat_real && push_ready;
        end
      end
      default: begin
      end
    endcase
  end

  assign push = push_valid && push_ready;

  tlsrx_dispatch_lane_port u_lane_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_context (push_context),
    .push_lane    (segment_lane),
    .push_data    (push_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .ctx_valid    (ctx_valid),
    .ctx_ready    (ctx_ready),
    .lane_data    (lane_data)
  );

endmodule
