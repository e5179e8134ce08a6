Metal revision dlt_metal: the bench's hint rule for a hot threshold of 0
Written by diff -u against the base sources, applied with patch -p1 by make metal-src.

--- a/tb/dlt_tb_model_pkg.sv
+++ b/tb/dlt_tb_model_pkg.sv
@@ -7,6 +7,12 @@
   typedef bit [27:0] page_t;
   typedef bit [63:0] mask_t;
 
+  // A scan op hints a way that is valid and read at least threshold times, by the threshold of
+  // the cycle in which it reads its set. A threshold of 0 turns hints off.
+  function automatic bit read_hot(bit valid, int reads, int threshold);
+    return valid && threshold != 0 && reads >= threshold;
+  endfunction
+
   class table_model;
 
     int banks;
@@ -78,6 +84,16 @@
       return way_of(p) >= 0;
     endfunction
 
+    function bit hot_page(page_t p, int threshold);
+      int w = way_of(p);
+      return w >= 0 && read_hot(1'b1, int'(rcnt[bank_of(p)][set_of(p)][w]), threshold);
+    endfunction
+
+    // Hint records that the bank hint FIFOs and the hint queue hold when all are full
+    function int hint_capacity();
+      return 4 * banks + 4;
+    endfunction
+
     // Apply a whole decay pass, which halves every counter and leaves the masks.
     function void decay();
       for (int b = 0; b < 4; b++) begin
--- a/tb/dlt_tb.sv
+++ b/tb/dlt_tb.sv
@@ -219,6 +219,10 @@
   bit [31:0]  counter_value [7];
   int         zero_reads = 0;
 
+  // hot threshold changes and the hints that leave after one to 0
+  realtime    hot_changed_time = 0.0;
+  int         hints_while_off = 0;
+
   // probe pages for the configuration checks
   int read_probe_level [page_t];
   int write_probe_level [page_t];
@@ -484,6 +488,16 @@
     if (model != null && model.exact) begin
       fail($sformatf("hint of page %07h while scans are disabled", page));
     end
+
+    // Only the records held once the threshold 0 has landed, those of a scan op that compared
+    // before it included, may still leave. Report only the first hint beyond them.
+    if (hints_off_held()) begin
+      hints_while_off++;
+      if (model != null && hints_while_off == model.hint_capacity() + 1) begin
+        fail($sformatf("hint of page %07h with the hot threshold at 0, more than the %0d records held when it took effect",
+                       page, model.hint_capacity()));
+      end
+    end
   endfunction
 
   function automatic void monitor_flush();
@@ -577,6 +591,9 @@
       core_low_edges = 0;
       core_high_edges++;
     end
+    if (!hints_off_held()) begin
+      hints_while_off = 0;
+    end
 
     // check ports closed during reset and walk
     if (core_judged) begin
@@ -662,6 +679,12 @@
     ref_reg[1] = 32'h0001_0000;
     ref_reg[2] = 32'h0000_0400;
     ref_reg[3] = 32'h0000_1001;
+    hot_changed_time = $realtime;
+  endfunction
+
+  // Set once the core holds a hot threshold of 0, which wait_transfer() after its write ensures
+  function automatic bit hints_off_held();
+    return ref_reg[3][13:8] == 0 && $realtime >= hot_changed_time + 21 * 10.0 + 60 * period_ns;
   endfunction
 
   function automatic void check_read(bit [7:0] index, bit [31:0] data, bit zero);
@@ -722,6 +745,9 @@
       end
       if (frame.valid && frame.write && frame.addr[15:8] == NODE && frame.addr[7:0] < 4) begin
         ref_reg[frame.addr[7:0]] = frame.data & field_mask(int'(frame.addr[7:0]));
+        if (frame.addr[7:0] == REG_THRESH) begin
+          hot_changed_time = $realtime;
+        end
       end
     end
     if (frame.id != 0) begin
@@ -1101,7 +1127,7 @@
       page_t page = hint_log[i].page;
       if (read_probe_level.exists(page)) begin
         int level = read_probe_level[page];
-        if (level < hot) begin
+        if (!read_hot(1'b1, level, hot)) begin
           fail($sformatf("hint of a page read %0d times with the hot threshold at %0d", level, hot));
         end
         if (level < lowest[bank_of(page)]) begin
@@ -1110,7 +1136,7 @@
       end
     end
     for (int b = 0; b < banks; b++) begin
-      if (hot <= 8 && lowest[b] != hot) begin
+      if (hot != 0 && hot <= 8 && lowest[b] != hot) begin
         fail($sformatf("bank %0d hints pages read %0d times and more, the hot threshold is %0d", b, lowest[b], hot));
       end
     end
@@ -1756,22 +1782,31 @@
 
   // hot threshold 0 run
 
-  task automatic wait_all_hinted(string label);
+  task automatic wait_all_hinted(string label, int hot);
     longint start = cycle;
     int missing;
+    int due = 0;
+
+    foreach (touched[page]) begin
+      due += int'(model.hot_page(page, hot));
+    end
+    if (due == 0) begin
+      fail($sformatf("test error: %s: no resident page is read-hot at the threshold %0d", label, hot));
+      return;
+    end
     do begin
       wait_cycles(500);
       missing = 0;
       foreach (touched[page]) begin
-        if (!hint_count.exists(page)) begin
+        if (model.hot_page(page, hot) && !hint_count.exists(page)) begin
           missing++;
         end
       end
     end while (missing != 0 && cycle - start < 256 * min_scan_interval() + 2000);
     if (missing != 0) begin
-      fail($sformatf("%s: %0d resident pages never hinted in a full scan pass", label, missing));
+      fail($sformatf("%s: %0d of %0d read-hot pages never hinted in a full scan pass", label, missing, due));
     end else begin
-      note($sformatf("%s: every resident page hinted", label));
+      note($sformatf("%s: all %0d read-hot pages hinted", label, due));
     end
   endtask
 
@@ -1804,7 +1839,7 @@
       send(i & 1, make_page(bank, set, 40 + range(2)), range(64), chance(50), 2);
     end
     wait_idle(20);
-    wait_all_hinted("hot threshold 0");
+    wait_all_hinted("hot threshold 0", 0);
     finish_run();
   endtask
 
@@ -1864,7 +1899,7 @@
       end
     end
     wait_idle(50);
-    wait_all_hinted("hint drops");
+    wait_all_hinted("hint drops", 4);
     reg_read(REG_HINT_DROPS, drops);
     if (drops != 0) begin
       fail($sformatf("HINT_DROPS reads %0d with hint_ready at 1", drops));
