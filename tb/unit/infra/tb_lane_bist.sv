// Stand-in for a lane's BIST engine behind registered lane ports
module tb_lane_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  output logic       bist_done,
  output logic [3:0] bist_fail
);

  logic            start_q;
  logic            active;
  logic            done;
  logic [3:0]      fail;
  logic            mem_ce;
  logic            mem_we;
  logic [7:0]      mem_addr;
  logic [63:0]     mem_wdata;
  logic [4*64-1:0] mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q   <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      start_q   <= bist_start;
      bist_done <= done;
      bist_fail <= fail;
    end
  end

  tlsrx_march #(.WIDTH(64), .COUNT(4)) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_q),
    .active    (active),
    .done      (done),
    .fail      (fail),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  for (genvar k = 0; k < 4; k++) begin : g_sram
    tlsrx_sram_256x64 u_sram (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (mem_rdata[k*64 +: 64]),
      .bist_active (active),
      .bist_ce     (mem_ce),
      .bist_we     (mem_we),
      .bist_addr   (mem_addr),
      .bist_wdata  (mem_wdata),
      .test_mode   (1'b0)
    );
  end

endmodule
