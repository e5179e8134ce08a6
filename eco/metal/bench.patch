Metal revision dlt_metal: hot threshold 1 in place of 0, and the hints off run
Written by diff -u against the base sources, applied with patch -p1 by make metal-src.

--- a/tb/dlt_tb.sv
+++ b/tb/dlt_tb.sv
@@ -1780,7 +1780,7 @@
     finish_run();
   endtask
 
-  // hot threshold 0 run
+  // hot threshold 1 run
 
   task automatic wait_all_hinted(string label, int hot);
     longint start = cycle;
@@ -1810,16 +1810,18 @@
     end
   endtask
 
-  task automatic test_hot_zero();
-    note("hot threshold 0: empty table, no hint may appear");
-    configure(1'b1, 4096, min_scan_interval(), 0, 0);
+  task automatic test_hot_one();
+    page_t sparse [$];
+
+    note("hot threshold 1: empty table, no hint may appear");
+    configure(1'b1, 20'hFFFFF, min_scan_interval(), 0, 1);
     hint_log.delete();
     wait_cycles(3000);
     if (hint_log.size() != 0) begin
       fail($sformatf("%0d hints from an empty table", hint_log.size()));
     end
 
-    note("hot threshold 0: traffic, then a core reset in mid-traffic");
+    note("hot threshold 1: traffic, then a core reset in mid-traffic");
     for (int i = 0; i < 800; i++) begin
       for (int p = 0; p < 2; p++) begin
         send(p, make_page(range(banks), 3 * range(85), range(3)), range(64), chance(50), range(2));
@@ -1831,15 +1833,139 @@
     wait_ready();
     wait_idle(20);
 
-    note("hot threshold 0: sparse pages after the reset");
+    // Read every page once more, because a page that is only written stays below the threshold.
+    // The decay interval is at its maximum, so that no pass halves a single read away.
+    note("hot threshold 1: sparse pages after the reset, each read at least once");
     hint_log.delete();
     for (int i = 0; i < 150; i++) begin
       int bank = range(banks);
       int set = 3 * range(85) + 1;
-      send(i & 1, make_page(bank, set, 40 + range(2)), range(64), chance(50), 2);
+      page_t page = make_page(bank, set, 40 + range(2));
+      send(i & 1, page, range(64), chance(50), 2);
+      sparse.push_back(page);
+    end
+    foreach (sparse[i]) begin
+      send(i & 1, sparse[i], range(64), 1'b0, 2);
     end
     wait_idle(20);
-    wait_all_hinted("hot threshold 0", 0);
+    wait_all_hinted("hot threshold 1", 1);
+    finish_run();
+  endtask
+
+  // hints off run
+
+  // Wait for the drop pulses to reach the counter and its ring copy before the read.
+  task automatic read_hint_drops(output bit [31:0] drops);
+    repeat (3) @(posedge clk);
+    repeat (15) @(posedge ring_clk);
+    reg_read(REG_HINT_DROPS, drops);
+  endtask
+
+  task automatic check_hot_field_zero();
+    bit [31:0] value;
+    reg_read(REG_THRESH, value);
+    if (value[13:8] != 0) begin
+      fail($sformatf("THRESHOLDS reads %08h after the hot threshold 0 was written", value));
+    end
+  endtask
+
+  task automatic test_hints_off();
+    int snapshots [4] = '{0, 0, 0, 0};
+    bit [31:0] drops_off;
+    bit [31:0] drops_later;
+
+    note("hints off: hot threshold 0 from the start, read and write probes in every set");
+    configure(1'b1, 20'hFFFFF, min_scan_interval(), 4, 0);
+    check_hot_field_zero();
+    build_read_probes(100);
+    build_write_probes(101);
+
+    // Snapshots of the write probes show that the scans still run.
+    note("hints off: one scan pass, hint_ready toggling");
+    hint_log.delete();
+    flush_log.delete();
+    hint_ready_pct = 50;
+    wait_cycles(256 * min_scan_interval() + 500);
+    foreach (flush_log[i]) begin
+      if (write_probe_level.exists(flush_log[i].page)) begin
+        snapshots[bank_of(flush_log[i].page)]++;
+      end
+    end
+    for (int b = 0; b < banks; b++) begin
+      if (snapshots[b] == 0) begin
+        fail($sformatf("bank %0d made no snapshot in a scan pass", b));
+      end
+    end
+    if (hint_log.size() != 0) begin
+      fail($sformatf("%0d hints in a scan pass with the hot threshold at 0 from the start", hint_log.size()));
+    end
+    read_counters();
+    if (counter_value[5] != 0 || counter_value[6] != 0) begin
+      fail($sformatf("HINTS reads %0d and HINT_DROPS %0d with the hot threshold at 0 from the start",
+                     counter_value[5], counter_value[6]));
+    end
+    note($sformatf("hints off: %0d snapshots and no hint in the pass", flush_log.size()));
+
+    note("hints off: hot threshold back to 3, hints resume");
+    hint_ready_pct = 100;
+    set_thresholds(0, 3);
+    check_hot_threshold(3);
+
+    note("hints off: hint_ready low until the bank hint FIFOs and the hint queue are full");
+    hint_ready_pct = 0;
+    wait_cycles(16 * min_scan_interval());
+    hint_log.delete();
+    read_hint_drops(drops_off);
+    if (drops_off == 0) begin
+      fail("test error: no hint was dropped, so the hint FIFOs may not be full");
+    end
+
+    // Write the probes again meanwhile, so that the change lands in mid-traffic.
+    note("hints off: hot threshold 0 written in mid-traffic");
+    foreach (write_probe_level[page]) begin
+      send(range(2), page, range(64), 1'b1, 1);
+      send(range(2), page, range(64), 1'b1, 1);
+    end
+    wait_cycles(100);
+    set_thresholds(0, 0);
+    if (!ports_busy()) begin
+      fail("test error: the traffic ended before the hot threshold 0 took effect");
+    end
+    check_hot_field_zero();
+    read_hint_drops(drops_off);
+    wait_cycles(16 * min_scan_interval());
+    read_hint_drops(drops_later);
+    if (drops_later != drops_off) begin
+      fail($sformatf("HINT_DROPS rose from %0d to %0d with the hot threshold at 0", drops_off, drops_later));
+    end
+    if (hint_log.size() != 0) begin
+      fail($sformatf("test error: %0d hints were taken with hint_ready low", hint_log.size()));
+    end
+
+    // Every slot was full when the threshold landed, so exactly that many records must leave.
+    note("hints off: hint_ready high, the held records leave");
+    hint_ready_pct = 100;
+    wait_cycles(300);
+    if (hint_log.size() != model.hint_capacity()) begin
+      fail($sformatf("%0d hints left after hint_ready rose, %0d records were held", hint_log.size(), model.hint_capacity()));
+    end
+    foreach (hint_log[i]) begin
+      page_t page = hint_log[i].page;
+      if (!read_probe_level.exists(page) || !read_hot(1'b1, read_probe_level[page], 3)) begin
+        fail($sformatf("held hint of page %07h, which no scan at the hot threshold 3 would make", page));
+      end
+    end
+    note($sformatf("hints off: %0d held records left, HINT_DROPS stayed at %0d", hint_log.size(), drops_off));
+    hint_log.delete();
+    wait_cycles(8 * min_scan_interval());
+    if (hint_log.size() != 0) begin
+      fail($sformatf("%0d hints after the held records, with the hot threshold at 0", hint_log.size()));
+    end
+
+    note("hints off: hot threshold back to 2");
+    wait_idle(50);
+    set_thresholds(0, 2);
+    check_hot_threshold(2);
     finish_run();
   endtask
 
@@ -2307,12 +2433,13 @@
       "directed":     test_directed();
       "ring":         test_ring();
       "core_reset":   test_core_reset();
-      "hot_zero":     test_hot_zero();
+      "hot_one":      test_hot_one();
       "flush_stress": test_flush_stress();
       "hint_drops":   test_hint_drops();
       "victim_ties":  test_victim_ties();
       "fairness":     test_fairness();
       "config":       test_config();
+      "hints_off":    test_hints_off();
       default:        fatal($sformatf("unknown test '%s'", test_name));
     endcase
   end
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -9,7 +9,7 @@
 TB_LOGS := $(TB_DIR)/logs
 TB_PERIOD_NS := 1.0
 
-TB_RUNS := workload latency model directed ring core_reset hot_zero flush_stress hint_drops victim_ties fairness config
+TB_RUNS := workload latency model directed ring core_reset hot_one flush_stress hint_drops victim_ties fairness config hints_off
 
 TB_RTL := rtl/dlt_pkg.sv $(filter-out rtl/dlt_pkg.sv,$(wildcard rtl/*.sv))
 TB_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
