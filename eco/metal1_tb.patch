diff --git a/tb/README.rst b/tb/README.rst
index d83264d..bfa657d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,8 +10,9 @@ Coltsfoot-CLI testbench plan
 The testbench ``coltsfoot_tb`` drives and observes only the ports of
 ``coltsfoot``, as a user of the block would. It is written from the
 Coltsfoot-CLI interface specification and checks itself. Every report beat
-is compared with the expected beats of a case from ``tests/cases``, which
-the reference model generates, or with beats that the testbench derives
+is compared with the expected beats of a case from ``tests/cases_1_3_1``
+(``tests/cases`` up to release 1.3), which the reference model
+generates, or with beats that the testbench derives
 from the specification's table rules. The sign-off command builds it in the
 simulator and runs it once for each entry of the bench's plus-arguments.
 A run passes when its last line is ``BENCH PASS``. A failing run prints
@@ -54,6 +55,7 @@ table shadow          the 16 aggressor table entries, advanced by the
                       the beats of a repeated symbol, keeps every state
                       of every entry for reads made during a search, and
                       marks the hits that replace an entry and so set EVICT
+                      and, from release 1.3.1, EVICTED in their summary beat
 EVICT watch           in the case runs, with EVICT alone enabled, ``irq`` is
                       low until the symbol of the first occasion with a
                       replacement has been taken, high within 4 ``pclk``
@@ -164,7 +166,7 @@ run                          coverage
                              of all_hits; then the rewrite case, two
                              occasions on one tone buffer half with the
                              sequence store rewritten between them
-``+test=revision``           REVISION (section 11): 0x0000_1300 after both
+``+test=revision``           REVISION (section 11): 0x0000_1301 after both
                              resets and after ``rst_n`` alone, PSLVERR during
                              ``rst_n``, five writes ignored without PSLVERR,
                              every other register unchanged by them (each
@@ -173,6 +175,14 @@ run                          coverage
                              one bit away from 0x0020, reads back to back with
                              AGE_LIMIT, 0x0024 and ID, and wait states as for
                              other ``clk`` register reads
+``+test=evicted``            the EVICTED flag (section 12): an occasion on a
+                             table that is not full, several replacements in
+                             one occasion, a summary beat that waits behind a
+                             low ``report_tready`` while the next occasion
+                             replaces an entry, a replacement as the last hit
+                             of a pass with ``report_tready`` low, and
+                             ``rst_n`` between a replacement and its summary
+                             beat, each checked beat by beat
 ============================ ==================================================
 
 The plus-argument ``+case=NAME`` takes another case folder, and ``+seed=N``
@@ -922,11 +932,16 @@ Release 1.3 adds ``+test=revision``, which takes 11 us of simulated time.
 In two bench runs of the release 1.3 sign-off configuration it took 0.12 s
 and 0.08 s, and the eleven runs took 34.3 s and 27.5 s together.
 
+Release 1.3.1 adds ``+test=evicted`` as the twelfth run, the most that the
+sign-off allows. It takes 319 us of simulated time, of which about
+176 us load the sequence store. Its times are given in section 12.3.
+
 11. REVISION
 ============
 
 Release 1.3 adds the read-only REVISION register at 0x0020, which reads
-0x0000_1300. The testbench holds that value as a constant, because the
+0x0000_1300, and 0x0000_1301 in release 1.3.1 (metal revision 1). The
+testbench holds the value of its release as a constant, because the
 reference model has no register map. REVISION is also one of the reset
 values that ``apb``, ``resets``, ``random_start`` and every ``+then`` case
 check, and one of the read-only registers that ``apb`` writes. In the
@@ -976,9 +991,211 @@ drives read data only for reads, so that copy has the outputs of the RTL.
 
 The check has the following limits.
 
-- The expected value is that of release 1.3, with metal revision 0. A
-  metal change must change the constant in the testbench as well.
+- The expected value is a constant of the testbench, 0x0000_1301 from
+  release 1.3.1. A further metal change must change it as well.
 - PROFILE at 0x8020, one bit away from 0x0020, is only written, because
   its contents are unknown.
 - Wait states are compared in ``pclk`` cycles with one allowed either
   way, so a delay of a few ``clk`` cycles in the core does not show.
+
+12. EVICTED flag
+================
+
+From release 1.3.1, bit 60 (EVICTED) of a summary beat is 1 when at least
+one hit of the occasion that the beat closes replaced a table entry, and 0
+otherwise and on the RESET beat. The flag is taken when the summary beat
+is written into the block's report buffer, not when the port hands it
+over, and ``rst_n`` clears it (Coltsfoot-CLI interface specification,
+section 1.3).
+
+12.1 Checks
+-----------
+
+Every report beat of every run is compared with its expected beat in all
+64 bits, so EVICTED is checked on every summary beat. The cases in
+``tests/cases_1_3_1`` come from the reference model of release 1.3.1,
+which sets the flag. Where the testbench makes the beats itself (a
+repeated symbol, the flat occasions of section 9, quiet and empty
+occasions), the table shadow sets EVICTED when one of the occasion's hits
+replaced an entry, and every case summary beat must also agree with the
+shadow. The RESET beat must read 0xC000_0000_0000_0000, and bits 59:48 of
+a summary beat must be 0.
+
+An unknown bit in a compared field fails the comparison. Before release
+1.3.1 the four-state simulator let it pass, because the comparison
+itself became unknown.
+
+12.2 The evicted run
+--------------------
+
+``+test=evicted`` runs the evicted case (six occasions on comb offset 0,
+each enabled group hitting once in window 0 at delay 0) with EVICT alone
+enabled in IRQ_ENABLE, so that ``irq`` shows each replacement when it is
+made. EVICT is cleared after each step. The steps are listed below.
+
+==== ====================== ==================== ================================== ==========
+step occasions              ``report_tready``    observed at the ports              EVICTED
+==== ====================== ==================== ================================== ==========
+1    1: 10 allocations      high                 table shadow not full, no          0
+                                                 replacement beat, ``irq`` low
+2    2: 6 allocations, then high                 4 replacement hit beats            1
+     4 replacements
+3    3: 2 updates, 1 drop,  low from before      OCCASIONS reads 3 with summary     0, then 1
+     and 4 back to back:    occasion 3 until     beat 3 not taken, ``irq`` rises
+     replacement as the     ``irq`` rises in     with no beat taken since the
+     last hit of pass 0     occasion 4           start, and OCCASIONS still reads
+                                                 3 once summary beat 3 has left
+4    5: replacement as the  low until OCCASIONS  ``irq`` rises and OCCASIONS        1
+     last hit of pass 1     reads 5              reaches 5 with no beat taken
+5    6: replacement in      high                 ``rst_n`` half a ``clk`` cycle     RESET beat
+     pass 0, cut by                              after the replacement's hit beat   0
+     ``rst_n``                                   left, before the summary beat
+                                                 was offered
+6    1 again on the         high                 no replacement since the reset     0
+     emptied table
+==== ====================== ==================== ================================== ==========
+
+In step 3 summary beat 3 is written while occasion 4 has not started, the
+replacement follows while it waits, and summary beat 4 is written after it
+has left. A flag cleared when the port takes a beat, instead of when the
+beat is written, would therefore give summary beat 4 a 0. OCCASIONS counts
+the occasions that have ended, so it shows from the ports when a summary
+beat has been written.
+
+The run prints one line starting with ``SCENARIO`` for each of the five
+situations below once the testbench has observed it, and fails with
+``BENCH FAIL`` and ``$error`` when one of them is missing.
+
+- an occasion on a table that is not full (steps 1 and 6)
+- several replacements in one occasion (step 2)
+- a summary beat waiting across the next occasion's replacement (step 3)
+- a replacement as the last hit of a pass with ``report_tready`` low
+  (step 4, and step 3 for pass 0)
+- ``rst_n`` between a replacement and its summary beat (steps 5 and 6)
+
+It also checks the register reset values and IRQ_ENABLE after the reset,
+``irq`` low after each step without a replacement, and the counters,
+IRQ_STATUS and the table at its end.
+
+12.3 Results
+------------
+
+On this revision the run printed ``BENCH PASS`` in the four-state
+simulator through ``make bench``, with all five ``SCENARIO`` lines, and
+ended at 319 us of simulated time (clk cycle 489,701). A first version of
+the RTL's check of the flag's clock gate failed at the first ``clk`` edge
+before any reset in that simulator, in every run; it now waits for the
+first reset, as the assertions of section 3 do, and the run exits without
+error. The three lines on the waiting summary beat, the last hit and the
+reset are shown below.
+
+.. code-block:: text
+
+   SCENARIO summary beat waiting across the next occasion's replacement: occasion 4 replaced an entry
+     in the last hit of pass 0 at clk 380412 with report_tready low since before occasion 3, summary
+     beats 8000000300030001 and 9000000400030000
+   SCENARIO replacement as the last hit of a pass with report_tready low: the last hit of occasion 5,
+     in pass 1, replaced an entry and its summary beat was queued with report_tready low, summary
+     beat 9000000500030000
+   SCENARIO rst_n between a replacement and its summary beat: rst_n half a clk cycle after the
+     replacement hit beat of occasion 6 left at clk 444688, before its summary beat, then summary
+     beat 80000001000a0000
+
+All twelve runs passed in one bench run of the release 1.3.1 sign-off
+configuration (design and bench checks only), which recorded 36.2 s of
+simulation for the twelve together, against the limit of 40 s. The
+simulated time and the time taken by each run are listed below.
+
+============================================= ========== ==========
+run                                           simulated  time taken
+============================================= ========== ==========
+``workload``                                  408 us     4.77 s
+``evict +then=table_full``                    493 us     3.69 s
+``aging``                                     644 us     7.25 s
+``saturation``                                295 us     3.09 s
+``close_powers +then=filter_rounding``        560 us     5.82 s
+``apb``                                       276 us     1.78 s
+``resets``                                    288 us     1.76 s
+``framing``                                   249 us     1.28 s
+``backpressure``                              275 us     2.11 s
+``random_start +then=rewrite``                465 us     2.53 s
+``revision``                                  11 us      0.10 s
+``evicted``                                   319 us     2.06 s
+total                                         4,283 us   36.2 s
+============================================= ========== ==========
+
+The runs were made four at a time on a machine shared with other work.
+Two earlier passes of the twelve runs, one after the other with a
+two-state build made in a build folder, took 29.7 s and 37.1 s, of which
+``evicted`` took 2.0 s and 2.1 s. The limit can therefore be exceeded on
+a loaded machine.
+
+12.4 Demonstration on broken copies
+-----------------------------------
+
+Each copy below is the patched RTL of release 1.3.1 with one change,
+placed in a build folder and run with ``+test=evicted`` in the four-state
+simulator, with the RTL itself unchanged. The command is shown below.
+
+.. code-block:: text
+
+   make -s GRADE=1536 DESIGN_JSON=design_metal1.json BENCH_DIR=build/metal1/src/tb BENCH_TEST=evicted \
+     RTL_FILES="<design_metal1.json files, the changed ones from the copy>" \
+     BENCH_PLUSARGS="+period_ns=0.651042" bench
+
+Every copy printed ``BENCH FAIL`` and raised ``$error`` in the evicted
+run, and the correct RTL passed. The first error of each is listed below,
+with the other runs that failed when all twelve were made on the copy.
+These runs were made with the first version of the RTL's gate check,
+whose failure before the first reset (section 12.3) is left out.
+Report beat 12 is summary beat 1, 23 is 2, 27 is 3, 31 is 4 and 48 is
+summary beat 1 after the reset.
+
+============= ====================== ====== ========================== ===================
+copy          change                 errors first error in ``evicted`` other runs that
+                                                                       failed
+============= ====================== ====== ========================== ===================
+taken_clear   the flag cleared when  1      report beat 31: expected   none
+              the port takes a              9000000400030000, seen
+              summary beat                  8000000400030000
+never_cleared the flag cleared by    1      report beat 27: expected   saturation, apb,
+              ``rst_n`` alone               8000000300030001, seen     resets, framing
+                                            9000000300030001
+bit60_zero    bit 60 of the summary  3      report beat 23: expected   all but workload,
+              beat left 0                   90000002000a0000, seen     aging and revision
+                                            80000002000a0000
+reset_kept    the flag not cleared   2      report beat 12: expected   workload, aging,
+              by ``rst_n``                  80000001000a0000, seen     framing, revision
+                                            X0000001000a0000
+port_sampled  bit 60 of a summary    4      report beat 23: expected   as bit60_zero
+              beat taken from the           90000002000a0000, seen
+              flag as it leaves             80000002000a0000
+              the port
+============= ====================== ====== ========================== ===================
+
+The taken_clear copy fails only in step 3 of the evicted run, the
+situation for which the waiting summary beat is made, and passes every
+other run. The reset_kept copy starts unknown in four states, which is
+what the other four runs saw. Run again with every register starting at
+0, as a two-state simulator starts, it failed the evicted run only at step
+6, with ``report beat 48: expected 80000001000a0000, seen
+90000001000a0000``.
+
+12.5 Limits
+-----------
+
+The check has the following limits.
+
+- The write of a summary beat into the report buffer is seen only through
+  OCCASIONS and ``irq``, thousands of ``clk`` cycles from the replacement.
+  A replacement in the write cycle of the previous summary beat, or in
+  the cycle after it, is not aimed at and cannot be made at the ports,
+  because the next occasion starts after the write.
+- ``rst_n`` is asserted about 14,000 cycles before the summary beat would
+  have been written, not in its write cycle.
+- ``presetn`` is not aimed at. A flag cleared by ``presetn`` would not be
+  seen, because the occasion that ``resets`` runs under ``presetn`` has no
+  replacement.
+- With more than 32 beats waiting, the search stalls. The run keeps at
+  most 7 beats waiting, so a replacement held back by a full buffer is
+  not covered.
diff --git a/tb/coltsfoot_tb.sv b/tb/coltsfoot_tb.sv
index 37eef72..58b0d2b 100644
--- a/tb/coltsfoot_tb.sv
+++ b/tb/coltsfoot_tb.sv
@@ -45,8 +45,9 @@ module coltsfoot_tb;
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_00F0;
   localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_0008;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0A00;
-  localparam logic [31:0] REVISION_VALUE  = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_1301;
   localparam logic [15:0] ID_PART         = 16'hC011;
+  localparam string       CASE_FOLDER     = "tests/cases_1_3_1/";
   localparam logic [63:0] RESET_BEAT      = 64'hC000_0000_0000_0000;
   localparam logic [63:0] ALL_BITS        = '1;
 
@@ -329,13 +330,13 @@ module coltsfoot_tb;
   task automatic load_case(string name);
     string folder;
     int    beat;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     foreach (case_params[i])
       case_params[i] = '0;
     if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "seq.hex"}) ||
         !file_exists({folder, "thr.hex"}) || !file_exists({folder, "tones.hex"}) ||
         !file_exists({folder, "expect.hex"}))
-      fatal($sformatf("case %s is incomplete or missing in tests/cases", name));
+      fatal($sformatf("case %s is incomplete or missing in %s", name, CASE_FOLDER));
     $readmemh({folder, "params.hex"}, case_params);
     $readmemh({folder, "seq.hex"}, case_sequences);
     $readmemh({folder, "thr.hex"}, case_thresholds);
@@ -652,6 +653,8 @@ module coltsfoot_tb;
   longint      summary_offer_cycle  = 0;
   longint      evicts_offered       = 0;
   longint      cycles_per_comb      = 0;
+  longint      ready_cycles         = 0;
+  logic [63:0] last_summary_beat    = '0;
 
   always @(negedge clk) begin
     case (report_ready_mode)
@@ -701,10 +704,11 @@ module coltsfoot_tb;
 
     // fields every beat must satisfy
     if (data[63]) begin
+      last_summary_beat = data;
       if (data[62]) begin
         occasion_seen = 0;
       end else begin
-        if (data[60:48] != 13'h0)
+        if (data[59:48] != 12'h0)
           fail($sformatf("summary beat %016h has reserved bits set", data));
         if (data[47:32] != 16'(occasion_seen + 1))
           fail($sformatf("summary beat %016h: occasion %0d follows occasion %0d", data, data[47:32], occasion_seen));
@@ -732,7 +736,7 @@ module coltsfoot_tb;
     // beat expected here
     if (expect_head != expect_tail) begin
       slot = expect_head % MAX_BEATS;
-      if (((data ^ expect_data[slot]) & expect_mask[slot]) != 64'h0)
+      if (((data ^ expect_data[slot]) & expect_mask[slot]) !== 64'h0)
         fail($sformatf("report beat %0d: expected %016h, seen %016h", beats_received, expect_data[slot], data));
       if (data[63] && !data[62] && measure_on && symbol_done_cycle.size() != 0) begin
         start = symbol_done_cycle.pop_front();
@@ -791,6 +795,8 @@ module coltsfoot_tb;
           end else if (!report_tlast && report_tdata[62])
             drops_offered++;
         end
+        if (report_tready)
+          ready_cycles++;
         if (report_tvalid && report_tready) begin
           report_beat(report_tdata, report_tlast);
           report_waiting = 0;
@@ -1301,6 +1307,10 @@ module coltsfoot_tb;
   // Expected beats of an occasion
   // ====================================================================
 
+  // replacements of the occasion last queued, and the case beat of the last one
+  int          occasion_replaced      = 0;
+  int          occasion_last_replaced = -1;
+
   // Hits come from the case. With from_case the case's beats are queued and must agree with the
   // table rules; otherwise the table rules make the beats (a repeat of the occasion's symbol).
   function automatic int expect_occasion(int occasion, int number, bit framing, bit from_case);
@@ -1311,20 +1321,25 @@ module coltsfoot_tb;
     int          drops;
     hits  = 0;
     drops = 0;
+    occasion_replaced      = 0;
+    occasion_last_replaced = -1;
     table_start_occasion();
     for (int b = case_first[occasion]; b < case_summary[occasion]; b++) begin
       case_beat = case_expect[b];
       beat = table_take_hit(case_beat[57:56], case_beat[55:51], case_beat[50:47], case_beat[46:40], case_beat[15:0]);
       if (from_case && beat != case_beat)
         fail($sformatf("case beat %0d is %016h, the table rules give %016h", b, case_beat, beat));
-      if (table_replaced)
+      if (table_replaced) begin
         evict_note_replacement();
+        occasion_replaced++;
+        occasion_last_replaced = b;
+      end
       expect_push(from_case ? case_beat : beat, ALL_BITS, -1, table_replaced);
       hits++;
       drops += int'(beat[62]);
     end
     table_end_occasion(case_mask[occasion], age_limit_now);
-    summary   = {1'b1, 1'b0, framing, 13'h0, 16'(number), 16'(hits), 16'(drops)};
+    summary   = {1'b1, 1'b0, framing, occasion_replaced != 0, 12'h0, 16'(number), 16'(hits), 16'(drops)};
     case_beat = case_expect[case_summary[occasion]];
     case_beat[61]    = framing;
     case_beat[47:32] = 16'(number);
@@ -1339,12 +1354,12 @@ module coltsfoot_tb;
   function automatic void expect_quiet_occasion(int mask, int number);
     table_start_occasion();
     table_end_occasion(mask, age_limit_now);
-    expect_push({1'b1, 1'b0, 1'b0, 13'h0, 16'(number), 32'h0}, ALL_BITS, $countones(4'(mask)));
+    expect_push({1'b1, 1'b0, 1'b0, 1'b0, 12'h0, 16'(number), 32'h0}, ALL_BITS, $countones(4'(mask)));
   endfunction
 
   function automatic void expect_empty_occasion(int number, bit framing);
     table_start_occasion();
-    expect_push({1'b1, 1'b0, framing, 13'h0, 16'(number), 32'h0}, ALL_BITS, 0);
+    expect_push({1'b1, 1'b0, framing, 1'b0, 12'h0, 16'(number), 32'h0}, ALL_BITS, 0);
   endfunction
 
   // ====================================================================
@@ -2055,7 +2070,7 @@ module coltsfoot_tb;
           replaced += int'(table_replaced);
         end
     table_end_occasion(1 << comb, age_limit_now);
-    expect_push({1'b1, 1'b0, 1'b0, 13'h0, 16'(flat_number), 16'(hits), 16'(drops)}, ALL_BITS, 1);
+    expect_push({1'b1, 1'b0, 1'b0, replaced != 0, 12'h0, 16'(flat_number), 16'(hits), 16'(drops)}, ALL_BITS, 1);
     return replaced;
   endfunction
 
@@ -3159,6 +3174,232 @@ module coltsfoot_tb;
     note($sformatf("clk register reads took %0d to %0d wait states", core_least, core_most));
   endtask
 
+  // ====================================================================
+  // Test: EVICTED flag of the summary beat
+  // ====================================================================
+
+  // The case has six occasions of comb offset 0. Occasion 1 allocates into
+  // a table that stays not full, 2 fills it and replaces several entries,
+  // 3 only updates and drops, 4 replaces with the last hit of pass 0, 5
+  // with the last hit of pass 1, and 6 replaces in pass 0 and is cut short
+  // by rst_n. Occasion 1 then runs again on the emptied table.
+  localparam int EVICTED_OCCASIONS = 6;
+  localparam int EVICTED_WAIT      = 4 * 14400;
+
+  localparam int SCENARIO_QUEUED   = 0;
+  localparam int SCENARIO_LAST_HIT = 1;
+  localparam int SCENARIO_RESET    = 2;
+  localparam int SCENARIO_SEVERAL  = 3;
+  localparam int SCENARIO_ROOM     = 4;
+
+  bit    scenario_seen  [5];
+  string scenario_names [5] = '{"summary beat waiting across the next occasion's replacement",
+                                "replacement as the last hit of a pass with report_tready low",
+                                "rst_n between a replacement and its summary beat",
+                                "several replacements in one occasion",
+                                "occasion on a table that is not full"};
+
+  function automatic void scenario_observed(int index, string what);
+    scenario_seen[index] = 1;
+    $display("SCENARIO %0s: %0s", scenario_names[index], what);
+  endfunction
+
+  function automatic int table_entries();
+    int count;
+    count = 0;
+    for (int e = 0; e < ENTRIES; e++)
+      count += int'(table_valid[e]);
+    return count;
+  endfunction
+
+  // no later hit of the occasion in the same comb offset and pass
+  function automatic bit ends_pass(int occasion, int b);
+    int pass;
+    pass = int'(case_expect[b][55:51]) / lanes;
+    for (int later = b + 1; later < case_summary[occasion]; later++)
+      if (case_expect[later][57:56] == case_expect[b][57:56] && int'(case_expect[later][55:51]) / lanes == pass)
+        return 0;
+    return 1;
+  endfunction
+
+  task automatic read_occasions(output int count);
+    logic [31:0] value;
+    read_register(OCCASIONS_ADDRESS, value);
+    count = int'(value[15:0]);
+  endtask
+
+  task automatic wait_occasions(int number, string what);
+    int count;
+    for (int attempt = 0; attempt < 20000; attempt++) begin
+      read_occasions(count);
+      if (count >= number)
+        return;
+    end
+    fatal($sformatf("%s: OCCASIONS never reached %0d", what, number));
+  endtask
+
+  // irq follows EVICT alone
+  task automatic wait_evict_irq(string what);
+    longint start;
+    start = cycle;
+    while (irq !== 1'b1) begin
+      @(posedge pclk);
+      if (cycle - start > EVICTED_WAIT)
+        fatal($sformatf("%s: irq still low after %0d cycles with EVICT enabled", what, EVICTED_WAIT));
+    end
+  endtask
+
+  task automatic evicted_occasion(int occasion, int number);
+    if (case_thr_set[occasion] != threshold_set)
+      write_thresholds(case_thr_set[occasion]);
+    if (case_mask[occasion] != control_mask)
+      write_control(case_mask[occasion], 1);
+    void'(expect_occasion(occasion, number, 0, 1));
+    stream_case_symbol(occasion);
+  endtask
+
+  task automatic test_evicted();
+    logic [63:0] waiting_summary;
+    longint      ready_before;
+    longint      evicts_before;
+    longint      offered;
+    longint      replaced_cycle;
+    longint      start;
+    int          count;
+    int          last;
+    bit          met;
+
+    load_case(case_name);
+    if (case_occasions != EVICTED_OCCASIONS)
+      fatal($sformatf("case %s has %0d occasions, %0d expected", case_name, case_occasions, EVICTED_OCCASIONS));
+    watchdog_ns = 6.0e5;
+    power_on();
+    read_identity();
+    write_age_limit(case_age_limit);
+    load_sequences(case_seq_set[0]);
+    write_irq_enable(IRQ_EVICT, 1'b0);
+    write_thresholds(case_thr_set[0]);
+    write_control(case_mask[0], 1);
+
+    // 1: allocations only
+    evicts_before = evicts_offered;
+    evicted_occasion(0, 1);
+    wait_expected(100000, "EVICTED occasion 1");
+    if (table_entries() < ENTRIES && occasion_replaced == 0 && evicts_offered == evicts_before)
+      scenario_observed(SCENARIO_ROOM, $sformatf("occasion 1 left %0d of %0d entries taken, summary beat %016h",
+                                                 table_entries(), ENTRIES, last_summary_beat));
+    wait_cycles(200);
+    if (irq !== 1'b0)
+      fail("irq high with EVICT enabled after an occasion without replacement");
+
+    // 2: the table fills, then several replacements
+    evicts_before = evicts_offered;
+    evicted_occasion(1, 2);
+    wait_expected(100000, "EVICTED occasion 2");
+    if (evicts_offered - evicts_before >= 2)
+      scenario_observed(SCENARIO_SEVERAL, $sformatf("occasion 2 sent %0d replacement hit beats, summary beat %016h",
+                                                    evicts_offered - evicts_before, last_summary_beat));
+    wait_cycles(200);
+    write_irq_status(IRQ_EVICT, 1'b0);
+
+    // 3 and 4 back to back. Summary beat 3 waits behind a low report_tready
+    // while the last hit of occasion 4's pass 0 replaces an entry, and
+    // leaves before summary beat 4 is queued.
+    report_ready_mode = 4;
+    wait_cycles(2);
+    ready_before = ready_cycles;
+    evicted_occasion(2, 3);
+    wait_started(3);
+    evicted_occasion(3, 4);
+    last = occasion_last_replaced;
+    wait_occasions(3, "summary beat 3 behind a low report_tready");
+    if (irq !== 1'b0)
+      fail("irq high with EVICT enabled before occasion 4's first pass ended");
+    wait_evict_irq("replacement of occasion 4");
+    replaced_cycle = cycle;
+    read_occasions(count);
+    met = ready_cycles == ready_before && summaries_received == 2 && count == 3 && occasion_replaced == 1 &&
+          last >= 0 && int'(case_expect[last][55:51]) < lanes && ends_pass(3, last);
+    report_ready_mode = 0;
+    while (summaries_received < 3)
+      @(posedge clk);
+    waiting_summary = last_summary_beat;
+    read_occasions(count);
+    wait_expected(100000, "EVICTED occasions 3 and 4");
+    if (met && count == 3)
+      scenario_observed(SCENARIO_QUEUED,
+                        {$sformatf("occasion 4 replaced an entry in the last hit of pass 0 at clk %0d ", replaced_cycle),
+                         "with report_tready low since before occasion 3, ",
+                         $sformatf("summary beats %016h and %016h", waiting_summary, last_summary_beat)});
+    wait_cycles(200);
+    write_irq_status(IRQ_EVICT, 1'b0);
+
+    // 5: the last hit of the occasion replaces, with report_tready low
+    report_ready_mode = 4;
+    wait_cycles(2);
+    ready_before = ready_cycles;
+    evicted_occasion(4, 5);
+    last = occasion_last_replaced;
+    wait_evict_irq("replacement of occasion 5");
+    wait_occasions(5, "summary beat 5 behind a low report_tready");
+    met = ready_cycles == ready_before && summaries_received == 4 && occasion_replaced == 1 &&
+          last == case_summary[4] - 1 && ends_pass(4, last);
+    report_ready_mode = 0;
+    wait_expected(100000, "EVICTED occasion 5");
+    if (met)
+      scenario_observed(SCENARIO_LAST_HIT,
+                        {$sformatf("the last hit of occasion 5, in pass %0d, replaced an entry ",
+                                   int'(case_expect[last][55:51]) / lanes),
+                         "and its summary beat was queued with report_tready low, ",
+                         $sformatf("summary beat %016h", last_summary_beat)});
+    wait_cycles(200);
+    write_irq_status(IRQ_EVICT, 1'b0);
+
+    // 6: rst_n once the replacement's hit beat has reached the port
+    evicts_before = evicts_offered;
+    offered       = summaries_offered;
+    evicted_occasion(5, 6);
+    start = cycle;
+    while (evicts_offered == evicts_before) begin
+      @(posedge clk);
+      if (cycle - start > EVICTED_WAIT)
+        fatal("EVICTED occasion 6: no replacement hit beat");
+    end
+    replaced_cycle = cycle;
+    @(negedge clk);
+    met = summaries_offered == offered;
+    note("rst_n asserted after the replacement of occasion 6");
+    assert_core_reset();
+    hold_and_release(1, 0);
+    wait_expected(10000, "RESET summary beat in occasion 6");
+    check_core_reset_state("after rst_n in occasion 6");
+    check_register(IRQ_ENABLE_ADDRESS, {28'h0, IRQ_EVICT}, "IRQ_ENABLE kept through rst_n");
+    if (irq !== 1'b0)
+      fail("irq high after rst_n cleared EVICT");
+
+    // occasion 1 again on the emptied table
+    write_age_limit(case_age_limit);
+    evicts_before = evicts_offered;
+    run_case(0, 1, 0);
+    wait_expected(100000, "occasion 1 after rst_n");
+    if (met && occasion_replaced == 0 && evicts_offered == evicts_before)
+      scenario_observed(SCENARIO_RESET,
+                        {$sformatf("rst_n half a clk cycle after the replacement hit beat of occasion 6 left at clk %0d, ",
+                                   replaced_cycle),
+                         $sformatf("before its summary beat, then summary beat %016h", last_summary_beat)});
+    wait_cycles(200);
+    check_counters(IRQ_DONE);
+    check_table("after the EVICTED run");
+
+    count = 0;
+    foreach (scenario_seen[i])
+      if (!scenario_seen[i])
+        fail($sformatf("EVICTED run: no %s", scenario_names[i]));
+      else
+        count++;
+    note($sformatf("EVICTED run: %0d of 5 scenarios observed", count));
+  endtask
+
   // ====================================================================
   // Pclk-side control outputs
   // ====================================================================
@@ -3206,6 +3447,7 @@ module coltsfoot_tb;
       "framing":      test_framing();
       "random_start": test_random_start(then_ns);
       "revision":     test_revision();
+      "evicted":      test_evicted();
 
       // evict runs its case as the case's own run does, then the EVICT trials
       default: begin
@@ -3216,7 +3458,7 @@ module coltsfoot_tb;
     endcase
     if (then_name != "") begin
       case (test_name)
-        "workload", "backpressure", "aging", "apb", "resets", "framing", "revision":
+        "workload", "backpressure", "aging", "apb", "resets", "framing", "revision", "evicted":
           fail({"test ", test_name, " does not take +then"});
         default:
           test_next_case(then_name);
