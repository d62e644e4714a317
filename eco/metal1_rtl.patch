diff --git a/rtl/coltsfoot.sv b/rtl/coltsfoot.sv
index a3d6412..a4ef04c 100644
--- a/rtl/coltsfoot.sv
+++ b/rtl/coltsfoot.sv
@@ -134,6 +134,7 @@ module coltsfoot #(
   logic             occasion_done;
   logic             drop_event;
   logic             evict_event;
+  logic             occasion_evicted;
 
   // tone reads
   logic [3:0]       tone_read_enable;
@@ -263,6 +264,7 @@ module coltsfoot #(
     .framing_error              (framing_error),
     .drop_event                 (drop_event),
     .evict_event                (evict_event),
+    .occasion_evicted           (occasion_evicted),
     .occasion_count             (occasion_count),
     .sequence_access_valid      (sequence_access_valid),
     .sequence_access_write      (sequence_access_write),
@@ -503,6 +505,7 @@ module coltsfoot #(
     .occasion_count (occasion_count),
     .framing_event  (framing_error),
     .occasion_done  (occasion_done),
+    .occasion_evicted (occasion_evicted),
     .drop_event     (drop_event),
     .pass_comb      (pass_comb),
     .pass_index     (pass_index),
@@ -582,4 +585,22 @@ module coltsfoot #(
     .free_slots    ()
   );
 
+  // ----------------------------------------------------------------------
+  // Eviction flag timing
+  // ----------------------------------------------------------------------
+
+  // The flag clears one cycle after the summary beat is written. No
+  // replacement may fall in the write cycle or the clearing cycle, or it
+  // would be lost.
+  logic evict_check_ready = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      evict_check_ready <= 1'b1;
+    end
+    if (core_reset_n && evict_check_ready) begin
+      assert (!(evict_event && ((report_valid && report_ready && report_last) || occasion_done)));
+    end
+  end
+
 endmodule
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 4e38819..53d3377 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -37,6 +37,7 @@ module core_registers #(
   input  logic             drop_event,
   input  logic             evict_event,
   output logic [15:0]      occasion_count,
+  output logic             occasion_evicted,
 
   // sequence store
   output logic             sequence_access_valid,
@@ -232,6 +233,39 @@ module core_registers #(
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Occasion eviction flag, from release 1.3.1
+  // ----------------------------------------------------------------------
+
+  // EVICTED of the summary beat: set by every replacement (case 3) and
+  // cleared after the summary beat that samples it has been written into
+  // the report buffer, an event in the clearing cycle winning. It is made
+  // in metal only from spare cells clocked by a leaf of this gate, whose
+  // enable holds evict_event, occasion_done and the reset, so the flag
+  // sits under the same gate here. occasion_done follows the cycle in
+  // which the summary is written, and no hit of the next occasion reaches
+  // the table before it, since the next occasion starts only after it.
+  always_ff @(posedge gated_clk) begin
+    if (!reset_n) begin
+      occasion_evicted <= 1'b0;
+    end else begin
+      occasion_evicted <= evict_event | (occasion_evicted & !occasion_done);
+    end
+  end
+
+  // The flag's gate must be open at its set, its clear and the reset,
+  // checked from the first reset on.
+  logic gate_check_ready = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      gate_check_ready <= 1'b1;
+    end
+    if (gate_check_ready) begin
+      assert (gate_enable || !(evict_event || occasion_done || !reset_n));
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Counters and interrupt status
   // ----------------------------------------------------------------------
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
index ef0e501..859d26d 100644
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -10,16 +10,23 @@ module metal_revision (
   output logic [3:0] revision
 );
 
+  // Metal revision 1 (release 1.3.1): bit 0 takes its tie-high cell, and
+  // its tie-low cell is left open.
+  localparam logic [3:0] METAL = 4'h1;
+
   for (genvar b = 0; b < 4; b++) begin : bit_ties
-    logic unused_high;
+    logic tied_low;
+    logic tied_high;
 
     TIELOx1_ASAP7_75t_R low (
-      .L (revision[b])
+      .L (tied_low)
     );
 
     TIEHIx1_ASAP7_75t_R high (
-      .H (unused_high)
+      .H (tied_high)
     );
+
+    assign revision[b] = METAL[b] ? tied_high : tied_low;
   end
 
 endmodule
diff --git a/rtl/sweep.sv b/rtl/sweep.sv
index 5c4b52e..7097f24 100644
--- a/rtl/sweep.sv
+++ b/rtl/sweep.sv
@@ -17,6 +17,7 @@ module sweep #(
   input  logic                 framing_event,
   output logic                 occasion_done,
   output logic                 drop_event,
+  input  logic                 occasion_evicted,
 
   // finished pass
   input  logic [1:0]           pass_comb,
@@ -613,7 +614,7 @@ module sweep #(
   assign report_valid = summary_select | result_valid;
   assign report_last  = summary_select;
   assign report_beat  = summary_select
-                      ? {1'b1, 1'b0, framing_flag, 13'd0, occasion_number, hit_count, drop_count}
+                      ? {1'b1, 1'b0, framing_flag, occasion_evicted, 12'd0, occasion_number, hit_count, drop_count}
                       : result_beat;
 
   always_ff @(posedge gated_clk) begin
