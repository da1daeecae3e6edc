// Staging and plaintext SRAM with its BIST multiplexer
module tlsrx_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        test_mode
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // BIST port select
  // Scan shift and capture load test data into the flops behind ce and we, so both are held low while test_mode is
  // high to keep the SRAM from being read and written at random on every clock.
  assign ram_ce    = !test_mode && (bist_active ? bist_ce : ce);
  assign ram_we    = !test_mode && (bist_active ? bist_we : we);
  assign ram_addr  = bist_active ? bist_addr  : addr;
  assign ram_wdata = bist_active ? bist_wdata : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
