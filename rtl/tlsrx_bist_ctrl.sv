// Memory BIST control. A start request from the TAP holds off the dispatcher, and eight cycles
// later the run starts only if the core is idle and no cache entry is valid. A run starts the
// four lanes' engines and the context cache's own engine together and ends when all five are
// done, with the 20-bit fail map. The TAP's status handshake reads a held copy of the status.
module tlsrx_bist_ctrl (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          start_req,
  output logic          start_ack,
  input  logic          status_req,
  output logic          status_ack,
  output logic [23:0]   status_data,
  input  logic          core_idle,
  input  logic          cache_empty,
  output logic          bist_running,
  output logic [3:0]    lane_bist_start,
  input  logic [3:0]    lane_bist_done,
  input  logic [15:0]   lane_bist_fail,
  output logic          cache_bist_active,
  output logic          cache_bist_ce,
  output logic          cache_bist_we,
  output logic [7:0]    cache_bist_addr,
  output logic [255:0]  cache_bist_wdata,
  input  logic [1023:0] cache_bist_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  settle;
  logic        start_req_sync;
  logic        start_req_late;
  logic        status_req_sync;
  logic        start_request;
  logic        core_idle_q;
  logic        cache_empty_q;
  logic [3:0]  lane_done_q;
  logic [15:0] lane_fail_q;
  logic        cache_start;
  logic        cache_done;
  logic [3:0]  cache_fail;
  logic [4:0]  engine_done;
  logic [4:0]  engine_restarted;
  logic        refused;
  logic        done;
  logic [19:0] fail_map;
  logic [23:0] live_status;

  // Start request crossing
  // The synchronizer and the acknowledge reset high, so a request that is in flight across a
  // core reset is acknowledged without being run. The request, which the TAP raises on the
  // falling edge of TCK, passes a third stage before it holds the dispatcher, so a descriptor
  // offered in the two cycles after that edge is still taken and its start refused.
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_req),
    .q     (start_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_req_late <= 1'b1;
      start_ack      <= 1'b1;
    end else begin
      start_req_late <= start_req_sync;
      start_ack      <= start_req_late;
    end
  end

  assign start_request = start_req_late && !start_ack;

  // Engine inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle_q   <= 1'b0;
      cache_empty_q <= 1'b0;
      lane_done_q   <= '0;
    end else begin
      core_idle_q   <= core_idle;
      cache_empty_q <= cache_empty;
      lane_done_q   <= lane_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_fail_q <= lane_bist_fail;
  end

  assign engine_done = {cache_done, lane_done_q};

  // Run control
  // An engine counts as finished only after its done has been seen low since the start,
  // because a lane lowers its done a few cycles after the start pulse.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state            <= IDLE;
      settle           <= '0;
      bist_running     <= 1'b0;
      lane_bist_start  <= '0;
      cache_start      <= 1'b0;
      engine_restarted <= '0;
      refused          <= 1'b0;
      done             <= 1'b0;
      fail_map         <= '0;
    end else begin
      lane_bist_start <= '0;
      cache_start     <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state        <= CHECK;
            settle       <= '1;
            bist_running <= 1'b1;
            refused      <= 1'b0;
          end
        end
        CHECK: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            if (core_idle_q && cache_empty_q) begin
              state            <= RUN;
              lane_bist_start  <= '1;
              cache_start      <= 1'b1;
              engine_restarted <= '0;
              done             <= 1'b0;
              fail_map         <= '0;
            end else begin
              state        <= IDLE;
              bist_running <= 1'b0;
              refused      <= 1'b1;
            end
          end
        end
        RUN: begin
          engine_restarted <= engine_restarted | ~engine_done;
          if (start_request) begin
            refused <= 1'b1;
          end
          if ((&engine_restarted) && (&engine_done)) begin
            state        <= IDLE;
            bist_running <= 1'b0;
            done         <= 1'b1;
            fail_map     <= {cache_fail, lane_fail_q};
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Context cache engine
  tlsrx_march #(.WIDTH(256), .COUNT(4)) u_march (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (cache_start),
    .active    (cache_bist_active),
    .done      (cache_done),
    .fail      (cache_fail),
    .mem_ce    (cache_bist_ce),
    .mem_we    (cache_bist_we),
    .mem_addr  (cache_bist_addr),
    .mem_wdata (cache_bist_wdata),
    .mem_rdata (cache_bist_rdata)
  );

  // Status, bit 23 down to 0
  assign live_status = {state == RUN, refused, done && (fail_map == '0), done, fail_map};

  // Status crossing
  // status_data follows the live status only while no handshake is in progress, so it is
  // stable from before status_ack rises until the TAP has taken it. It has no reset, because
  // a reset in the middle of a handshake must not change it.
  tlsrx_sync2 #(.RESET_VALUE(1'b1)) u_status_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b1;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_req_sync && !status_ack) begin
      status_data <= live_status;
    end
  end

endmodule
