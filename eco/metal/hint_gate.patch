Metal revision dlt_metal: hint pushes gated by a nonzero hot threshold
Written by diff -u against the base sources, applied with patch -p1 by make metal-src.

--- a/rtl/dlt_bank.sv
+++ b/rtl/dlt_bank.sv
@@ -536,6 +536,7 @@
   logic [WAYS-1:0]         flush_push;
   logic [WAYS*FLUSH_W-1:0] flush_slots;
   logic [WAYS-1:0]         hint_push;
+  logic                    hints_on;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_way_page
     dlt_bank_page #(
@@ -551,7 +552,13 @@
   end
 
   assign flush_push = evict | snapshot;
-  assign hint_push = rd_q_hot & {WAYS{rd_scan}};
+
+  // A hot threshold of 0 turns hints off. The gate takes the threshold in the push cycle, a
+  // cycle after the compare that set rd_q_hot, so that it needs no register. A scan op pushed
+  // in the first cycle after the threshold leaves 0 was compared against 0 and hints every
+  // valid way of its set.
+  assign hints_on = |cfg_hot;
+  assign hint_push = rd_q_hot & {WAYS{rd_scan & hints_on}};
 
   // queue flush records
   logic [FLUSH_W-1:0] flush_head;
