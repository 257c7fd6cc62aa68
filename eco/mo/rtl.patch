diff -ruN a/rtl/top/btb_csr.sv b/rtl/top/btb_csr.sv
--- a/rtl/top/btb_csr.sv	2026-12-22 15:45:07.121973443 +0000
+++ b/rtl/top/btb_csr.sv	2026-12-22 15:45:07.220274700 +0000
@@ -35,6 +35,7 @@
   output logic [3:0]  way_disable,
   output logic        invalidate_flag,
   output logic        clear_flag,
+  output logic        recent_dis,
 
   // STATUS AND COUNTERS, clk domain
   input  logic        busy,
@@ -82,6 +83,7 @@
   logic [1:0] w_policy;   // data bits 5:4
   logic       w_parity;   // data bit 8
   logic [3:0] w_disable;  // data bits 15:12
+  logic       w_recent;   // data bit 3
   logic [1:0] w_strb;
 
   logic aw_take;
@@ -202,6 +204,27 @@
     end
   end
 
+  // RECENT-TABLE DISABLE
+  // The held bit and the field load on the ungated clock, so that a data
+  // beat taken ahead of its address is kept for the later CTRL write.
+  logic write_recent;
+
+  assign write_recent = w_take ? axi_wdata[3] : w_recent;
+
+  always_ff @(posedge axi_clk) begin
+    if (!rst_n) begin
+      w_recent <= 1'b0;
+      recent_dis <= 1'b0;
+    end else begin
+      if (w_take) begin
+        w_recent <= axi_wdata[3];
+      end
+      if (ctrl_write & write_strb[0]) begin
+        recent_dis <= write_recent;
+      end
+    end
+  end
+
   // WAY DISABLE
   // Only the core reset's sweep empties the ways, so these bits follow the
   // core reset and keep their value through an AXI reset. They sit outside
@@ -231,7 +254,7 @@
   logic [31:0] status_value;
   logic [31:0] read_value;
 
-  assign ctrl_value = {16'd0, way_disable, 3'd0, parity_inject, 2'd0, policy_mode, 1'b0, dir_en, update_en, lookup_en};
+  assign ctrl_value = {16'd0, way_disable, 3'd0, parity_inject, 2'd0, policy_mode, recent_dis, dir_en, update_en, lookup_en};
   assign status_value = {10'd0, epoch, PUB_ENTRIES, 2'd0, selector, 3'd0, busy};
 
   always_comb begin
diff -ruN a/rtl/top/btb_top.sv b/rtl/top/btb_top.sv
--- a/rtl/top/btb_top.sv	2026-12-22 15:45:07.121886030 +0000
+++ b/rtl/top/btb_top.sv	2026-12-22 15:46:03.447515112 +0000
@@ -117,6 +117,7 @@
   logic [1:0]  policy_mode;
   logic        parity_inject;
   logic [3:0]  way_disable;
+  logic        recent_dis;
   logic        invalidate_flag;
   logic        clear_flag;
   logic        busy;
@@ -162,6 +163,7 @@
     .way_disable     (way_disable),
     .invalidate_flag (invalidate_flag),
     .clear_flag      (clear_flag),
+    .recent_dis      (recent_dis),
     .busy            (busy),
     .selector        (selector),
     .epoch           (epoch),
@@ -468,6 +470,7 @@
     .parity_inject      (parity_inject),
     .way_disable        (way_disable),
     .clear_recent       (clear_recent),
+    .recent_dis         (recent_dis),
     .drained            (drained),
     .epoch              (epoch),
     .selector           (selector),
diff -ruN a/rtl/top/btb_update_queue.sv b/rtl/top/btb_update_queue.sv
--- a/rtl/top/btb_update_queue.sv	2026-12-22 15:45:07.121951222 +0000
+++ b/rtl/top/btb_update_queue.sv	2026-12-22 15:46:03.447867222 +0000
@@ -30,6 +30,7 @@
   input  logic                 parity_inject,
   input  logic [3:0]           way_disable,
   input  logic                 clear_recent,
+  input  logic                 recent_dis,     // axi_clk domain, holds the recent table clear
   output logic                 drained,        // queue empty and every way credit back
   output logic [1:0]           epoch,
   output logic [9:0]           selector,
@@ -163,11 +164,17 @@
   logic       decided_drop;
   logic       record_dropped;
 
+  logic       recent_rst_n;
+
   assign allocate = decide_valid & decide_alloc;
 
+  // CTRL.recent_dis holds the table in reset, so no record is made and
+  // none survives the setting. Clearing the field starts the table empty.
+  assign recent_rst_n = rst_n & !recent_dis;
+
   btb_recent_table u_recent (
     .clk        (clk),
-    .rst_n      (rst_n),
+    .rst_n      (recent_rst_n),
     .clear      (clear_recent),
     .way_disable (way_disable),
     .block      (decide_block),
