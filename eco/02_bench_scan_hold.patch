diff --git a/tb/tlsrx_tb_runs.svh b/tb/tlsrx_tb_runs.svh
index f0e03aa..8c05bf8 100644
--- a/tb/tlsrx_tb_runs.svh
+++ b/tb/tlsrx_tb_runs.svh
@@ -469,6 +469,100 @@ task automatic run_resets();
     random_reset_event(6 + 2 * event_index, 7 + 2 * event_index);
   end
   ring_check_counters();
+
+  // test_mode in mid-traffic, then a core reset
+  test_mode_in_traffic(0, 1);
+endtask
+
+// test_mode rises in mid-traffic, with records in flight on every lane and a refill half taken, and falls again
+// after a while. The logic runs on meanwhile, but every SRAM must stay disabled, which a watch on the SRAM models
+// checks where it is compiled in. The egress and the manager take nothing while test_mode is high. A core reset of
+// the minimum length then clears the core, and new records must pass.
+//
+// Both groups were sent earlier in the run. Their connections were dropped by later core resets and never written
+// back, so the manager still holds each one's first sequence number and the records verify again.
+task automatic test_mode_in_traffic(input int background, input int after);
+  int last_lane;
+  int held;
+  int busy;
+  int beats_left;
+  int resyncs;
+  int statuses;
+  int expected;
+  int hold_cycles;
+  hold_cycles = 300;
+
+  // The refill for the first record of the lane that the sender serves last stops after its fourth beat, once the
+  // other lanes have their records
+  last_lane = (send_turn + 3) % 4;
+  held = -1;
+  for (int r = first_of_group(background); r < record_total && record_group[r] == background; r++) begin
+    if (held < 0 && record_lane(r) == last_lane) begin
+      held = r;
+    end
+  end
+  hold_conn = record_conn[held];
+  hold_after_beat = 3;
+  hold_stops = 1'b1;
+  hold_reached = 1'b0;
+  resyncs = manager_resyncs;
+  send_group(background);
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
+  if (busy != 4 || beats_left == 0) begin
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
+  $display("tlsrx_tb: test_mode held for %0d cycles, %0d refill beats taken", hold_cycles,
+           beats_left - response_queue.size());
+
+  // Core reset, then new records
+  core_reset_pulse(16);
+  tx_force_low = 1'b0;
+  manager_ready_percent = 100;
+  statuses = statuses_seen;
+  expected = 0;
+  for (int r = first_of_group(after); r < record_total && record_group[r] == after; r++) begin
+    if (record_verdict[r] != VERDICT_NONE) begin
+      expected++;
+    end
+  end
+  send_group(after);
+  wait_traffic_done();
+  if (manager_resyncs != resyncs + 1) begin
+    fail("no resync after the core reset that follows test_mode");
+  end
+  if (statuses_seen - statuses != expected) begin
+    fail($sformatf("%0d statuses after test_mode and the core reset, expected %0d", statuses_seen - statuses,
+                   expected));
+  end
+  $display("tlsrx_tb: %0d records passed after test_mode and the core reset", expected);
+  ring_check_counters();
 endtask
 
 // Core reset after each beat of a refill in turn, then the manager's numbers must still hold. With stop set the
diff --git a/tb/tlsrx_tb_sram_watch.sv b/tb/tlsrx_tb_sram_watch.sv
new file mode 100644
index 0000000..20cfd48
--- /dev/null
+++ b/tb/tlsrx_tb_sram_watch.sv
@@ -0,0 +1,76 @@
+// SRAM enables while the testbench holds test_mode high, checked at every SRAM model
+`timescale 1ns/1ps
+
+package tlsrx_tb_sram_watch_counts;
+  int models = 0;
+  int sampled_models = 0;
+  int accessed_models = 0;
+  longint samples = 0;
+  longint accesses = 0;
+  bit reported = 1'b0;
+endpackage
+
+// Bound to the SRAM model modules by name, so that it finds all 20 whatever the hierarchy, in RTL and in netlists
+module tlsrx_tb_sram_watch (
+  input logic clk,
+  input logic ce_in,
+  input logic we_in
+);
+
+  bit sampled = 1'b0;
+  bit accessed = 1'b0;
+
+  initial begin
+    tlsrx_tb_sram_watch_counts::models++;
+  end
+
+  // Enables sampled at each SRAM clock edge
+  always @(posedge clk) begin
+    if (tlsrx_tb.test_mode === 1'b1) begin
+      tlsrx_tb_sram_watch_counts::samples++;
+      if (!sampled) begin
+        tlsrx_tb_sram_watch_counts::sampled_models++;
+      end
+      sampled = 1'b1;
+      if (ce_in !== 1'b0 || we_in !== 1'b0) begin
+        tlsrx_tb_sram_watch_counts::accesses++;
+        if (!accessed) begin
+          tlsrx_tb_sram_watch_counts::accessed_models++;
+        end
+        accessed = 1'b1;
+        $error("sram_watch: ce_in %b we_in %b with test_mode high at cycle %0d", ce_in, we_in, tlsrx_tb.cycle);
+      end
+    end
+  end
+
+  // One summary line, from whichever instance ends first
+  final begin
+    if (!tlsrx_tb_sram_watch_counts::reported) begin
+      tlsrx_tb_sram_watch_counts::reported = 1'b1;
+      $display("sram_watch: %0d accesses at %0d of %0d SRAM models, %0d sampled in %0d samples with test_mode high",
+               tlsrx_tb_sram_watch_counts::accesses, tlsrx_tb_sram_watch_counts::accessed_models,
+               tlsrx_tb_sram_watch_counts::models, tlsrx_tb_sram_watch_counts::sampled_models,
+               tlsrx_tb_sram_watch_counts::samples);
+      if (tlsrx_tb_sram_watch_counts::models != 20) begin
+        $error("sram_watch: %0d SRAM models found, expected 20", tlsrx_tb_sram_watch_counts::models);
+      end
+      if (tlsrx_tb_sram_watch_counts::samples != 0 && tlsrx_tb_sram_watch_counts::sampled_models != 20) begin
+        $error("sram_watch: %0d of 20 SRAM models sampled with test_mode high",
+               tlsrx_tb_sram_watch_counts::sampled_models);
+      end
+    end
+  end
+
+endmodule
+
+bind fakeram_256x64 tlsrx_tb_sram_watch u_sram_watch (
+  .clk   (clk),
+  .ce_in (ce_in),
+  .we_in (we_in)
+);
+
+bind fakeram7_256x256 tlsrx_tb_sram_watch u_sram_watch (
+  .clk   (clk),
+  .ce_in (ce_in),
+  .we_in (we_in)
+);
