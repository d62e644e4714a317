diff --git a/tb/README.rst b/tb/README.rst
index ab55825..d83264d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,7 +14,9 @@ is compared with the expected beats of a case from ``tests/cases``, which
 the reference model generates, or with beats that the testbench derives
 from the specification's table rules. The sign-off command builds it in the
 simulator and runs it once for each entry of the bench's plus-arguments.
-A run passes when its last line is ``BENCH PASS``.
+A run passes when its last line is ``BENCH PASS``. A failing run prints
+``BENCH FAIL`` and raises ``$error``, so the simulator also exits with a
+non-zero status.
 
 1. Structure
 ============
@@ -162,6 +164,15 @@ run                          coverage
                              of all_hits; then the rewrite case, two
                              occasions on one tone buffer half with the
                              sequence store rewritten between them
+``+test=revision``           REVISION (section 11): 0x0000_1300 after both
+                             resets and after ``rst_n`` alone, PSLVERR during
+                             ``rst_n``, five writes ignored without PSLVERR,
+                             every other register unchanged by them (each
+                             away from its reset value, and DONE set by an
+                             empty occasion), PSLVERR at the unmapped offsets
+                             one bit away from 0x0020, reads back to back with
+                             AGE_LIMIT, 0x0024 and ID, and wait states as for
+                             other ``clk`` register reads
 ============================ ==================================================
 
 The plus-argument ``+case=NAME`` takes another case folder, and ``+seed=N``
@@ -906,3 +917,68 @@ spent loading the store, so the time taken falls less than the simulated
 time. The two runs recorded 22.2 s (release 1.0) and 22.4 s (release 1.1)
 for all runs together, against the sign-off's limit of 40 s. On a loaded
 machine release 1.0 took up to 39 s, so release 1.1 may too.
+
+Release 1.3 adds ``+test=revision``, which takes 11 us of simulated time.
+In two bench runs of the release 1.3 sign-off configuration it took 0.12 s
+and 0.08 s, and the eleven runs took 34.3 s and 27.5 s together.
+
+11. REVISION
+============
+
+Release 1.3 adds the read-only REVISION register at 0x0020, which reads
+0x0000_1300. The testbench holds that value as a constant, because the
+reference model has no register map. REVISION is also one of the reset
+values that ``apb``, ``resets``, ``random_start`` and every ``+then`` case
+check, and one of the read-only registers that ``apb`` writes. In the
+unmapped addresses of ``apb``, 0x0028 takes the place of 0x0020.
+
+11.1 Demonstration on broken copies
+-----------------------------------
+
+Each copy below is the RTL of release 1.3 with one change, or the RTL of
+release 1.2, placed in a build folder and run with ``+test=revision`` in
+the four-state simulator, with the RTL itself unchanged. Every copy
+failed, and the simulator exited with status 1. The first error of each is
+given below.
+
+=============== ==================================== ==================================================
+copy            change                               first error
+=============== ==================================== ==================================================
+release_1_2     the RTL of release 1.2               APB read of 0x0020 ended with PSLVERR
+base_release    bits [15:8] read 0x12                REVISION after reset (0x0020) reads 0x00001200,
+                                                     expected 0x00001300
+error_kept      PSLVERR not cleared for REVISION     APB read of 0x0020 ended with PSLVERR
+data_lost       the field not merged into the read   REVISION after reset (0x0020) reads 0x00000000,
+                data                                 expected 0x00001300
+bit5_decode     REVISION decoded from address bit 5  THRESHOLD[8] reads 0x0000f74f after REVISION
+                alone                                writes, 0xf44f written
+range_decode    REVISION decoded at 0x0020 to 0x002C APB read of 0x0024 completed without PSLVERR
+w1c_alias       a write to REVISION also clears      IRQ_STATUS (0x000c) reads 0x00000000, expected
+                IRQ_STATUS                           0x00000001
+control_alias   a write to REVISION also writes      CONTROL after REVISION writes (0x0004) reads
+                CONTROL                              0x00000001, expected 0x00000050
+threshold_alias a write to REVISION also writes      THRESHOLD[8] reads 0x00000001 after REVISION
+                THRESHOLD[8]                         writes, 0xf44f written
+bridge_local    the bridge answers REVISION in       REVISION read took 0 wait states, other clk
+                ``pclk``, without the handshake      register reads 4 to 4
+=============== ==================================== ==================================================
+
+The base_release copy, built in Verilator as the sign-off builds the
+bench, printed ``BENCH FAIL`` with 15 errors and stopped at the
+``$error`` with status 1. The bridge_local copy still refuses REVISION
+during ``rst_n``, so only the wait-state check fails on it.
+
+A copy that also forms the REVISION field for writes passed. The bridge
+drives read data only for reads, so that copy has the outputs of the RTL.
+
+11.2 Limits
+-----------
+
+The check has the following limits.
+
+- The expected value is that of release 1.3, with metal revision 0. A
+  metal change must change the constant in the testbench as well.
+- PROFILE at 0x8020, one bit away from 0x0020, is only written, because
+  its contents are unknown.
+- Wait states are compared in ``pclk`` cycles with one allowed either
+  way, so a delay of a few ``clk`` cycles in the core does not show.
diff --git a/tb/coltsfoot_tb.sv b/tb/coltsfoot_tb.sv
index 6d55445..37eef72 100644
--- a/tb/coltsfoot_tb.sv
+++ b/tb/coltsfoot_tb.sv
@@ -36,6 +36,7 @@ module coltsfoot_tb;
   localparam logic [15:0] OCCASIONS_ADDRESS  = 16'h0014;
   localparam logic [15:0] FRAMING_ADDRESS    = 16'h0018;
   localparam logic [15:0] AGE_LIMIT_ADDRESS  = 16'h001C;
+  localparam logic [15:0] REVISION_ADDRESS   = 16'h0020;
   localparam logic [15:0] THRESHOLD_ADDRESS  = 16'h0100;
   localparam logic [15:0] ENTRY_ADDRESS      = 16'h0400;
   localparam logic [15:0] SEQUENCE_ADDRESS   = 16'h2000;
@@ -44,6 +45,7 @@ module coltsfoot_tb;
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_00F0;
   localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_0008;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0A00;
+  localparam logic [31:0] REVISION_VALUE  = 32'h0000_1300;
   localparam logic [15:0] ID_PART         = 16'hC011;
   localparam logic [63:0] RESET_BEAT      = 64'hC000_0000_0000_0000;
   localparam logic [63:0] ALL_BITS        = '1;
@@ -143,8 +145,10 @@ module coltsfoot_tb;
   task automatic finish_run();
     if (errors == 0)
       $display("BENCH PASS");
-    else
+    else begin
       $display("BENCH FAIL  %0d errors in test %s", errors, test_name);
+      $error("test %s failed", test_name);
+    end
     $finish;
   endtask
 
@@ -264,7 +268,7 @@ module coltsfoot_tb;
     int offset;
     if (address[1:0] != 2'b00)
       return 0;
-    if (address <= AGE_LIMIT_ADDRESS)
+    if (address <= AGE_LIMIT_ADDRESS || address == REVISION_ADDRESS)
       return 1;
     if (address >= THRESHOLD_ADDRESS && address < threshold_address(GROUPS))
       return 1;
@@ -1538,8 +1542,8 @@ module coltsfoot_tb;
     logic [31:0] expected [$];
     logic [15:0] address [$];
     address = {CONTROL_ADDRESS, STATUS_ADDRESS, IRQ_STATUS_ADDRESS, OCCASIONS_ADDRESS, FRAMING_ADDRESS,
-               AGE_LIMIT_ADDRESS};
-    expected = {CONTROL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, AGE_LIMIT_RESET};
+               AGE_LIMIT_ADDRESS, REVISION_ADDRESS};
+    expected = {CONTROL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, AGE_LIMIT_RESET, REVISION_VALUE};
     for (int g = 0; g < GROUPS; g++) begin
       address.push_back(threshold_address(g));
       expected.push_back(THRESHOLD_RESET);
@@ -1598,8 +1602,8 @@ module coltsfoot_tb;
   task automatic check_read_only();
     logic [15:0] address [$];
     int          id;
-    address = {ID_ADDRESS, STATUS_ADDRESS, OCCASIONS_ADDRESS, FRAMING_ADDRESS, entry_address(0, 0),
-               entry_address(0, 1), entry_address(7, 2), entry_address(15, 3)};
+    address = {ID_ADDRESS, STATUS_ADDRESS, OCCASIONS_ADDRESS, FRAMING_ADDRESS, REVISION_ADDRESS,
+               entry_address(0, 0), entry_address(0, 1), entry_address(7, 2), entry_address(15, 3)};
     foreach (address[i])
       id = apb_push(1, address[i], $urandom | 32'h0001_0101, APB_OKAY);
     id = apb_push(1, IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, APB_OKAY);
@@ -1608,6 +1612,7 @@ module coltsfoot_tb;
     check_register(STATUS_ADDRESS, 32'h0, "STATUS after a write");
     check_register(OCCASIONS_ADDRESS, 32'h0, "OCCASIONS after a write");
     check_register(FRAMING_ADDRESS, 32'h0, "FRAMING_ERRORS after a write");
+    check_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION after a write");
     check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after writing ones while clear");
     check_table("after writes to the read-only entry registers");
   endtask
@@ -1616,7 +1621,7 @@ module coltsfoot_tb;
     logic [15:0] address [$];
     logic [15:0] random_address;
     int          id;
-    address = {16'h0020, 16'h0024, 16'h00FC, threshold_address(30), threshold_address(31), 16'h01FC, 16'h03FC,
+    address = {16'h0024, 16'h0028, 16'h00FC, threshold_address(30), threshold_address(31), 16'h01FC, 16'h03FC,
                entry_address(16, 0), 16'h0504, 16'h1000, 16'h1FFC, sequence_address(0, 120),
                sequence_address(0, 127), sequence_address(29, 120), sequence_address(30, 0),
                sequence_address(31, 127), 16'h6000, 16'h7FFC, 16'hA000, 16'hFFFC};
@@ -3004,6 +3009,156 @@ module coltsfoot_tb;
     check_table("after a random start and one occasion");
   endtask
 
+  // ====================================================================
+  // Test: REVISION
+  // ====================================================================
+
+  localparam int REVISION_ROUNDS = 8;
+
+  task automatic test_revision();
+    logic [31:0] value;
+    logic [31:0] patterns [$];
+    logic [15:0] thresholds [GROUPS];
+    logic [15:0] neighbour;
+    logic [15:0] element;
+    int          id;
+    int          ids [$];
+    int          threshold_ids [GROUPS];
+    int          revision_ids [$];
+    int          core_ids [$];
+    int          core_least;
+    int          core_most;
+    int          waits;
+
+    watchdog_ns = 2.0e5;
+    power_on();
+    read_identity();
+    check_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION after reset");
+
+    // refused during rst_n like every clk register
+    assert_core_reset();
+    fork
+      hold_and_release(1, 0, 2 * RESET_PCLK_CYCLES);
+    join_none
+    repeat (4) @(posedge pclk);
+    id = apb_push(0, REVISION_ADDRESS, 32'h0, APB_ERROR, 1);
+    id = apb_push(1, REVISION_ADDRESS, 32'hFFFF_FFFF, APB_ERROR, 1);
+    apb_wait(id);
+    wait (rst_n);
+    read_after_core_reset(REVISION_ADDRESS, value);
+    if (value !== REVISION_VALUE)
+      fail($sformatf("first REVISION read after rst_n returned 0x%08h", value));
+    wait_expected(2000, "RESET summary beat after rst_n");
+
+    // DONE and OCCASIONS from one empty occasion
+    write_control(0, 1);
+    expect_empty_occasion(1, 0);
+    stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 1, 0);
+    wait_expected(5000, "empty occasion");
+    occasions_total = 1;
+
+    // values other than the reset values in every writable register
+    write_control(5, 0);
+    write_irq_enable(IRQ_FRAMING | IRQ_EVICT, 1'b0);
+    write_age_limit(3);
+    for (int g = 0; g < GROUPS; g++) begin
+      thresholds[g] = 16'($urandom);
+      id = apb_push(1, threshold_address(g), {16'($urandom), thresholds[g]}, APB_OKAY);
+    end
+    element = 16'($urandom);
+    id = apb_push(1, sequence_address(0, 8), {16'($urandom), element}, APB_OKAY);
+    apb_wait(id);
+
+    // writes are ignored without an error
+    patterns = {32'hFFFF_FFFF, 32'h0000_0000, ~REVISION_VALUE, $urandom, 32'h0000_0001};
+    foreach (patterns[p]) begin
+      id = apb_push(1, REVISION_ADDRESS, patterns[p], APB_OKAY);
+      revision_ids.push_back(apb_push(0, REVISION_ADDRESS, 32'h0, APB_OKAY));
+    end
+    apb_wait(revision_ids[revision_ids.size() - 1]);
+    foreach (revision_ids[i])
+      if (apb_data(revision_ids[i]) !== REVISION_VALUE)
+        fail($sformatf("REVISION reads 0x%08h after 0x%08h was written", apb_data(revision_ids[i]), patterns[i]));
+
+    // every other register after the writes
+    check_register(ID_ADDRESS, {ID_PART, 8'(passes), 8'(lanes)}, "ID after REVISION writes");
+    check_register(CONTROL_ADDRESS, 32'h0000_0050, "CONTROL after REVISION writes");
+    check_register(IRQ_ENABLE_ADDRESS, {28'h0, IRQ_FRAMING | IRQ_EVICT}, "IRQ_ENABLE after REVISION writes");
+    check_register(AGE_LIMIT_ADDRESS, 32'h0000_0003, "AGE_LIMIT after REVISION writes");
+    check_counters(IRQ_DONE);
+    for (int g = 0; g < GROUPS; g++)
+      threshold_ids[g] = apb_push(0, threshold_address(g), 32'h0, APB_OKAY);
+    apb_wait(threshold_ids[GROUPS - 1]);
+    for (int g = 0; g < GROUPS; g++)
+      if (apb_data(threshold_ids[g]) !== {16'h0, thresholds[g]})
+        fail($sformatf("THRESHOLD[%0d] reads 0x%08h after REVISION writes, 0x%04h written", g,
+                       apb_data(threshold_ids[g]), thresholds[g]));
+    check_register(sequence_address(0, 8), {16'h0, element}, "SEQUENCE[0][8] after REVISION writes");
+    check_table("after REVISION writes");
+    if (irq !== 1'b0)
+      fail("irq high after REVISION writes with DONE not enabled");
+
+    // unmapped offsets one bit away from REVISION
+    for (int b = 2; b < 16; b++) begin
+      neighbour = REVISION_ADDRESS ^ (16'h1 << b);
+      if (!mapped(neighbour)) begin
+        id = apb_push(0, neighbour, 32'h0, APB_ERROR);
+        id = apb_push(1, neighbour, $urandom, APB_ERROR);
+      end
+    end
+    apb_wait(id);
+
+    // Mapped neighbours, ID aside, which is read below. PROFILE is only written, because its
+    // contents are unknown.
+    check_register(threshold_address(8), {16'h0, thresholds[8]}, "THRESHOLD[8] beside REVISION");
+    check_register(entry_address(2, 0), 32'h0, "ENTRY_INFO[2] beside REVISION");
+    check_register(sequence_address(0, 8), {16'h0, element}, "SEQUENCE[0][8] beside REVISION");
+    apb_wait(apb_push(1, REVISION_ADDRESS ^ 16'h8000, $urandom, APB_OKAY));
+
+    // back to back with its neighbours, so that a stale response shows
+    for (int round = 0; round < REVISION_ROUNDS; round++) begin
+      ids.push_back(apb_push(0, REVISION_ADDRESS, 32'h0, APB_OKAY));
+      ids.push_back(apb_push(0, AGE_LIMIT_ADDRESS, 32'h0, APB_OKAY));
+      ids.push_back(apb_push(0, REVISION_ADDRESS, 32'h0, APB_OKAY));
+      ids.push_back(apb_push(0, REVISION_ADDRESS + 16'h4, 32'h0, APB_ERROR));
+      ids.push_back(apb_push(1, REVISION_ADDRESS, $urandom, APB_OKAY));
+      ids.push_back(apb_push(0, ID_ADDRESS, 32'h0, APB_OKAY));
+    end
+    apb_wait(ids[ids.size() - 1]);
+    revision_ids.delete();
+    for (int round = 0; round < REVISION_ROUNDS; round++) begin
+      id = ids[6 * round];
+      revision_ids.push_back(id);
+      revision_ids.push_back(id + 2);
+      core_ids.push_back(id + 1);
+      core_ids.push_back(id + 5);
+      if (apb_data(id) !== REVISION_VALUE || apb_data(id + 2) !== REVISION_VALUE)
+        fail($sformatf("REVISION reads 0x%08h and 0x%08h around an AGE_LIMIT read", apb_data(id),
+                       apb_data(id + 2)));
+      if (apb_data(id + 1) !== 32'h0000_0003)
+        fail($sformatf("AGE_LIMIT reads 0x%08h between REVISION reads", apb_data(id + 1)));
+      if (apb_data(id + 5) !== {ID_PART, 8'(passes), 8'(lanes)})
+        fail($sformatf("ID reads 0x%08h after a REVISION write", apb_data(id + 5)));
+    end
+
+    // Wait states as for the other clk register reads. The clocks are asynchronous, so one
+    // wait state more or fewer than any of theirs is allowed.
+    core_least = APB_WAIT_LIMIT;
+    core_most  = 0;
+    foreach (core_ids[i]) begin
+      waits      = apb_waits_log[core_ids[i] % APB_SLOTS];
+      core_least = waits < core_least ? waits : core_least;
+      core_most  = waits > core_most ? waits : core_most;
+    end
+    foreach (revision_ids[i]) begin
+      waits = apb_waits_log[revision_ids[i] % APB_SLOTS];
+      if (waits < core_least - 1 || waits > core_most + 1)
+        fail($sformatf("REVISION read took %0d wait states, other clk register reads %0d to %0d", waits,
+                       core_least, core_most));
+    end
+    note($sformatf("clk register reads took %0d to %0d wait states", core_least, core_most));
+  endtask
+
   // ====================================================================
   // Pclk-side control outputs
   // ====================================================================
@@ -3050,6 +3205,7 @@ module coltsfoot_tb;
       "resets":       test_resets();
       "framing":      test_framing();
       "random_start": test_random_start(then_ns);
+      "revision":     test_revision();
 
       // evict runs its case as the case's own run does, then the EVICT trials
       default: begin
@@ -3060,7 +3216,7 @@ module coltsfoot_tb;
     endcase
     if (then_name != "") begin
       case (test_name)
-        "workload", "backpressure", "aging", "apb", "resets", "framing":
+        "workload", "backpressure", "aging", "apb", "resets", "framing", "revision":
           fail({"test ", test_name, " does not take +then"});
         default:
           test_next_case(then_name);
