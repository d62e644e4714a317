diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index e1f2a28..4e38819 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -59,6 +59,11 @@ module core_registers #(
   input  logic [31:0]      table_read_data
 );
 
+  // REVISION, from release 1.3: the base release in bits [15:8], which
+  // only a new base layout changes, and the metal revision in [3:0].
+  localparam logic [15:0] REVISION_ADDRESS = 16'h0020;
+  localparam logic [7:0]  BASE_RELEASE     = 8'h13;
+
   localparam int GROUPS = 30;
   localparam int TONES  = 120;
   localparam int PASSES = (GROUPS + LANES - 1) / LANES;
@@ -418,10 +423,24 @@ module core_registers #(
     end
   end
 
+  // REVISION overrides the response in front of the capture registers:
+  // a read returns the field, and neither a read nor a write of it is an
+  // error. Writes are ignored.
+  logic        is_revision;
+  logic [3:0]  metal_field;
+  logic [31:0] revision_data;
+
+  metal_revision revision_ties (
+    .revision (metal_field)
+  );
+
+  assign is_revision   = address == REVISION_ADDRESS;
+  assign revision_data = (is_revision & !write) ? {16'd0, BASE_RELEASE, 4'd0, metal_field} : 32'd0;
+
   always_ff @(posedge gated_clk) begin
     if (state == RESPOND) begin
-      acknowledge_read_data <= response_data;
-      acknowledge_error     <= response_error;
+      acknowledge_read_data <= response_data | revision_data;
+      acknowledge_error     <= response_error & !is_revision;
     end
   end
 
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
new file mode 100644
index 0000000..ef0e501
--- /dev/null
+++ b/rtl/metal_revision.sv
@@ -0,0 +1,25 @@
+// ----------------------------------------------------------------------
+// metal_revision.sv  Metal revision field of the REVISION register
+// ----------------------------------------------------------------------
+
+// Each bit is driven by its own tie-low cell of the kit, with an unused
+// tie-high cell beside it. A metal-only change sets a bit by moving its
+// net from the tie-low cell to the tie-high cell, so the base layers
+// stay as they are. Both cells are kept through synthesis and layout.
+module metal_revision (
+  output logic [3:0] revision
+);
+
+  for (genvar b = 0; b < 4; b++) begin : bit_ties
+    logic unused_high;
+
+    TIELOx1_ASAP7_75t_R low (
+      .L (revision[b])
+    );
+
+    TIEHIx1_ASAP7_75t_R high (
+      .H (unused_high)
+    );
+  end
+
+endmodule
