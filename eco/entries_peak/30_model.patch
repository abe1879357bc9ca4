diff -ruN a/model/cpd_ref/model.py b/model/cpd_ref/model.py
--- a/model/cpd_ref/model.py	2026-12-23 12:44:34.194180275 +0000
+++ b/model/cpd_ref/model.py	2026-12-23 12:55:49.888460481 +0000
@@ -45,6 +45,7 @@
     0x14: "WEIGHT_WORDS", 0x18: "WEIGHT_DROPS"}
 COUNTER_ADDRESS = {name: address for address, name in TOP_COUNTERS.items()}
 SLICE_ADDRESS = {name: address for address, name in SLICE_COUNTERS.items()}
+ENTRIES_PEAK = 0x1C
 REGISTER_ID = 0x43504400
 CONTROL_RESET = 3
 
@@ -149,6 +150,9 @@
         self.stranded_jump = False
         self.in_flight = []                # last symbol of each admitted section
         self.credit_returns = []           # (earliest, latest) per freed entry
+        self.peaks = {node: Range() for node in range(1, SLICES + 1)}
+        self.admissions = []               # (cycle, ENTRIES_PEAK of every node before it)
+        self.frees = []                    # (cycle, entries freed by that strobe)
         ready = release_cycle + 2 + CLEAR_CYCLES
         self.ready_window = (ready, ready + READY_LATEST)
         self.counters = {name: Range() for name in TOP_COUNTERS.values()}
@@ -246,6 +250,9 @@
         state.loaded = [list(table) for table in self.loaded]
         state.in_flight = list(self.in_flight)
         state.credit_returns = list(self.credit_returns)
+        state.peaks = {node: copy.copy(value) for node, value in self.peaks.items()}
+        state.admissions = list(self.admissions)
+        state.frees = list(self.frees)
         state.counters = {name: copy.copy(value) for name, value in self.counters.items()}
         state.slice_counters = {node: {name: copy.copy(value) for name, value in counters.items()}
                                 for node, counters in self.slice_counters.items()}
@@ -386,6 +393,8 @@
             else:
                 keep.append(last)
         self.in_flight = keep
+        if freed:
+            self._peak_fall(cycle, freed)
 
     def _guard(self, event_cycle, strobe_cycle, what):
         if event_cycle is not None and strobe_cycle - GUARD_AFTER < event_cycle < strobe_cycle + GUARD_BEFORE:
@@ -621,6 +630,7 @@
             return
         self.counters["SECTIONS"].add(1)
         self._slice_add("DESCRIPTORS", 1)
+        self._peak_rise(cycle)
         self.in_flight.append(state.last)
         self.log.append((cycle, "section", fields.section_id, "admitted"))
         self._claims(state, cycle)
@@ -716,6 +726,47 @@
             self.log.append((cycle, "load", table, beam))
         self.table_reads = [item for item in self.table_reads if item[0] != table or item[2] > cycle]
 
+    # ------------------------------------------------------------------
+    # ENTRIES_PEAK
+    # The count changes at the port cycles of the model. A strobe and a section end closer than the
+    # guard windows reach the slices in either order, so an admission there may or may not count
+    # before the entries that the strobe frees, and the peak widens to cover both.
+    def _peak_rise(self, cycle):
+        self.admissions = [item for item in self.admissions if item[0] > cycle - GUARD_AFTER]
+        self.admissions.append((cycle, {node: copy.copy(value) for node, value in self.peaks.items()}))
+        count = len(self.in_flight) + 1
+        early = sum(freed for strobe_cycle, freed in self.frees if cycle - GUARD_BEFORE < strobe_cycle <= cycle)
+        for value in self.peaks.values():
+            value.lo = max(value.lo, count)
+            value.hi = max(value.hi, count + early)
+
+    def _peak_fall(self, cycle, freed):
+        self.frees = [item for item in self.frees if item[0] > cycle - GUARD_BEFORE]
+        self.frees.append((cycle, freed))
+        late = [before for admitted, before in self.admissions if cycle - GUARD_AFTER < admitted <= cycle]
+        if late:
+            for node, value in self.peaks.items():
+                value.lo = min(value.lo, max(late[0][node].lo, len(self.in_flight)))
+
+    def _peak_read(self, node):
+        count = len(self.in_flight)
+        value = self.peaks[node]
+        return max(value.lo, count), max(value.hi, count)
+
+    def write_during(self, node, address, value, counts):
+        """A write whose core cycle is known only to fall where the entry count takes one of counts."""
+        if node and address == ENTRIES_PEAK:
+            self.peaks[node] = Range(min(counts), max(counts))
+            self._peak_forget(node)
+        else:
+            raise ValueError("write_during of node %d address %#x" % (node, address))
+
+    def _peak_forget(self, node):
+        """Events before a write no longer move the peak of its node."""
+        count = len(self.in_flight)
+        for _, before in self.admissions:
+            before[node] = Range(count, count)
+
     def _slice_add(self, name, lo, hi=None):
         for counters in self.slice_counters.values():
             counters[name].add(lo, hi)
@@ -767,6 +818,8 @@
         if address in SLICE_COUNTERS:
             value = self._pending(node, SLICE_COUNTERS[address])
             return value.lo, value.hi
+        if address == ENTRIES_PEAK:
+            return self._peak_read(node)
         return 0, 0
 
     def write(self, node, address, value):
@@ -780,6 +833,10 @@
                 self.counters[TOP_COUNTERS[address]] = Range()
         elif address in SLICE_COUNTERS:
             self.slice_counters[node][SLICE_COUNTERS[address]] = Range()
+        elif address == ENTRIES_PEAK:
+            count = len(self.in_flight)
+            self.peaks[node] = Range(count, count)
+            self._peak_forget(node)
 
     def write_maybe(self, node, address, value):
         """A write that may or may not have been performed (ring reset with it outstanding)."""
@@ -789,3 +846,6 @@
             self.counters[TOP_COUNTERS[address]].lo = 0
         elif node and address in SLICE_COUNTERS:
             self.slice_counters[node][SLICE_COUNTERS[address]].lo = 0
+        elif node and address == ENTRIES_PEAK:
+            self.peaks[node].lo = len(self.in_flight)
+            self._peak_forget(node)
diff -ruN a/model/cpd_ref/test_cpd_ref.py b/model/cpd_ref/test_cpd_ref.py
--- a/model/cpd_ref/test_cpd_ref.py	2026-12-23 12:44:34.194279421 +0000
+++ b/model/cpd_ref/test_cpd_ref.py	2026-12-23 12:55:49.463681826 +0000
@@ -229,5 +229,101 @@
             self.model.run_until(self.cycle + 100)
 
 
+class PeakTest(unittest.TestCase):
+    def setUp(self):
+        self.model = CpdModel(24)
+        self.model.core_reset(0, 10)
+        self.slot = 8000
+        self.model.add_strobe(400, time_of(self.slot, 5))
+        self.model.run_until(400)
+        self.cycle = 500
+        # four entries whose last symbols are 0 to 3 of the next slot
+        loads = [Section(k, beam=k, num_prb=1, start_prb=k, num_symbol=k + 1, exts=[Ext1(weights(k, 9))])
+                 for k in range(4)]
+        self.send(message_at(self.slot + 1, 0, loads))
+
+    def send(self, msg):
+        self.model.add_message(self.cycle, msg.to_bytes())
+        self.cycle += 200
+        self.model.run_until(self.cycle)
+
+    def strobe(self, slot, symbol):
+        """Steps of one symbol up to the given one."""
+        target = 14 * slot + symbol
+        while self.model.air < target:
+            step = self.model.air + 1
+            self.model.add_strobe(self.cycle, time_of(step // 14, step % 14))
+            self.cycle += 200
+            self.model.run_until(self.cycle)
+
+    def entries(self):
+        return self.model.read(1, 0x04)[0] >> 8
+
+    def claim(self, section_id, beam=0):
+        return message_at(self.slot + 1, 10, [Section(section_id, beam=beam, start_prb=50 + section_id, num_prb=1)])
+
+    def test_peak_stays_after_release(self):
+        self.assertEqual(self.model.read(1, 0x1C), (4, 4))
+        self.strobe(self.slot, 13)
+        self.strobe(self.slot + 1, 0)
+        self.assertEqual(self.entries(), 2)
+        for node in range(1, 9):
+            self.assertEqual(self.model.read(node, 0x1C), (4, 4))
+
+    def test_write_sets_count_of_its_node(self):
+        self.strobe(self.slot, 13)
+        self.model.write(3, 0x1C, 0xFFFFFFFF)
+        self.strobe(self.slot + 1, 0)
+        self.assertEqual(self.model.read(3, 0x1C), (3, 3))
+        self.assertEqual(self.model.read(4, 0x1C), (4, 4))
+        self.send(self.claim(10))
+        self.send(self.claim(11))
+        self.assertEqual(self.model.read(3, 0x1C), (4, 4))
+        self.send(self.claim(12))
+        self.assertEqual(self.model.read(3, 0x1C), (5, 5))
+        self.assertEqual(self.model.read(4, 0x1C), (5, 5))
+
+    def test_write_beside_a_change(self):
+        # beside an admission the write ends at the count after it; beside a release it may keep either
+        self.model.write_during(2, 0x1C, 0, (4, 5))
+        self.send(self.claim(10))
+        self.assertEqual(self.model.read(2, 0x1C), (5, 5))
+        self.strobe(self.slot, 13)
+        self.model.write_during(2, 0x1C, 0, (4, 3))
+        self.strobe(self.slot + 1, 0)
+        self.assertEqual(self.entries(), 3)
+        self.assertEqual(self.model.read(2, 0x1C), (3, 4))
+
+    def test_resets(self):
+        self.model.write_maybe(5, 0x1C, 0)
+        self.assertEqual(self.model.read(5, 0x1C), (4, 4))
+        self.strobe(self.slot, 13)
+        self.model.write_maybe(5, 0x1C, 0)
+        self.assertEqual(self.model.read(5, 0x1C), (3, 4))
+        self.model.core_reset(self.cycle, self.cycle + 8)
+        for node in range(1, 9):
+            self.assertEqual(self.model.read(node, 0x1C), (0, 0))
+
+    def test_admission_near_a_release(self):
+        # a section end 4 cycles before the strobe that frees the entry of symbol 0, and one 3 cycles after
+        # the strobe that frees symbol 1: either may count before or after the release
+        self.strobe(self.slot, 12)
+        self.model.write(1, 0x1C, 0)
+        beats = len(beats_of(self.claim(10).to_bytes()))
+        self.model.add_message(self.cycle - beats - 3, self.claim(10).to_bytes())
+        self.model.add_strobe(self.cycle, time_of(self.slot, 13))
+        self.cycle += 200
+        self.model.run_until(self.cycle)
+        self.assertEqual(self.entries(), 4)
+        self.assertEqual(self.model.read(1, 0x1C), (4, 5))
+        self.model.write(1, 0x1C, 0)
+        self.model.add_strobe(self.cycle, time_of(self.slot + 1, 0))
+        self.model.add_message(self.cycle + 4 - beats, self.claim(11).to_bytes())
+        self.model.run_until(self.cycle + 200)
+        self.assertEqual(self.entries(), 4)
+        self.assertEqual(self.model.read(1, 0x1C), (4, 5))
+        self.assertEqual(self.model.read(3, 0x1C), (4, 5))
+
+
 if __name__ == "__main__":
     unittest.main()
