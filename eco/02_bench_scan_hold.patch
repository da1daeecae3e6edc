diff --git a/tb/tlsrx_tb.sv b/tb/tlsrx_tb.sv
index 48c7189..ed19ade 100644
--- a/tb/tlsrx_tb.sv
+++ b/tb/tlsrx_tb.sv
@@ -1,6 +1,8 @@
 // Self-checking testbench of tlsrx_top, written from the interface specification
 `timescale 1ns/1ps
 
+`include "tlsrx_tb_sram_hold.svh"
+
 module tlsrx_tb;
 
   // Clocks and resets
diff --git a/tb/tlsrx_tb_monitor.svh b/tb/tlsrx_tb_monitor.svh
index f679dc6..91e8125 100644
--- a/tb/tlsrx_tb_monitor.svh
+++ b/tb/tlsrx_tb_monitor.svh
@@ -81,6 +81,26 @@ always @(posedge ring_clk) begin
   end
 end
 
+// SRAM enables while test_mode is high
+// The checker is bound to the SRAM models by module name, since the bench also runs on flat netlists where the
+// instance paths differ.
+int sram_models = 0;
+int scan_hold_samples = 0;
+int scan_hold_accesses = 0;
+int scan_hold_srams = 0;
+
+bind fakeram_256x64 tlsrx_tb_sram_hold u_sram_hold (
+  .clk   (clk),
+  .ce_in (ce_in),
+  .we_in (we_in)
+);
+
+bind fakeram7_256x256 tlsrx_tb_sram_hold u_sram_hold (
+  .clk   (clk),
+  .ce_in (ce_in),
+  .we_in (we_in)
+);
+
 // Reset pulses, asserted and released at a random point within a cycle
 task automatic core_reset_pulse(input int cycles);
   #(clk_period * real'(random_range(0, 5, 95)) / 100.0);
diff --git a/tb/tlsrx_tb_runs.svh b/tb/tlsrx_tb_runs.svh
index f0e03aa..492eb99 100644
--- a/tb/tlsrx_tb_runs.svh
+++ b/tb/tlsrx_tb_runs.svh
@@ -14,6 +14,7 @@ function automatic longint run_watchdog_cycles(input string name);
     "mbist":       return 150000;
     "mbist_fault": return 30000;
     "cache_cases": return 400000;
+    "scan_hold":   return 30000;
     default:       return 1000;
   endcase
 endfunction
@@ -22,6 +23,9 @@ function automatic string run_vector_set(input string name);
   if (name == "mbist_fault") begin
     return "mbist";
   end
+  if (name == "scan_hold") begin
+    return "resets";
+  end
   return name;
 endfunction
 
@@ -39,6 +43,7 @@ task automatic run_selected(input string name);
     "mbist":       run_mbist();
     "mbist_fault": run_mbist_fault();
     "cache_cases": run_cache_cases();
+    "scan_hold":   run_scan_hold();
     default:       fail({"unknown run ", name});
   endcase
 endtask
@@ -926,3 +931,94 @@ task automatic run_mbist_fault();
   end
   $display("tlsrx_tb: MBIST found the fault in macro %0d", fault_bit);
 endtask
+
+// test_mode raised in mid-traffic, with records in flight on the lanes and a refill half taken. No SRAM may be
+// enabled or written while it is high. The logic runs on with its SRAMs held, so the egress and the manager take
+// nothing meanwhile. Then test_mode falls, a core reset of the minimum length clears the core, and new records must
+// pass.
+task automatic run_scan_hold();
+  int held;
+  int busy;
+  int beats_left;
+  int resyncs;
+  int statuses;
+  int expected;
+  int hold_cycles;
+  hold_cycles = 300;
+
+  // The refill of lane 3's first connection stops after its fourth beat
+  held = -1;
+  for (int r = first_of_group(0); r < record_total && record_group[r] == 0; r++) begin
+    if (held < 0 && record_lane(r) == 3) begin
+      held = r;
+    end
+  end
+  hold_conn = record_conn[held];
+  hold_after_beat = 3;
+  hold_stops = 1'b1;
+  hold_reached = 1'b0;
+  resyncs = manager_resyncs;
+  send_group(0);
+  while (!hold_reached) begin
+    @(posedge clk);
+  end
+
+  // Egress and requests frozen
+  tx_force_low = 1'b1;
+  manager_ready_percent = 0;
+  clocks(2);
+  busy = 0;
+  for (int lane = 0; lane < 4; lane++) begin
+    if (expect_queue[lane].size() != 0) begin
+      busy++;
+    end
+  end
+  beats_left = response_queue.size();
+  $display("tlsrx_tb: test_mode rises at cycle %0d, records in flight on %0d lanes, %0d refill beats of %04h to come",
+           cycle, busy, beats_left, hold_conn);
+  if (busy < 3 || beats_left == 0) begin
+    fail($sformatf("test_mode would rise with records in flight on %0d lanes and %0d refill beats to come", busy,
+                   beats_left));
+  end
+
+  // test_mode high, the rest of the refill offered
+  @(negedge clk);
+  test_mode = 1'b1;
+  hold_conn = -1;
+  hold_after_beat = -1;
+  manager_holding = 1'b0;
+  clocks(hold_cycles);
+  @(negedge clk);
+  test_mode = 1'b0;
+  $display("tlsrx_tb: %0d SRAM accesses at %0d of %0d SRAMs in %0d cycles of test_mode, %0d refill beats taken",
+           scan_hold_accesses, scan_hold_srams, sram_models, hold_cycles, beats_left - response_queue.size());
+  if (scan_hold_accesses != 0) begin
+    fail($sformatf("%0d SRAM accesses at %0d SRAMs while test_mode was high", scan_hold_accesses, scan_hold_srams));
+  end
+  if (sram_models != 20 || scan_hold_samples != 20 * hold_cycles) begin
+    fail($sformatf("%0d SRAM models checked in %0d samples, expected 20 in %0d", sram_models, scan_hold_samples,
+                   20 * hold_cycles));
+  end
+
+  // Core reset, then new records
+  core_reset_pulse(16);
+  tx_force_low = 1'b0;
+  manager_ready_percent = 100;
+  statuses = statuses_seen;
+  expected = 0;
+  for (int r = first_of_group(1); r < record_total && record_group[r] == 1; r++) begin
+    if (record_verdict[r] != VERDICT_NONE) begin
+      expected++;
+    end
+  end
+  send_group(1);
+  wait_traffic_done();
+  if (manager_resyncs != resyncs + 1) begin
+    fail("no resync after the core reset");
+  end
+  if (statuses_seen - statuses != expected) begin
+    fail($sformatf("%0d statuses after the core reset, expected %0d", statuses_seen - statuses, expected));
+  end
+  $display("tlsrx_tb: %0d records passed after test_mode and the core reset", expected);
+  ring_check_counters();
+endtask
diff --git a/tb/tlsrx_tb_sram_hold.svh b/tb/tlsrx_tb_sram_hold.svh
new file mode 100644
index 0000000..6f39ff9
--- /dev/null
+++ b/tb/tlsrx_tb_sram_hold.svh
@@ -0,0 +1,31 @@
+// SRAM enables while the bench holds test_mode high, checked inside each SRAM model
+module tlsrx_tb_sram_hold (
+  input logic clk,
+  input logic ce_in,
+  input logic we_in
+);
+
+  bit accessed = 1'b0;
+
+  initial begin
+    tlsrx_tb.sram_models++;
+  end
+
+  always @(posedge clk) begin
+    if (tlsrx_tb.test_mode === 1'b1) begin
+      tlsrx_tb.scan_hold_samples++;
+      if (ce_in !== 1'b0 || we_in !== 1'b0) begin
+        tlsrx_tb.scan_hold_accesses++;
+        if (!accessed) begin
+          tlsrx_tb.scan_hold_srams++;
+        end
+        accessed = 1'b1;
+        if (tlsrx_tb.scan_hold_accesses <= 4) begin
+          $display("tlsrx_tb: %m: ce_in %b we_in %b with test_mode high at cycle %0d", ce_in, we_in,
+                   tlsrx_tb.cycle);
+        end
+      end
+    end
+  end
+
+endmodule
