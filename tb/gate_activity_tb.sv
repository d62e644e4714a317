// ----------------------------------------------------------------------
// gate_activity_tb.sv  Clock-gate activity check around the testbench
// ----------------------------------------------------------------------

module gate_activity_tb;

  coltsfoot_tb bench ();

  // ====================================================================
  // Gate list
  // ====================================================================

  localparam int LANES          = 15;
  localparam int TONE_MACROS    = 4;
  localparam int SEQUENCE_MACRO = 8;
  localparam int PROFILE_MACROS = 4;

  localparam int LANE_FIRST     = 0;
  localparam int ROTATOR        = 15;
  localparam int TWIDDLE        = 16;
  localparam int SEARCH         = 17;
  localparam int WRITER         = 18;
  localparam int BUFFER         = 19;
  localparam int TONE_FIRST     = 20;
  localparam int STORE          = 24;
  localparam int SEQUENCE_FIRST = 25;
  localparam int POWER          = 33;
  localparam int PROFILE        = 34;
  localparam int PROFILE_FIRST  = 35;
  localparam int SWEEP          = 39;
  localparam int TABLE          = 40;
  localparam int REPORT         = 41;
  localparam int REGISTERS      = 42;
  localparam int CLK_GATES      = 43;
  localparam int BRIDGE         = 43;
  localparam int GATES          = 44;

  string gate_name [GATES];

  initial begin
    for (int l = 0; l < LANES; l++)
      gate_name[LANE_FIRST + l] = $sformatf("lanes[%0d].correlator.lane_gate", l);
    gate_name[ROTATOR] = "rotation.rotator_gate";
    gate_name[TWIDDLE] = "twiddle_table.twiddle_gate";
    gate_name[SEARCH]  = "control.search_gate";
    gate_name[WRITER]  = "writer.writer_gate";
    gate_name[BUFFER]  = "buffer.buffer_gate";
    for (int m = 0; m < TONE_MACROS; m++)
      gate_name[TONE_FIRST + m] = $sformatf("buffer.macro[%0d].tone_macro.gate", m);
    gate_name[STORE] = "sequences.store_gate";
    for (int m = 0; m < SEQUENCE_MACRO; m++)
      gate_name[SEQUENCE_FIRST + m] = $sformatf("sequences.macro[%0d].sequence_macro.gate", m);
    gate_name[POWER]   = "power.power_gate";
    gate_name[PROFILE] = "profile_store.profile_gate";
    for (int q = 0; q < PROFILE_MACROS; q++)
      gate_name[PROFILE_FIRST + q] = $sformatf("profile_store.macro[%0d].profile_macro.gate", q);
    gate_name[SWEEP]     = "detection.sweep_gate";
    gate_name[TABLE]     = "aggressors.gate";
    gate_name[REPORT]    = "reports.gate";
    gate_name[REGISTERS] = "registers.registers_gate";
    gate_name[BRIDGE]    = "bridge.gate";
  end

  // ====================================================================
  // Gated clocks
  // ====================================================================

  logic [GATES-1:0] gated;

  for (genvar l = 0; l < LANES; l++) begin : lane_clock
    assign gated[LANE_FIRST + l] = bench.dut.lanes[l].correlator.lane_gate.gated_clk;
  end
  for (genvar m = 0; m < TONE_MACROS; m++) begin : tone_clock
    assign gated[TONE_FIRST + m] = bench.dut.buffer.macro[m].tone_macro.gate.gated_clk;
  end
  for (genvar m = 0; m < SEQUENCE_MACRO; m++) begin : sequence_clock
    assign gated[SEQUENCE_FIRST + m] = bench.dut.sequences.macro[m].sequence_macro.gate.gated_clk;
  end
  for (genvar q = 0; q < PROFILE_MACROS; q++) begin : profile_clock
    assign gated[PROFILE_FIRST + q] = bench.dut.profile_store.macro[q].profile_macro.gate.gated_clk;
  end

  assign gated[ROTATOR]   = bench.dut.rotation.rotator_gate.gated_clk;
  assign gated[TWIDDLE]   = bench.dut.twiddle_table.twiddle_gate.gated_clk;
  assign gated[SEARCH]    = bench.dut.control.search_gate.gated_clk;
  assign gated[WRITER]    = bench.dut.writer.writer_gate.gated_clk;
  assign gated[BUFFER]    = bench.dut.buffer.buffer_gate.gated_clk;
  assign gated[STORE]     = bench.dut.sequences.store_gate.gated_clk;
  assign gated[POWER]     = bench.dut.power.power_gate.gated_clk;
  assign gated[PROFILE]   = bench.dut.profile_store.profile_gate.gated_clk;
  assign gated[SWEEP]     = bench.dut.detection.sweep_gate.gated_clk;
  assign gated[TABLE]     = bench.dut.aggressors.gate.gated_clk;
  assign gated[REPORT]    = bench.dut.reports.gate.gated_clk;
  assign gated[REGISTERS] = bench.dut.registers.registers_gate.gated_clk;
  assign gated[BRIDGE]    = bench.dut.bridge.gate.gated_clk;

  // edge counts
  longint  edges     [GATES];
  realtime edge_time [GATES];

  initial
    for (int g = 0; g < GATES; g++) begin
      edges[g]     = 0;
      edge_time[g] = 0.0;
    end

  for (genvar g = 0; g < GATES; g++) begin : edge_count
    always @(posedge gated[g]) begin
      edges[g]++;
      edge_time[g] = $realtime;
    end
  end

  // ====================================================================
  // Activity that opens each gate legitimately
  // ====================================================================

  // occasion active, starting or due
  logic occasion;
  assign occasion = bench.dut.busy | bench.dut.occasion_start
                  | (bench.dut.enable & (|bench.dut.half_full));

  // The RESET summary beat is queued inside the report stream at the
  // release of rst_n, before report_tvalid rises, so the stream counts as
  // busy from the release until the beat is offered.
  logic reset_beat_pending = 1'b1;

  logic [GATES-1:0] active;

  for (genvar l = 0; l < LANES; l++) begin : lane_activity
    assign active[LANE_FIRST + l] = occasion;
  end
  for (genvar m = 0; m < TONE_MACROS; m++) begin : tone_activity
    assign active[TONE_FIRST + m] = occasion | bench.dut.tone_write_enable[m];
  end
  for (genvar m = 0; m < SEQUENCE_MACRO; m++) begin : sequence_activity
    assign active[SEQUENCE_FIRST + m] = occasion
                                      | (bench.dut.sequence_access_valid & (bench.dut.sequence_access_macro == 3'(m)));
  end
  for (genvar q = 0; q < PROFILE_MACROS; q++) begin : profile_activity
    assign active[PROFILE_FIRST + q] = occasion
                                     | (bench.dut.profile_access_valid & (bench.dut.profile_access_macro == 2'(q)));
  end

  assign active[ROTATOR] = occasion;
  assign active[TWIDDLE] = occasion;
  assign active[SEARCH]  = occasion;
  assign active[BUFFER]  = occasion;
  assign active[POWER]   = occasion;
  assign active[WRITER]  = occasion | bench.dut.enable | bench.dut.tone_tready | (|bench.dut.half_full)
                         | bench.dut.occasion_done | bench.dut.framing_error;
  assign active[STORE]   = occasion | bench.dut.sequence_access_valid;
  assign active[PROFILE] = occasion | bench.dut.profile_access_valid;
  assign active[SWEEP]   = occasion | bench.dut.framing_error;
  assign active[TABLE]   = occasion | bench.dut.table_read_valid;
  assign active[REPORT]  = occasion | bench.dut.report_valid | bench.dut.report_tvalid | reset_beat_pending;
  assign active[REGISTERS] = bench.dut.request | bench.dut.acknowledge | bench.dut.occasion_done
                           | bench.dut.framing_error | bench.dut.drop_event
                           | (!bench.dut.apb_reset_n & (|bench.dut.interrupt_status));
  assign active[BRIDGE]  = bench.psel | bench.pready;

  // ====================================================================
  // Guards after activity
  // ====================================================================

  // The sequence store registers the macro pins, reads the macro and
  // captures the word, so its gate runs 2 cycles and a macro 1 cycle past
  // an access. The profile captures a word 1 cycle after its read. Every
  // other gate closes in the cycle after its activity ends.
  int guard [GATES];

  initial begin
    for (int g = 0; g < GATES; g++)
      guard[g] = 0;
    guard[STORE]   = 2;
    guard[PROFILE] = 1;
    for (int m = 0; m < SEQUENCE_MACRO; m++)
      guard[SEQUENCE_FIRST + m] = 1;
  end

  // ====================================================================
  // Sampling
  // ====================================================================

  // Each clock is sampled in the middle of its low phase. The design's
  // registers have settled by then, the testbench has changed its inputs
  // on the falling edge, and the gate's latch is open, so the sample
  // holds the state from which the next rising edge is enabled. An edge
  // is therefore judged by the window of the sample just before it.
  localparam longint QUIET_START = 64'd1 << 40;

  longint quiet        [GATES];
  bit     window       [GATES];
  bit     was_window   [GATES];
  longint edges_seen   [GATES];
  longint idle_edges   [GATES];
  longint idle_cycles  [GATES];
  longint windows      [GATES];
  longint drain        [GATES];
  realtime first_fault [GATES];

  initial
    for (int g = 0; g < GATES; g++) begin
      quiet[g]       = QUIET_START;
      window[g]      = 0;
      edges_seen[g]  = 0;
      idle_edges[g]  = 0;
      idle_cycles[g] = 0;
      windows[g]     = 0;
      drain[g]       = -1;
      first_fault[g] = 0.0;
    end

  // A reset asserted after a sample opens the gates for the next edge,
  // so that edge is left unjudged.
  bit core_reset_asserted = 0;
  bit apb_reset_asserted  = 0;

  always @(negedge bench.dut.core_reset_n)
    core_reset_asserted = 1;

  always @(negedge bench.dut.apb_reset_n)
    apb_reset_asserted = 1;

  // drain: the most quiet cycles before an edge, outside reset
  function automatic void judge(int g, bit reset_n, bit reset_asserted);
    longint delta;
    delta = edges[g] - edges_seen[g];
    edges_seen[g] = edges[g];
    if (window[g] && !reset_asserted) begin
      idle_cycles[g]++;
      if (delta > 0) begin
        if (idle_edges[g] == 0)
          first_fault[g] = edge_time[g];
        idle_edges[g] += delta;
      end
    end
    if (delta > 0 && reset_n && quiet[g] < QUIET_START && quiet[g] > drain[g])
      drain[g] = quiet[g];

    // Reset leaves every unit idle, so the first window opens at the
    // first edge after the release, with no guard.
    if (!reset_n)
      quiet[g] = QUIET_START;
    else if (active[g])
      quiet[g] = 0;
    else if (quiet[g] < QUIET_START)
      quiet[g]++;
    was_window[g] = window[g];
    window[g] = reset_n && quiet[g] > guard[g];
    if (window[g] && !was_window[g])
      windows[g]++;
  endfunction

  always @(negedge bench.clk) begin
    #(bench.clk_half_ns / 2.0);
    if (!bench.dut.core_reset_n)
      reset_beat_pending = 1'b1;
    for (int g = 0; g < CLK_GATES; g++)
      judge(g, bench.dut.core_reset_n, core_reset_asserted);
    core_reset_asserted = 0;
    if (bench.report_tvalid)
      reset_beat_pending = 1'b0;
  end

  always @(negedge bench.pclk) begin
    #(bench.pclk_half_ns / 2.0);
    judge(BRIDGE, bench.dut.apb_reset_n, apb_reset_asserted);
    apb_reset_asserted = 0;
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  // report
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  final begin
    longint minimum_clk;
    longint minimum_pclk;
    longint minimum;
    int     failed;
    string  verdict;
    minimum_clk  = 1000;
    minimum_pclk = 100;
    void'($value$plusargs("gate_min_clk=%d", minimum_clk));
    void'($value$plusargs("gate_min_pclk=%d", minimum_pclk));
    failed = 0;
    $display("GATE %s %6s %5s %10s %8s %8s %s", padded("gate", 44), "guard", "drain", "idle", "windows", "edges", "verdict");
    for (int g = 0; g < GATES; g++) begin
      minimum = (g == BRIDGE) ? minimum_pclk : minimum_clk;
      if (idle_edges[g] > 0)
        verdict = $sformatf("FAIL open, first idle edge at %0.3f ns", first_fault[g]);
      else if (idle_cycles[g] < minimum)
        verdict = $sformatf("FAIL idle for fewer than %0d cycles", minimum);
      else
        verdict = "pass";
      if (verdict != "pass")
        failed++;
      $display("GATE %s %6d %5d %10d %8d %8d %s", padded(gate_name[g], 44), guard[g], drain[g], idle_cycles[g],
               windows[g], idle_edges[g], verdict);
    end
    if (failed == 0) begin
      $display("GATE CHECK PASS  %0d gates, test %s", GATES, bench.test_name);
    end else begin
      $display("GATE CHECK FAIL  %0d of %0d gates, test %s", failed, GATES, bench.test_name);
      $error("%0d clock gates failed the activity check", failed);
    end
  end

endmodule
