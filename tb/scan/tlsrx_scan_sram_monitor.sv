// SRAM enables during the scan shift check, bound to every SRAM model of the netlist

// Totals over every SRAM
package tlsrx_scan_sram_tally;

  int models = 0;
  int enabled = 0;
  int written = 0;
  int unknown = 0;

endpackage

module tlsrx_scan_sram_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  localparam int REPORTED_ACCESSES = 1;

  int edges = 0;
  int reported = 0;

  initial begin
    tlsrx_scan_sram_tally::models++;
  end

  // Pins as the macro takes them at its clock edge
  always @(posedge clk) begin
    logic enable;
    logic write;

    edges++;
    enable = $sampled(ce_in);
    write = $sampled(we_in);
    if (enable === 1'b1) begin
      tlsrx_scan_sram_tally::enabled++;
    end
    if (write === 1'b1) begin
      tlsrx_scan_sram_tally::written++;
    end
    if ($isunknown({enable, write})) begin
      tlsrx_scan_sram_tally::unknown++;
    end
    if ({enable, write} !== 2'b00 && reported < REPORTED_ACCESSES) begin
      $display("SCAN SRAM access at clock edge %0d in %m: ce_in %b, we_in %b", edges, enable, write);
      reported++;
    end
  end

endmodule
