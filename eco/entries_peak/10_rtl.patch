diff -ruN a/rtl/slice/cpd_slice_regs.v b/rtl/slice/cpd_slice_regs.v
--- a/rtl/slice/cpd_slice_regs.v	2026-12-23 12:26:49.065256985 +0000
+++ b/rtl/slice/cpd_slice_regs.v	2026-12-23 12:26:57.338973516 +0000
@@ -1,4 +1,4 @@
-// Slice node registers with identity, status and event counters
+// Slice node registers with identity, status, event counters and the entry peak
 module cpd_slice_regs (
     input             clk,
     input             rst,
@@ -25,12 +25,17 @@
     localparam ADDR_WRITES_DROPPED = 8'h10;
     localparam ADDR_WEIGHT_WORDS = 8'h14;
     localparam ADDR_WEIGHT_DROPS = 8'h18;
+    localparam ADDR_ENTRIES_PEAK = 8'h1c;
 
     reg [31:0] descriptors_count;
     reg [31:0] conflicts_count;
     reg [31:0] writes_dropped_count;
     reg [31:0] weight_words_count;
     reg [31:0] weight_drops_count;
+    reg [5:0]  entries_peak;
+
+    // The peak including this cycle's count serves both the update and the read
+    wire [5:0] entries_peak_now = (in_use > entries_peak) ? in_use : entries_peak;
 
     // A write to a counter clears it, and an event in the same cycle counts after the clear
     wire clear_access = reg_valid && reg_write;
@@ -42,6 +47,7 @@
             writes_dropped_count <= 32'd0;
             weight_words_count <= 32'd0;
             weight_drops_count <= 32'd0;
+            entries_peak <= 6'd0;
         end else begin
             if (clear_access && reg_addr == ADDR_DESCRIPTORS)
                 descriptors_count <= {31'd0, descriptor};
@@ -67,6 +73,11 @@
                 weight_drops_count <= {30'd0, word_dropped};
             else
                 weight_drops_count <= weight_drops_count + {30'd0, word_dropped};
+
+            if (clear_access && reg_addr == ADDR_ENTRIES_PEAK)
+                entries_peak <= in_use;
+            else
+                entries_peak <= entries_peak_now;
         end
     end
 
@@ -83,6 +94,7 @@
                 ADDR_WRITES_DROPPED: reg_rdata <= writes_dropped_count;
                 ADDR_WEIGHT_WORDS: reg_rdata <= weight_words_count;
                 ADDR_WEIGHT_DROPS: reg_rdata <= weight_drops_count;
+                ADDR_ENTRIES_PEAK: reg_rdata <= {26'd0, entries_peak_now};
                 default: reg_rdata <= 32'd0;
             endcase
         end
