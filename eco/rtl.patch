diff --git a/rtl/aggressor_table.sv b/rtl/aggressor_table.sv
index 175d209..724aae7 100644
--- a/rtl/aggressor_table.sv
+++ b/rtl/aggressor_table.sv
@@ -29,7 +29,10 @@ module aggressor_table (
   input  logic        read_valid,
   input  logic [3:0]  read_entry,
   input  logic [1:0]  read_word,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  // a hit replaced a valid entry (case 3), from release 1.1
+  output logic        evict_event
 );
 
   localparam int ENTRIES = 16;
@@ -327,6 +330,10 @@ module aggressor_table (
     end
   end
 
+  // The replaced entry is written in this cycle, so the event is raised
+  // with the write.
+  assign evict_event = b_valid & b_replace;
+
   always_ff @(posedge unit_clk) begin
     if (!reset_n) begin
       c_valid <= 1'b0;
diff --git a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
index 1b950b7..28b1f1f 100644
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -27,7 +27,7 @@ module apb_bridge (
   input  logic        acknowledge_error,
 
   input  logic        core_in_reset,
-  input  logic [2:0]  interrupt_status
+  input  logic [3:0]  interrupt_status
 );
 
   localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0010;
@@ -37,8 +37,8 @@ module apb_bridge (
 
   logic       acknowledge_seen;
   logic       core_reset_seen;
-  logic [2:0] interrupt_seen;
-  logic [2:0] irq_enable;
+  logic [3:0] interrupt_seen;
+  logic [3:0] irq_enable;
 
   logic       setup;
   logic       local_setup;
@@ -82,7 +82,7 @@ module apb_bridge (
     .q       (core_reset_seen)
   );
 
-  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : interrupt_sync
+  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : interrupt_sync
     sync_bit status_sync (
       .clk     (pclk),
       .reset_n (reset_n),
@@ -114,7 +114,7 @@ module apb_bridge (
   always_comb begin
     complete_data = 32'd0;
     if ((local_setup | local_access) & !pwrite) begin
-      complete_data = {29'd0, irq_enable};
+      complete_data = {28'd0, irq_enable};
     end else if (finish & !pwrite & !acknowledge_error) begin
       complete_data = acknowledge_read_data;
     end
@@ -159,9 +159,9 @@ module apb_bridge (
   // interrupt enable
   always_ff @(posedge unit_clk) begin
     if (!reset_n) begin
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else if ((local_setup | local_access) & pwrite) begin
-      irq_enable <= pwdata[2:0];
+      irq_enable <= pwdata[3:0];
     end
   end
 
diff --git a/rtl/coltsfoot.sv b/rtl/coltsfoot.sv
index 2ada17b..a3d6412 100644
--- a/rtl/coltsfoot.sv
+++ b/rtl/coltsfoot.sv
@@ -90,7 +90,7 @@ module coltsfoot #(
   logic             acknowledge;
   logic [31:0]      acknowledge_read_data;
   logic             acknowledge_error;
-  logic [2:0]       interrupt_status;
+  logic [3:0]       interrupt_status;
 
   // configuration
   logic             enable;
@@ -133,6 +133,7 @@ module coltsfoot #(
   logic [3:0]       occasion_combs;
   logic             occasion_done;
   logic             drop_event;
+  logic             evict_event;
 
   // tone reads
   logic [3:0]       tone_read_enable;
@@ -261,6 +262,7 @@ module coltsfoot #(
     .occasion_done              (occasion_done),
     .framing_error              (framing_error),
     .drop_event                 (drop_event),
+    .evict_event                (evict_event),
     .occasion_count             (occasion_count),
     .sequence_access_valid      (sequence_access_valid),
     .sequence_access_write      (sequence_access_write),
@@ -556,7 +558,8 @@ module coltsfoot #(
     .read_valid     (table_read_valid),
     .read_entry     (table_read_entry),
     .read_word      (table_read_word),
-    .read_data      (table_read_data)
+    .read_data      (table_read_data),
+    .evict_event    (evict_event)
   );
 
   // ----------------------------------------------------------------------
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 904d0ea..e1f2a28 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -20,7 +20,7 @@ module core_registers #(
 
   // pclk side reset state and interrupt status
   input  logic             apb_reset_n,
-  output logic [2:0]       interrupt_status,
+  output logic [3:0]       interrupt_status,
 
   // configuration
   output logic             enable,
@@ -35,6 +35,7 @@ module core_registers #(
   input  logic             occasion_done,
   input  logic             framing_error,
   input  logic             drop_event,
+  input  logic             evict_event,
   output logic [15:0]      occasion_count,
 
   // sequence store
@@ -111,6 +112,7 @@ module core_registers #(
                      | occasion_done
                      | framing_error
                      | drop_event
+                     | evict_event
                      | (!apb_running & (|interrupt_status))
                      | !reset_n;
 
@@ -192,7 +194,7 @@ module core_registers #(
 
   logic [15:0] threshold [GROUPS];
   logic [15:0] framing_count;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_clear;
   logic        register_write;
 
   assign register_write = (state == DECODE) & write;
@@ -229,13 +231,13 @@ module core_registers #(
   // Counters and interrupt status
   // ----------------------------------------------------------------------
 
-  assign status_clear = (register_write && is_register && register_index == 3'd3) ? write_data[2:0] : 3'd0;
+  assign status_clear = (register_write && is_register && register_index == 3'd3) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       occasion_count   <= 16'd0;
       framing_count    <= 16'd0;
-      interrupt_status <= 3'd0;
+      interrupt_status <= 4'd0;
     end else begin
       if (occasion_done) begin
         occasion_count <= occasion_count + 16'd1;
@@ -244,10 +246,10 @@ module core_registers #(
         framing_count <= framing_count + 16'd1;
       end
       if (!apb_running) begin
-        interrupt_status <= 3'd0;
+        interrupt_status <= 4'd0;
       end else begin
         interrupt_status <= (interrupt_status & ~status_clear)
-                          | {drop_event, framing_error, occasion_done};
+                          | {evict_event, drop_event, framing_error, occasion_done};
       end
     end
   end
@@ -280,7 +282,7 @@ module core_registers #(
         3'd0:    register_data = {16'hC011, 8'(PASSES), 8'(LANES)};
         3'd1:    register_data = {24'd0, comb_mask, 3'd0, enable};
         3'd2:    register_data = {29'd0, half_full, busy};
-        3'd3:    register_data = {29'd0, interrupt_status};
+        3'd3:    register_data = {28'd0, interrupt_status};
         3'd5:    register_data = {16'd0, occasion_count};
         3'd6:    register_data = {16'd0, framing_count};
         3'd7:    register_data = {28'd0, age_limit};
