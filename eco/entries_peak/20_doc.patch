diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 12:26:49.066939661 +0000
+++ b/doc/interface.rst	2026-12-23 12:27:53.041569177 +0000
@@ -666,6 +666,13 @@
      - counter
      - Weight words discarded (aborted, or their table became the air
        table)
+   * - 0x1C
+     - ``ENTRIES_PEAK``
+     - RW
+     - bits 5:0: the largest number of entries in use (``STATUS`` bits
+       13:8) since the core reset or the last write to this register. A
+       write with any data sets it to the number in use. Reset value 0.
+       ``rst_n`` clears it, and ``ring_rst_n`` alone leaves it.
 
 Ordering and corner cases
 -------------------------
@@ -714,6 +721,18 @@
      - ``EXT_SKIPPED`` counts both; skipped extensions count as they pass.
    * - A counter is written in the same cycle as one of its events
      - The counter is cleared and then counts the event.
+   * - ``ENTRIES_PEAK`` is written in the same cycle as an entry is taken
+     - It is set to the number in use before the entry is taken, and the
+       entry then counts, so it holds that number plus one from the next
+       cycle.
+   * - ``ENTRIES_PEAK`` is written in the same cycle as an entry is freed
+     - It is set to the number in use before the entry is freed and stays
+       there.
+   * - ``ENTRIES_PEAK`` is read in the same cycle as the number of entries
+       in use changes
+     - The read returns the number before the change if that is the
+       largest. The change shows from the next cycle, as in a ``STATUS``
+       read in the same cycle.
    * - A strobe arrives during the clear after ``rst_n``
      - The clear starts again, and the slice becomes ready later than 137
        cycles after the reset.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-23 12:26:49.068122950 +0000
+++ b/doc/spec.rst	2026-12-23 12:27:53.041927930 +0000
@@ -143,7 +143,8 @@
      - The four-cycle read pipeline toward the beamformer.
    * - Registers
      - ``cpd_slice_regs``
-     - Core side of the slice's ring node, with its counters.
+     - Core side of the slice's ring node, with its counters and the
+       peak of entries in use.
 
 SRAMs, clock gates and synchronizers are reached only through wrappers:
 ``cpd_wt_ram``, ``cpd_sched_ram``, ``cpd_clock_gate`` (on
@@ -156,7 +157,10 @@
 the depth is set to 19, the value within the accepted 16 to 32 that comes
 nearest (21,861 cells in the synthesis sweep of the slice placement record).
 It is defined once and read by both the slice and the top's credit
-counters.
+counters. Each slice's ``ENTRIES_PEAK`` register keeps the largest number
+of entries in use since it was last written, so system software can see
+how close the traffic comes to the depth before sections are rejected as
+"no entry".
 
 Cells and placed instances
 ~~~~~~~~~~~~~~~~~~~~~~~~~~
