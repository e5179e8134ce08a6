Metal revision dlt_metal: hot threshold 0 turns hints off in the Python model
Written by diff -u against the base sources, applied with patch -p1 by make metal-src.

--- a/model/dlt_model.py
+++ b/model/dlt_model.py
@@ -51,6 +51,9 @@
 
 DECAY_MINIMUM = 1024
 
+# Revisions, each with whether a hot threshold of 0 turns hints off
+REVISIONS = {"dlt": False, "dlt_eco": False, "dlt_metal": True}
+
 
 @dataclass
 class Way:
@@ -174,7 +177,7 @@
         return result
 
     # Scan op
-    def scan(self, set_index, cold, hot):
+    def scan(self, set_index, cold, hot, zero_stops_hints=False):
         result = OpResult("scan", self.index, set_index)
         for number, way in enumerate(self.table[set_index]):
             if not way.valid:
@@ -182,7 +185,7 @@
             if way.mask and way.write_count <= cold:
                 result.flushes.append(FlushRecord(self.index, self.page_of(set_index, number), way.mask))
                 way.mask = 0
-            if way.read_count >= hot:
+            if read_hot(way, hot, zero_stops_hints):
                 result.hints.append(HintRecord(self.index, self.page_of(set_index, number)))
         return result
 
@@ -194,6 +197,14 @@
         return OpResult("decay", self.index, set_index)
 
 
+# The threshold is the one that the core holds when the scan op reads its set. The RTL registers
+# the hint gate together with the read-hot flags, so a later change never splits an op.
+def read_hot(way, hot, zero_stops_hints):
+    if zero_stops_hints and hot == 0:
+        return False
+    return way.valid and way.read_count >= hot
+
+
 def choose_victim(ways):
     for number, way in enumerate(ways):
         if not way.valid:
@@ -208,7 +219,10 @@
 class Tracker:
     """Transaction-level model of one dlt instance."""
 
-    def __init__(self, banks=4):
+    def __init__(self, banks=4, revision="dlt"):
+        if revision not in REVISIONS:
+            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}, not {revision}")
+        self.revision = revision
         self.address_map = AddressMap(banks)
         self.banks = [Bank(b, self.address_map) for b in range(banks)]
         self.ring = dict(CONFIG_RESET)
@@ -296,7 +310,7 @@
         if set_index is None:
             set_index = bank.scan_pointer
             bank.scan_pointer = (bank.scan_pointer + 1) % SETS
-        result = bank.scan(set_index, self.cold_threshold, self.hot_threshold)
+        result = bank.scan(set_index, self.cold_threshold, self.hot_threshold, REVISIONS[self.revision])
         self.queue_records(bank, result)
         return result
 
--- a/model/test_dlt_model.py
+++ b/model/test_dlt_model.py
@@ -172,6 +172,97 @@
         self.assertEqual(self.tracker.banks[1].scan_pointer, 2)
 
 
+class MetalRevisionTest(unittest.TestCase):
+    def read_pages(self, tracker, bank, sets, reads):
+        pages = []
+        for set_index in sets:
+            page = page_of(bank, set_index, 1)
+            for _ in range(reads):
+                tracker.event(address(page), write=False)
+            pages.append(page)
+        return pages
+
+    def test_base_hot_zero_hints_every_valid_way(self):
+        for revision in ("dlt", "dlt_eco"):
+            tracker = dm.Tracker(banks=4, revision=revision)
+            tracker.write_register(dm.THRESHOLDS, 0x0001)
+            written = page_of(0, 7, 4)
+            tracker.event(address(written), write=True)
+            scan = tracker.scan(0, 7)
+            self.assertEqual([hint.page for hint in scan.hints], [written], revision)
+
+    def test_hot_zero_makes_no_hints_and_no_drops(self):
+        tracker = dm.Tracker(banks=4, revision="dlt_metal")
+        tracker.write_register(dm.THRESHOLDS, 0x0001)
+        self.read_pages(tracker, 0, range(6), 3)
+        dirty = page_of(0, 6, 2)
+        tracker.event(address(dirty, 5), write=True)
+        results = [tracker.scan(0, set_index) for set_index in range(7)]
+        self.assertEqual(sum(len(result.hints) for result in results), 0)
+        self.assertEqual(sum(result.dropped_hints for result in results), 0)
+        self.assertEqual(results[6].flushes, [dm.FlushRecord(0, dirty, 1 << 5)])
+        self.assertEqual(tracker.read_register(dm.HINT_DROPS), 0)
+
+    def test_queued_hints_leave_after_hot_zero(self):
+        tracker = dm.Tracker(banks=4, revision="dlt_metal")
+        tracker.write_register(dm.THRESHOLDS, 0x0201)
+        pages = self.read_pages(tracker, 1, range(6), 2)
+        for set_index in range(6):
+            tracker.scan(1, set_index)
+        self.assertEqual(tracker.read_register(dm.HINT_DROPS), 2)
+
+        # the four queued records still leave, and no scan adds or drops one
+        tracker.write_register(dm.THRESHOLDS, 0x0001)
+        for set_index in range(6):
+            self.assertEqual(tracker.scan(1, set_index).hints, [])
+        _, hints = tracker.drain()
+        self.assertEqual([hint.page for hint in hints], pages[:4])
+        self.assertEqual(tracker.read_register(dm.HINT_DROPS), 2)
+        self.assertEqual(tracker.read_register(dm.HINTS), 4)
+
+    def test_nonzero_thresholds_match_the_base(self):
+        for hot in (1, 2, 63):
+            trackers = [dm.Tracker(banks=3, revision=revision) for revision in ("dlt", "dlt_metal")]
+            for tracker in trackers:
+                tracker.write_register(dm.THRESHOLDS, hot << 8)
+                self.read_pages(tracker, 2, range(8), 2)
+            base, metal = ([tracker.scan(2, set_index).hints for set_index in range(8)] for tracker in trackers)
+            self.assertEqual(base, metal, hot)
+
+    def test_hints_resume_after_hot_zero(self):
+        tracker = dm.Tracker(banks=4, revision="dlt_metal")
+        tracker.write_register(dm.THRESHOLDS, 0x0000)
+        page = self.read_pages(tracker, 3, [9], 2)[0]
+        self.assertEqual(tracker.scan(3, 9).hints, [])
+        tracker.write_register(dm.THRESHOLDS, 0x0200)
+        self.assertEqual(tracker.scan(3, 9).hints, [dm.HintRecord(3, page)])
+
+    def test_scan_keeps_the_threshold_of_its_read(self):
+        tracker = dm.Tracker(banks=4, revision="dlt_metal")
+        tracker.write_register(dm.THRESHOLDS, 0x0200)
+        hot = self.read_pages(tracker, 2, [4], 2)[0]
+        self.assertEqual(tracker.scan(2, 4).hints, [dm.HintRecord(2, hot)])
+        tracker.write_register(dm.THRESHOLDS, 0x0000)
+        _, hints = tracker.drain()
+        self.assertEqual([hint.page for hint in hints], [hot])
+
+        # a scan at 0 stays without hints when the threshold rises after it
+        self.assertEqual(tracker.scan(2, 4).hints, [])
+        tracker.write_register(dm.THRESHOLDS, 0x0200)
+        _, hints = tracker.drain()
+        self.assertEqual(hints, [])
+
+    def test_threshold_register_reads_back_zero(self):
+        tracker = dm.Tracker(banks=4, revision="dlt_metal")
+        tracker.write_register(dm.THRESHOLDS, 0x0005)
+        self.assertEqual(tracker.read_register(dm.THRESHOLDS), 0x0005)
+        self.assertEqual(tracker.hot_threshold, 0)
+
+    def test_unknown_revision_is_refused(self):
+        with self.assertRaises(ValueError):
+            dm.Tracker(banks=4, revision="dlt_spare")
+
+
 class EastTest(unittest.TestCase):
     def test_round_robin_keeps_bank_order(self):
         tracker = dm.Tracker(banks=4)
