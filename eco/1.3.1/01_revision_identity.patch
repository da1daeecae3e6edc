diff --git a/rtl/tlsrx_top.sv b/rtl/tlsrx_top.sv
index 937b847..8340cc7 100644
--- a/rtl/tlsrx_top.sv
+++ b/rtl/tlsrx_top.sv
@@ -308,7 +308,7 @@ module tlsrx_top (
   // Identity fields in metal: IDCODE version and manufacturer, ring node number and ID revision
   tlsrx_id_field #(
     .WIDTH (4),
-    .VALUE (4'h0)
+    .VALUE (4'h1)
   ) u_idcode_version (
     .value (idcode_version)
   );
@@ -329,7 +329,7 @@ module tlsrx_top (
 
   tlsrx_id_field #(
     .WIDTH (8),
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_id_revision (
     .value (id_revision)
   );
diff --git a/tb/tlsrx_tb_jtag.svh b/tb/tlsrx_tb_jtag.svh
index 0848ce4..1f0fbfd 100644
--- a/tb/tlsrx_tb_jtag.svh
+++ b/tb/tlsrx_tb_jtag.svh
@@ -5,7 +5,7 @@ localparam logic [3:0] IR_IDCODE = 4'h1;
 localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
 localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
 localparam logic [3:0] IR_BYPASS = 4'hF;
-localparam logic [31:0] IDCODE = 32'h0C5A_1001;
+localparam logic [31:0] IDCODE = 32'h1C5A_1001;
 
 longint tap_update_cycle = 0;
 longint tap_capture_cycle = 0;
diff --git a/tb/tlsrx_tb_ring.svh b/tb/tlsrx_tb_ring.svh
index 86498ab..5f10f39 100644
--- a/tb/tlsrx_tb_ring.svh
+++ b/tb/tlsrx_tb_ring.svh
@@ -11,7 +11,7 @@ localparam int REG_RECORDS_BAD = 8'h24;
 localparam int REG_PROTOCOL_ERRORS = 8'h28;
 localparam int REG_CACHE_MISSES = 8'h2C;
 
-localparam logic [31:0] RING_ID = 32'h7C5A_0001;
+localparam logic [31:0] RING_ID = 32'h7C5A_0002;
 
 logic [47:0] ring_send_queue [$];
 int          ring_send_tags [$];
