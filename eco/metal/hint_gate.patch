Metal revision dlt_metal: hint pushes gated by a nonzero hot threshold of the compare cycle
Written by diff -u against the base sources, applied with patch -p1 by make metal-src.

--- a/rtl/dlt_bank.sv
+++ b/rtl/dlt_bank.sv
@@ -561,6 +561,7 @@
   logic [WAYS-1:0]         flush_push;
   logic [WAYS*FLUSH_W-1:0] flush_slots;
   logic [WAYS-1:0]         hint_push;
+  logic                    hints_on;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_way_page
     dlt_bank_page #(
@@ -576,7 +577,16 @@
   end
 
   assign flush_push = evict | snapshot;
-  assign hint_push = rd_q_hot & {WAYS{rd_scan}};
+
+  // A hot threshold of 0 turns hints off. The flag is taken from the threshold of the compare
+  // cycle, the one that also sets rd_q_hot, so that a scan op is judged by one threshold. It
+  // needs no reset: it is read only with rd_scan, which is reset, and it is loaded on every
+  // edge, so it holds a defined value from the first edge on which rd_scan can be set.
+  always_ff @(posedge clk) begin
+    hints_on <= |cfg_hot;
+  end
+
+  assign hint_push = rd_q_hot & {WAYS{rd_scan & hints_on}};
 
   // queue flush records
   logic [FLUSH_W-1:0] flush_head;
