diff -u a/rtl/dwo.sv b/rtl/dwo.sv
--- a/rtl/dwo.sv
+++ b/rtl/dwo.sv
@@ -199,6 +199,7 @@
   logic [21:0] msg_cfg_data;
   logic        msg_cfg_flushed;
   logic        msg_cfg_running;
+  logic        cfg_msg_running;
   logic        cfg_msg_valid;
   logic        cfg_msg_take;
   logic [21:0] cfg_msg_data;
@@ -225,7 +226,7 @@
     .dst_take               (cfg_msg_take),
     .dst_data               (cfg_msg_data),
     .dst_partner_reset_seen (cfg_msg_clear),
-    .dst_running            ()
+    .dst_running            (cfg_msg_running)
   );
 
   // status from clk_smp, clk_smp to pclk
@@ -271,6 +272,7 @@
   logic        msg_stat_take;
   logic [63:0] msg_stat_data;
   logic        msg_stat_running;
+  logic        stat_msg_running;
 
   dwo_cdc_mirror #(
     .WIDTH (64)
@@ -284,7 +286,7 @@
     .src_load               (stat_msg_load),
     .src_data               (stat_msg_data),
     .src_flushed            (),
-    .src_running            (),
+    .src_running            (stat_msg_running),
     .dst_clk                (pclk),
     .dst_rst_n              (presetn_sync_n),
     .dst_state_clear        (pclk_state_clear),
@@ -296,6 +298,36 @@
     .dst_running            (msg_stat_running)
   );
 
+  // Run states of the crossing ends outside pclk, for STATUS. Each group is
+  // taken into one flop of its own domain, so that a pclk synchronizer in the
+  // registers samples a single flop: the clk_smp and the clk_msg ends of the
+  // domain's configuration and status mirrors (bits 0 and 1), and the clk_smp
+  // and the clk_msg ends of the two FIFOs (bit 2).
+  logic smp_mirror_ends_running;
+  logic smp_fifo_ends_running;
+  logic msg_mirror_ends_running;
+  logic msg_fifo_ends_running;
+
+  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
+    if (!rst_smp_sync_n) begin
+      smp_mirror_ends_running <= 1'b0;
+      smp_fifo_ends_running <= 1'b0;
+    end else begin
+      smp_mirror_ends_running <= cfg_smp_running && stat_smp_running;
+      smp_fifo_ends_running <= pred_smp_running && conf_smp_running;
+    end
+  end
+
+  always_ff @(posedge clk_msg or negedge rst_msg_sync_n) begin
+    if (!rst_msg_sync_n) begin
+      msg_mirror_ends_running <= 1'b0;
+      msg_fifo_ends_running <= 1'b0;
+    end else begin
+      msg_mirror_ends_running <= cfg_msg_running && stat_msg_running;
+      msg_fifo_ends_running <= pred_running && conf_running;
+    end
+  end
+
   // registers
   dwo_apb_regs #(
     .CHANNELS (CHANNELS)
@@ -327,7 +359,11 @@
     .msg_stat_valid   (msg_stat_valid),
     .msg_stat_take    (msg_stat_take),
     .msg_stat_data    (msg_stat_data),
-    .msg_stat_running (msg_stat_running)
+    .msg_stat_running (msg_stat_running),
+    .smp_mirror_ends_running (smp_mirror_ends_running),
+    .smp_fifo_ends_running   (smp_fifo_ends_running),
+    .msg_mirror_ends_running (msg_mirror_ends_running),
+    .msg_fifo_ends_running   (msg_fifo_ends_running)
   );
 
   // tracking input
diff -u a/rtl/dwo_apb_regs.sv b/rtl/dwo_apb_regs.sv
--- a/rtl/dwo_apb_regs.sv
+++ b/rtl/dwo_apb_regs.sv
@@ -33,7 +33,14 @@
   input  logic         msg_stat_valid,
   output logic         msg_stat_take,
   input  logic [63:0]  msg_stat_data,
-  input  logic         msg_stat_running
+  input  logic         msg_stat_running,
+
+  // run states of the crossing ends outside pclk, each from one flop of its
+  // own domain
+  input  logic         smp_mirror_ends_running,
+  input  logic         smp_fifo_ends_running,
+  input  logic         msg_mirror_ends_running,
+  input  logic         msg_fifo_ends_running
 );
 
   localparam int CW = $clog2(CHANNELS);
@@ -55,6 +62,40 @@
   logic [CHANNELS-1:0][4:0]  prn;
   logic [CHANNELS-1:0]       enable;
 
+  // run states of the crossing ends outside pclk, through two stages
+  logic smp_mirror_ends_seen;
+  logic smp_fifo_ends_seen;
+  logic msg_mirror_ends_seen;
+  logic msg_fifo_ends_seen;
+
+  dwo_sync smp_mirror_ends_sync (
+    .clk   (pclk),
+    .rst_n (rst_n),
+    .d     (smp_mirror_ends_running),
+    .q     (smp_mirror_ends_seen)
+  );
+
+  dwo_sync smp_fifo_ends_sync (
+    .clk   (pclk),
+    .rst_n (rst_n),
+    .d     (smp_fifo_ends_running),
+    .q     (smp_fifo_ends_seen)
+  );
+
+  dwo_sync msg_mirror_ends_sync (
+    .clk   (pclk),
+    .rst_n (rst_n),
+    .d     (msg_mirror_ends_running),
+    .q     (msg_mirror_ends_seen)
+  );
+
+  dwo_sync msg_fifo_ends_sync (
+    .clk   (pclk),
+    .rst_n (rst_n),
+    .d     (msg_fifo_ends_running),
+    .q     (msg_fifo_ends_seen)
+  );
+
   // delivered status
   logic [112:0] smp_status;
   logic [63:0]  msg_status;
@@ -109,10 +150,11 @@
     read_value = '0;
     if (global_access) begin
       case (global_word)
-        3'd0: read_value = {16'h0D30, 8'h01, 8'(CHANNELS)};
-        3'd1: read_value = {16'd0, 8'(commit_pending), 6'd0,
-                            msg_cfg_running && msg_stat_running,
-                            smp_cfg_running && smp_stat_running};
+        3'd0: read_value = {16'h0D30, 8'h02, 8'(CHANNELS)};
+        3'd1: read_value = {16'd0, 8'(commit_pending), 5'd0,
+                            smp_fifo_ends_seen && msg_fifo_ends_seen,
+                            msg_cfg_running && msg_stat_running && msg_mirror_ends_seen,
+                            smp_cfg_running && smp_stat_running && smp_mirror_ends_seen};
         3'd2: read_value = {15'd0, smp_status[112:96]};
         3'd3: read_value = smp_status[31:0];
         3'd4: read_value = smp_status[63:32];
