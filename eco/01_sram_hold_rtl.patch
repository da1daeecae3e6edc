diff --git a/rtl/tlsrx_ctx_cache.sv b/rtl/tlsrx_ctx_cache.sv
index f04f018..286fc23 100644
--- a/rtl/tlsrx_ctx_cache.sv
+++ b/rtl/tlsrx_ctx_cache.sv
@@ -7,6 +7,7 @@
 module tlsrx_ctx_cache (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          test_mode,
 
   // dispatcher
   input  logic          lookup_valid,
@@ -172,7 +173,8 @@ module tlsrx_ctx_cache (
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata)
+    .bist_wdata  (bist_wdata),
+    .test_mode   (test_mode)
   );
 
   tlsrx_sram_256x256 u_ctx1 (
@@ -186,7 +188,8 @@ module tlsrx_ctx_cache (
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata)
+    .bist_wdata  (bist_wdata),
+    .test_mode   (test_mode)
   );
 
   tlsrx_sram_256x256 u_ctx2 (
@@ -200,7 +203,8 @@ module tlsrx_ctx_cache (
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata)
+    .bist_wdata  (bist_wdata),
+    .test_mode   (test_mode)
   );
 
   tlsrx_sram_256x256 u_ctx3 (
@@ -214,7 +218,8 @@ module tlsrx_ctx_cache (
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata)
+    .bist_wdata  (bist_wdata),
+    .test_mode   (test_mode)
   );
 
   // S0 stalls
diff --git a/rtl/tlsrx_lane.sv b/rtl/tlsrx_lane.sv
index fd28db6..8056a54 100644
--- a/rtl/tlsrx_lane.sv
+++ b/rtl/tlsrx_lane.sv
@@ -284,7 +284,8 @@ module tlsrx_lane #(
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_address),
-    .bist_wdata  (bist_write_data)
+    .bist_wdata  (bist_write_data),
+    .test_mode   (test_mode)
   );
 
   tlsrx_sram_256x64 u_stage_hi (
@@ -298,7 +299,8 @@ module tlsrx_lane #(
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_address),
-    .bist_wdata  (bist_write_data)
+    .bist_wdata  (bist_write_data),
+    .test_mode   (test_mode)
   );
 
   // Cipher and AES core
@@ -628,7 +630,8 @@ module tlsrx_lane #(
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_address),
-    .bist_wdata  (bist_write_data)
+    .bist_wdata  (bist_write_data),
+    .test_mode   (test_mode)
   );
 
   tlsrx_sram_256x64 u_plain_hi (
@@ -642,7 +645,8 @@ module tlsrx_lane #(
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_address),
-    .bist_wdata  (bist_write_data)
+    .bist_wdata  (bist_write_data),
+    .test_mode   (test_mode)
   );
 
   // Egress
diff --git a/rtl/tlsrx_sram_256x256.sv b/rtl/tlsrx_sram_256x256.sv
index 35b8fe8..4e8c395 100644
--- a/rtl/tlsrx_sram_256x256.sv
+++ b/rtl/tlsrx_sram_256x256.sv
@@ -10,7 +10,8 @@ module tlsrx_sram_256x256 (
   input  logic         bist_ce,
   input  logic         bist_we,
   input  logic [7:0]   bist_addr,
-  input  logic [255:0] bist_wdata
+  input  logic [255:0] bist_wdata,
+  input  logic         test_mode
 );
 
   logic         ram_ce;
@@ -19,8 +20,10 @@ module tlsrx_sram_256x256 (
   logic [255:0] ram_wdata;
 
   // BIST port select
-  assign ram_ce    = bist_active ? bist_ce    : ce;
-  assign ram_we    = bist_active ? bist_we    : we;
+  // Scan shift and capture load test data into the flops behind ce and we, so both are held low while test_mode is
+  // high to keep the SRAM from being read and written at random on every clock.
+  assign ram_ce    = !test_mode && (bist_active ? bist_ce : ce);
+  assign ram_we    = !test_mode && (bist_active ? bist_we : we);
   assign ram_addr  = bist_active ? bist_addr  : addr;
   assign ram_wdata = bist_active ? bist_wdata : wdata;
 
diff --git a/rtl/tlsrx_sram_256x64.sv b/rtl/tlsrx_sram_256x64.sv
index 5be86ee..44797a7 100644
--- a/rtl/tlsrx_sram_256x64.sv
+++ b/rtl/tlsrx_sram_256x64.sv
@@ -10,7 +10,8 @@ module tlsrx_sram_256x64 (
   input  logic        bist_ce,
   input  logic        bist_we,
   input  logic [7:0]  bist_addr,
-  input  logic [63:0] bist_wdata
+  input  logic [63:0] bist_wdata,
+  input  logic        test_mode
 );
 
   logic        ram_ce;
@@ -19,8 +20,10 @@ module tlsrx_sram_256x64 (
   logic [63:0] ram_wdata;
 
   // BIST port select
-  assign ram_ce    = bist_active ? bist_ce    : ce;
-  assign ram_we    = bist_active ? bist_we    : we;
+  // Scan shift and capture load test data into the flops behind ce and we, so both are held low while test_mode is
+  // high to keep the SRAM from being read and written at random on every clock.
+  assign ram_ce    = !test_mode && (bist_active ? bist_ce : ce);
+  assign ram_we    = !test_mode && (bist_active ? bist_we : we);
   assign ram_addr  = bist_active ? bist_addr  : addr;
   assign ram_wdata = bist_active ? bist_wdata : wdata;
 
diff --git a/rtl/tlsrx_top.sv b/rtl/tlsrx_top.sv
index 0c229f9..40eacab 100644
--- a/rtl/tlsrx_top.sv
+++ b/rtl/tlsrx_top.sv
@@ -160,6 +160,7 @@ module tlsrx_top (
   tlsrx_ctx_cache u_ctx_cache (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .test_mode       (test_mode),
     .lookup_valid    (lookup_valid),
     .lookup_ready    (lookup_ready),
     .lookup_conn     (lookup_conn),
diff --git a/tb/unit/infra/tb_lane_bist.sv b/tb/unit/infra/tb_lane_bist.sv
index ec09bd9..ab20cab 100644
--- a/tb/unit/infra/tb_lane_bist.sv
+++ b/tb/unit/infra/tb_lane_bist.sv
@@ -55,7 +55,8 @@ module tb_lane_bist (
       .bist_ce     (mem_ce),
       .bist_we     (mem_we),
       .bist_addr   (mem_addr),
-      .bist_wdata  (mem_wdata)
+      .bist_wdata  (mem_wdata),
+      .test_mode   (1'b0)
     );
   end
 
diff --git a/tb/unit/infra/tb_leaf.sv b/tb/unit/infra/tb_leaf.sv
index c14c87c..ebb6ce0 100644
--- a/tb/unit/infra/tb_leaf.sv
+++ b/tb/unit/infra/tb_leaf.sv
@@ -46,7 +46,8 @@ module tb_leaf;
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata[63:0])
+    .bist_wdata  (bist_wdata[63:0]),
+    .test_mode   (1'b0)
   );
 
   tlsrx_sram_256x256 u_big (
@@ -60,7 +61,8 @@ module tb_leaf;
     .bist_ce     (bist_ce),
     .bist_we     (bist_we),
     .bist_addr   (bist_addr),
-    .bist_wdata  (bist_wdata)
+    .bist_wdata  (bist_wdata),
+    .test_mode   (1'b0)
   );
 
   function automatic logic [255:0] pattern(input int seed);
diff --git a/tb/unit/infra/tb_march.sv b/tb/unit/infra/tb_march.sv
index 1df7ba4..df6f519 100644
--- a/tb/unit/infra/tb_march.sv
+++ b/tb/unit/infra/tb_march.sv
@@ -67,7 +67,8 @@ module tb_march;
       .bist_ce     (small_ce),
       .bist_we     (small_we),
       .bist_addr   (small_addr),
-      .bist_wdata  (small_wdata)
+      .bist_wdata  (small_wdata),
+      .test_mode   (1'b0)
     );
   end
 
@@ -83,7 +84,8 @@ module tb_march;
       .bist_ce     (big_ce),
       .bist_we     (big_we),
       .bist_addr   (big_addr),
-      .bist_wdata  (big_wdata)
+      .bist_wdata  (big_wdata),
+      .test_mode   (1'b0)
     );
   end
 
diff --git a/tb/unit/infra/tb_tap.sv b/tb/unit/infra/tb_tap.sv
index b9dc507..5b8efb5 100644
--- a/tb/unit/infra/tb_tap.sv
+++ b/tb/unit/infra/tb_tap.sv
@@ -100,7 +100,8 @@ module tb_tap;
       .bist_ce     (cache_bist_ce),
       .bist_we     (cache_bist_we),
       .bist_addr   (cache_bist_addr),
-      .bist_wdata  (cache_bist_wdata)
+      .bist_wdata  (cache_bist_wdata),
+      .test_mode   (1'b0)
     );
   end
 
diff --git a/tb/unit/top/cache_tb.sv b/tb/unit/top/cache_tb.sv
index 345c79e..38d290c 100644
--- a/tb/unit/top/cache_tb.sv
+++ b/tb/unit/top/cache_tb.sv
@@ -6,6 +6,7 @@ module cache_tb;
 
   logic          clk = 1'b0;
   logic          rst_n = 1'b0;
+  logic          test_mode = 1'b0;
   logic          lookup_valid;
   logic          lookup_ready;
   logic [15:0]   lookup_conn;
