// SRAM enables while the testbench holds test_mode high, checked at every SRAM model
`timescale 1ns/1ps

package tlsrx_tb_sram_watch_counts;
  int models = 0;
  int sampled_models = 0;
  int accessed_models = 0;
  longint samples = 0;
  longint accesses = 0;
  bit reported = 1'b0;
endpackage

// Bound to the SRAM model modules by name, so that it finds all 20 whatever the hierarchy, in RTL and in netlists
module tlsrx_tb_sram_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  bit sampled = 1'b0;
  bit accessed = 1'b0;

  initial begin
    tlsrx_tb_sram_watch_counts::models++;
  end

  // Enables sampled at each SRAM clock edge
  always @(posedge clk) begin
    if (tlsrx_tb.test_mode === 1'b1) begin
      tlsrx_tb_sram_watch_counts::samples++;
      if (!sampled) begin
        tlsrx_tb_sram_watch_counts::sampled_models++;
      end
      sampled = 1'b1;
      if (ce_in !== 1'b0 || we_in !== 1'b0) begin
        tlsrx_tb_sram_watch_counts::accesses++;
        if (!accessed) begin
          tlsrx_tb_sram_watch_counts::accessed_models++;
        end
        accessed = 1'b1;
        $error("sram_watch: ce_in %b we_in %b with test_mode high at cycle %0d", ce_in, we_in, tlsrx_tb.cycle);
      end
    end
  end

  // One summary line, from whichever instance ends first
  final begin
    if (!tlsrx_tb_sram_watch_counts::reported) begin
      tlsrx_tb_sram_watch_counts::reported = 1'b1;
      $display("sram_watch: %0d accesses at %0d of %0d SRAM models, %0d sampled in %0d samples with test_mode high",
               tlsrx_tb_sram_watch_counts::accesses, tlsrx_tb_sram_watch_counts::accessed_models,
               tlsrx_tb_sram_watch_counts::models, tlsrx_tb_sram_watch_counts::sampled_models,
               tlsrx_tb_sram_watch_counts::samples);
      if (tlsrx_tb_sram_watch_counts::models != 20) begin
        $error("sram_watch: %0d SRAM models found, expected 20", tlsrx_tb_sram_watch_counts::models);
      end
      if (tlsrx_tb_sram_watch_counts::samples != 0 && tlsrx_tb_sram_watch_counts::sampled_models != 20) begin
        $error("sram_watch: %0d of 20 SRAM models sampled with test_mode high",
               tlsrx_tb_sram_watch_counts::sampled_models);
      end
    end
  end

endmodule

bind fakeram_256x64 tlsrx_tb_sram_watch u_sram_watch (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram7_256x256 tlsrx_tb_sram_watch u_sram_watch (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
