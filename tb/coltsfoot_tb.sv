// ----------------------------------------------------------------------
// coltsfoot_tb.sv  Self-checking top-level testbench of the search engine
// ----------------------------------------------------------------------

module coltsfoot_tb;

  // ====================================================================
  // Sizes and register map
  // ====================================================================

  localparam int  GROUPS            = 30;
  localparam int  TONES             = 120;
  localparam int  BINS              = 120;
  localparam int  SET_WORDS         = GROUPS * TONES;
  localparam int  SYMBOL_BEATS      = 480;
  localparam int  ENTRIES           = 16;
  localparam int  MAX_OCCASIONS     = 64;
  localparam int  MAX_SETS          = 16;
  localparam int  MAX_BEATS         = 65536;
  localparam int  PARAM_WORDS       = 3 + 3 * MAX_OCCASIONS;
  localparam int  HISTORY_DEPTH     = 4096;
  localparam int  APB_SLOTS         = 8192;
  localparam int  APB_WAIT_LIMIT    = 200;
  localparam int  RESET_PCLK_CYCLES = 8;
  localparam real PCLK_PERIOD_NS    = 8.138;
  localparam int  IRQ_PCLK_CYCLES   = 4;
  localparam int  EVENT_CLK_CYCLES  = 8;
  localparam int  REFUSAL_WAITS     = 0;
  localparam int  MAX_ERRORS_SHOWN  = 40;

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0010;
  localparam logic [15:0] OCCASIONS_ADDRESS  = 16'h0014;
  localparam logic [15:0] FRAMING_ADDRESS    = 16'h0018;
  localparam logic [15:0] AGE_LIMIT_ADDRESS  = 16'h001C;
  localparam logic [15:0] THRESHOLD_ADDRESS  = 16'h0100;
  localparam logic [15:0] ENTRY_ADDRESS      = 16'h0400;
  localparam logic [15:0] SEQUENCE_ADDRESS   = 16'h2000;
  localparam logic [15:0] PROFILE_ADDRESS    = 16'h8000;

  localparam logic [31:0] CONTROL_RESET   = 32'h0000_00F0;
  localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_0008;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0A00;
  localparam logic [15:0] ID_PART         = 16'hC011;
  localparam logic [63:0] RESET_BEAT      = 64'hC000_0000_0000_0000;
  localparam logic [63:0] ALL_BITS        = '1;

  localparam logic [2:0] IRQ_DONE    = 3'b001;
  localparam logic [2:0] IRQ_FRAMING = 3'b010;
  localparam logic [2:0] IRQ_DROP    = 3'b100;

  localparam logic [1:0] APB_ANY   = 2'd0;
  localparam logic [1:0] APB_OKAY  = 2'd1;
  localparam logic [1:0] APB_ERROR = 2'd2;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] tone_tdata    = '0;
  logic        tone_tvalid   = 1'b0;
  logic        tone_tready;
  logic        tone_tlast    = 1'b0;
  logic [63:0] report_tdata;
  logic        report_tvalid;
  logic        report_tready = 1'b0;
  logic        report_tlast;
  logic        pclk          = 1'b0;
  logic        presetn       = 1'b0;
  logic [15:0] paddr         = '0;
  logic        psel          = 1'b0;
  logic        penable       = 1'b0;
  logic        pwrite        = 1'b0;
  logic [31:0] pwdata        = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;

  coltsfoot dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tone_tdata    (tone_tdata),
    .tone_tvalid   (tone_tvalid),
    .tone_tready   (tone_tready),
    .tone_tlast    (tone_tlast),
    .report_tdata  (report_tdata),
    .report_tvalid (report_tvalid),
    .report_tready (report_tready),
    .report_tlast  (report_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ====================================================================
  // Run control
  // ====================================================================

  string  test_name       = "workload";
  string  case_name       = "";
  string  then_name       = "";
  int     seed            = 1;
  int     errors          = 0;
  longint cycle           = 0;
  real    watchdog_ns     = 0.0;
  int     lanes           = 15;
  int     passes          = 2;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR  %0.3f ns  clk %0d  %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE   %0.3f ns  clk %0d  %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // A wait that cannot end makes every later check meaningless, so it ends the run.
  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  real clk_half_ns     = 0.339084;
  real pclk_half_ns    = PCLK_PERIOD_NS / 2.0;
  real pclk_offset_ns  = 2.9;
  real pclk_stretch_ns = 0.0;
  real clk_rise_ns     = 0.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns) clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_half_ns) clk = 1'b0;
    end
  end

  // Stretching one high phase moves pclk against clk. A stretch is taken
  // at the next rising edge, so that one set just after an edge still acts.
  initial begin
    real offset_ns;
    real stretch_ns;
    if ($value$plusargs("pclk_offset_ns=%f", offset_ns))
      pclk_offset_ns = offset_ns;
    #(pclk_offset_ns);
    forever begin
      #(pclk_half_ns) pclk = 1'b1;
      stretch_ns      = pclk_stretch_ns;
      pclk_stretch_ns = 0.0;
      #(pclk_half_ns + stretch_ns) pclk = 1'b0;
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  // ====================================================================
  // Float code
  // ====================================================================

  function automatic logic [63:0] decode_code(logic [15:0] code);
    logic [63:0] mantissa;
    int          exponent;
    if (code == 16'h0)
      return 64'h0;
    mantissa = 64'd1024 + 64'(code[9:0]);
    exponent = int'(code[15:10]);
    if (exponent >= 11)
      return mantissa << (exponent - 11);
    return mantissa >> (11 - exponent);
  endfunction

  function automatic logic [15:0] float_code(logic [63:0] power);
    int          lead;
    logic [63:0] mantissa;
    lead = -1;
    for (int b = 63; b >= 0; b--)
      if (power[b] && lead < 0)
        lead = b;
    if (lead < 0)
      return 16'h0;
    if (lead >= 10)
      mantissa = power >> (lead - 10);
    else
      mantissa = power << (10 - lead);
    return {6'(lead + 1), mantissa[9:0]};
  endfunction

  // ====================================================================
  // Addresses
  // ====================================================================

  function automatic logic [15:0] threshold_address(int group);
    return THRESHOLD_ADDRESS + 16'(4 * group);
  endfunction

  function automatic logic [15:0] entry_address(int entry, int word);
    return ENTRY_ADDRESS + 16'(16 * entry + 4 * word);
  endfunction

  function automatic logic [15:0] sequence_address(int group, int k);
    return SEQUENCE_ADDRESS + 16'(4 * (128 * group + k));
  endfunction

  function automatic logic [15:0] profile_address(int macro, int row, int half);
    return PROFILE_ADDRESS + 16'(8 * (256 * macro + row) + 4 * half);
  endfunction

  function automatic bit mapped(logic [15:0] address);
    int offset;
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= AGE_LIMIT_ADDRESS)
      return 1;
    if (address >= THRESHOLD_ADDRESS && address < threshold_address(GROUPS))
      return 1;
    if (address >= ENTRY_ADDRESS && address < entry_address(ENTRIES, 0))
      return 1;
    if (address >= SEQUENCE_ADDRESS && address < sequence_address(GROUPS, 0)) begin
      offset = int'(address) - int'(SEQUENCE_ADDRESS);
      offset = offset / 4;
      return (offset % 128) < TONES;
    end
    if (address >= PROFILE_ADDRESS && address < 16'hA000)
      return 1;
    return 0;
  endfunction

  // ====================================================================
  // Case files
  // ====================================================================

  logic [31:0] case_params     [PARAM_WORDS];
  logic [15:0] case_sequences  [MAX_SETS * SET_WORDS];
  logic [15:0] case_thresholds [MAX_SETS * GROUPS];
  logic [31:0] case_tones      [MAX_OCCASIONS * SYMBOL_BEATS];
  logic [63:0] case_expect     [MAX_BEATS];
  int          case_occasions  = 0;
  int          case_beats      = 0;
  int          case_age_limit  = 0;
  int          case_mask       [MAX_OCCASIONS];
  int          case_seq_set    [MAX_OCCASIONS];
  int          case_thr_set    [MAX_OCCASIONS];
  int          case_first      [MAX_OCCASIONS];
  int          case_summary    [MAX_OCCASIONS];
  bit          case_any_drop   = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // simulated time of a case
  function automatic real case_estimate_ns();
    int loads;
    int combs;
    loads = 1;
    combs = 0;
    for (int i = 0; i < case_occasions; i++) begin
      if (i > 0 && case_seq_set[i] != case_seq_set[i - 1])
        loads++;
      combs += $countones(4'(case_mask[i]));
    end
    return 1.0e5 + 1.5e5 * loads + 4.0e4 * combs;
  endfunction

  task automatic load_case(string name);
    string folder;
    int    beat;
    folder = {"tests/cases/", name, "/"};
    foreach (case_params[i])
      case_params[i] = '0;
    if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "seq.hex"}) ||
        !file_exists({folder, "thr.hex"}) || !file_exists({folder, "tones.hex"}) ||
        !file_exists({folder, "expect.hex"}))
      fatal($sformatf("case %s is incomplete or missing in tests/cases", name));
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "seq.hex"}, case_sequences);
    $readmemh({folder, "thr.hex"}, case_thresholds);
    $readmemh({folder, "tones.hex"}, case_tones);
    $readmemh({folder, "expect.hex"}, case_expect);

    case_occasions = int'(case_params[0]);
    case_beats     = int'(case_params[1]);
    case_age_limit = int'(case_params[2]);
    if (case_occasions < 1 || case_occasions > MAX_OCCASIONS || case_beats < 1 || case_beats > MAX_BEATS)
      fatal($sformatf("case %s: %0d occasions and %0d beats are outside the bench's limits",
                      name, case_occasions, case_beats));

    // occasion settings
    for (int i = 0; i < case_occasions; i++) begin
      case_mask[i]    = int'(case_params[3 + 3 * i]) & 15;
      case_seq_set[i] = int'(case_params[4 + 3 * i]);
      case_thr_set[i] = int'(case_params[5 + 3 * i]);
      if (case_seq_set[i] >= MAX_SETS || case_thr_set[i] >= MAX_SETS)
        fatal($sformatf("case %s occasion %0d: set index beyond the bench's limits", name, i));
    end

    // beats of each occasion, summary last
    beat = 0;
    case_any_drop = 0;
    for (int i = 0; i < case_occasions; i++) begin
      case_first[i] = beat;
      while (beat < case_beats && !case_expect[beat][63]) begin
        if (case_expect[beat][62])
          case_any_drop = 1;
        beat++;
      end
      if (beat >= case_beats || case_expect[beat][47:32] != 16'(i + 1))
        fatal($sformatf("case %s: no summary beat numbered %0d in expect.hex", name, i + 1));
      case_summary[i] = beat;
      beat++;
    end
    if (beat != case_beats)
      fatal($sformatf("case %s: %0d beats follow the last summary beat", name, case_beats - beat));
    note($sformatf("case %s: %0d occasions, %0d beats, AGE_LIMIT %0d", name, case_occasions, case_beats,
                   case_age_limit));
  endtask

  // ====================================================================
  // Aggressor table shadow, advanced as expected beats are queued
  // ====================================================================

  logic        table_valid    [ENTRIES];
  logic        table_pristine [ENTRIES];
  logic        table_hit      [ENTRIES];
  logic [1:0]  table_comb     [ENTRIES];
  logic [4:0]  table_group    [ENTRIES];
  logic [3:0]  table_window   [ENTRIES];
  logic [6:0]  table_delay    [ENTRIES];
  logic [3:0]  table_age      [ENTRIES];
  logic [55:0] table_power    [ENTRIES];

  // entry states, for reads during updates
  logic [31:0] history_info   [ENTRIES][HISTORY_DEPTH];
  logic [55:0] history_power  [ENTRIES][HISTORY_DEPTH];
  logic [1:0]  history_kind   [ENTRIES][HISTORY_DEPTH];
  int          history_count  [ENTRIES];
  int          history_cursor [ENTRIES];

  function automatic logic [31:0] entry_info(int entry);
    return {table_valid[entry], 1'b0, table_comb[entry], 3'b000, table_group[entry], table_window[entry],
            1'b0, table_delay[entry], 4'b0000, table_age[entry]};
  endfunction

  // Kind 0 reads exactly zero, kind 1 reads the entry exactly and kind 2 is freed, with only
  // VALID defined.
  function automatic logic [1:0] entry_kind(int entry);
    if (table_pristine[entry])
      return 2'd0;
    return table_valid[entry] ? 2'd1 : 2'd2;
  endfunction

  function automatic void history_note(int entry);
    int n;
    n = history_count[entry];
    if (n >= HISTORY_DEPTH)
      return;
    history_info[entry][n]  = entry_info(entry);
    history_power[entry][n] = table_power[entry];
    history_kind[entry][n]  = entry_kind(entry);
    history_count[entry]    = n + 1;
  endfunction

  function automatic void table_clear();
    for (int e = 0; e < ENTRIES; e++) begin
      table_valid[e]    = 1'b0;
      table_pristine[e] = 1'b1;
      table_hit[e]      = 1'b0;
      table_comb[e]     = '0;
      table_group[e]    = '0;
      table_window[e]   = '0;
      table_delay[e]    = '0;
      table_age[e]      = '0;
      table_power[e]    = '0;
      history_count[e]  = 0;
      history_cursor[e] = 0;
      history_note(e);
    end
  endfunction

  function automatic void table_start_occasion();
    for (int e = 0; e < ENTRIES; e++)
      table_hit[e] = 1'b0;
  endfunction

  function automatic logic [63:0] table_take_hit(logic [1:0] comb, logic [4:0] group, logic [3:0] window,
                                                 logic [6:0] delay, logic [15:0] peak);
    logic [55:0] power;
    int          chosen;
    int          smallest;
    bit          update;
    longint      difference;

    power  = decode_code(peak)[55:0];
    chosen = -1;
    update = 0;

    // key already held
    for (int e = 0; e < ENTRIES; e++)
      if (chosen < 0 && table_valid[e] && table_comb[e] == comb && table_group[e] == group &&
          table_window[e] == window) begin
        chosen = e;
        update = 1;
      end

    // lowest free entry
    for (int e = 0; e < ENTRIES; e++)
      if (chosen < 0 && !table_valid[e])
        chosen = e;

    // smallest filtered power, replaced only by a larger hit
    if (chosen < 0) begin
      smallest = 0;
      for (int e = 1; e < ENTRIES; e++)
        if (table_power[e] < table_power[smallest])
          smallest = e;
      if (power > table_power[smallest])
        chosen = smallest;
    end

    if (chosen < 0)
      return {1'b0, 1'b1, 4'd0, comb, group, window, delay, 8'd0, 16'd0, peak};

    if (update) begin
      difference = longint'({8'd0, power}) - longint'({8'd0, table_power[chosen]});
      table_power[chosen] = 56'(longint'({8'd0, table_power[chosen]}) + difference / 4);
    end else begin
      table_power[chosen]  = power;
      table_comb[chosen]   = comb;
      table_group[chosen]  = group;
      table_window[chosen] = window;
    end
    table_valid[chosen]    = 1'b1;
    table_pristine[chosen] = 1'b0;
    table_hit[chosen]      = 1'b1;
    table_delay[chosen]    = delay;
    table_age[chosen]      = 4'd0;
    history_note(chosen);
    return {1'b0, 1'b0, 4'(chosen), comb, group, window, delay, 8'd0,
            float_code({8'd0, table_power[chosen]}), peak};
  endfunction

  function automatic void table_end_occasion(int mask, int age_limit);
    for (int e = 0; e < ENTRIES; e++)
      if (table_valid[e] && !table_hit[e] && mask[int'(table_comb[e])]) begin
        if (table_age[e] != 4'd15)
          table_age[e] = table_age[e] + 4'd1;
        if (age_limit != 0 && int'(table_age[e]) >= age_limit)
          table_valid[e] = 1'b0;
        history_note(e);
      end
  endfunction

  // A read must match a state at or after the one matched by the previous read of the entry.
  function automatic void history_check(int entry, logic [31:0] info, bit with_power, logic [55:0] power,
                                        string what);
    bit found;
    found = 0;
    for (int n = history_cursor[entry]; n < history_count[entry] && !found; n++) begin
      case (history_kind[entry][n])
        2'd0: found = info == 32'h0 && (!with_power || power == 56'h0);
        2'd1: found = info == history_info[entry][n] && (!with_power || power == history_power[entry][n]);
        default: found = !info[31];
      endcase
      if (found)
        history_cursor[entry] = n;
    end
    if (!found)
      fail($sformatf("%s of entry %0d: info 0x%08h power 0x%014h matches no state of the entry since the last read",
                     what, entry, info, power));
  endfunction

  // ====================================================================
  // Tone source
  // ====================================================================

  typedef struct packed {
    logic        error_event;
    logic        complete;
    logic        last;
    logic [31:0] data;
  } tone_beat_t;

  tone_beat_t tone_queue[$];
  bit         tone_taken         = 0;
  int         tone_gap_percent   = 0;
  longint     tones_accepted     = 0;
  longint     tone_stalls        = 0;
  longint     framing_events     = 0;
  longint     symbol_done_cycle[$];

  always @(negedge clk) begin
    if (!tone_tvalid || tone_taken) begin
      tone_taken = 0;
      if (tone_queue.size() != 0 && (tone_gap_percent == 0 || $urandom_range(99) >= tone_gap_percent)) begin
        tone_tvalid = 1'b1;
        tone_tdata  = tone_queue[0].data;
        tone_tlast  = tone_queue[0].last;
      end else begin
        tone_tvalid = 1'b0;
        tone_tlast  = 1'b0;
      end
    end
  end

  function automatic void tone_push(logic [31:0] data, bit last, bit complete, bit error_event);
    tone_beat_t beat;
    beat.error_event = error_event;
    beat.complete    = complete;
    beat.last        = last;
    beat.data        = data;
    tone_queue.push_back(beat);
  endfunction

  function automatic void tone_flush();
    tone_queue.delete();
    tone_taken  = 0;
    tone_tvalid = 1'b0;
    tone_tlast  = 1'b0;
  endfunction

  function automatic void stream_case_symbol(int occasion);
    for (int t = 0; t < SYMBOL_BEATS; t++)
      tone_push(case_tones[occasion * SYMBOL_BEATS + t], t == SYMBOL_BEATS - 1, t == SYMBOL_BEATS - 1, 0);
  endfunction

  // random tones, tlast on beat last_at (none when negative)
  function automatic void stream_random(int beats, int last_at, bit complete, bit error_event);
    for (int t = 0; t < beats; t++)
      tone_push($urandom, t == last_at, complete && t == last_at, error_event && t == last_at);
  endfunction

  task automatic wait_tones_taken(longint limit, string what);
    longint start;
    start = cycle;
    while (tone_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fatal($sformatf("%s: %0d tone beats still not accepted after %0d cycles", what, tone_queue.size(), limit));
    end
  endtask

  // ====================================================================
  // Report sink and checker
  // ====================================================================

  int          report_ready_mode    = 0;
  int          report_ready_percent = 100;
  int          report_run_length    = 0;
  logic [63:0] expect_data  [MAX_BEATS];
  logic [63:0] expect_mask  [MAX_BEATS];
  int          expect_combs [MAX_BEATS];
  int          expect_head          = 0;
  int          expect_tail          = 0;
  bit          expect_any_beat      = 0;
  bit          checks_armed         = 0;
  bit          reset_seen           = 0;
  bit          report_waiting       = 0;
  logic [63:0] report_held_data     = '0;
  logic        report_held_last     = 1'b0;
  longint      beats_received       = 0;
  longint      summaries_received   = 0;
  longint      summaries_offered    = 0;
  longint      drops_offered        = 0;
  int          occasion_seen        = 0;
  int          hits_since_summary   = 0;
  int          drops_since_summary  = 0;
  bit          measure_on           = 0;
  longint      last_summary_cycle   = 0;
  longint      summary_offer_cycle  = 0;
  longint      cycles_per_comb      = 0;

  always @(negedge clk) begin
    case (report_ready_mode)
      0: report_tready = 1'b1;
      1: report_tready = $urandom_range(99) < report_ready_percent;
      2: report_tready = !report_tready;
      4: report_tready = 1'b0;
      default: begin
        // bursts with occasional long stalls
        if (report_run_length <= 0) begin
          report_tready = !report_tready;
          if (report_tready)
            report_run_length = $urandom_range(12, 1);
          else if ($urandom_range(9) == 0)
            report_run_length = $urandom_range(3000, 400);
          else
            report_run_length = $urandom_range(40, 1);
        end
        report_run_length--;
      end
    endcase
  end

  function automatic void expect_push(logic [63:0] data, logic [63:0] mask, int combs);
    int slot;
    slot = expect_tail % MAX_BEATS;
    expect_data[slot]  = data;
    expect_mask[slot]  = mask;
    expect_combs[slot] = combs;
    expect_tail++;
  endfunction

  function automatic void expect_clear();
    expect_head = expect_tail;
  endfunction

  function automatic void report_beat(logic [63:0] data, logic last);
    int     slot;
    longint start;
    longint per_comb;

    beats_received++;
    if (last !== data[63])
      fail($sformatf("report_tlast %b on beat %016h", last, data));

    // fields every beat must satisfy
    if (data[63]) begin
      if (data[62]) begin
        occasion_seen = 0;
      end else begin
        if (data[60:48] != 13'h0)
          fail($sformatf("summary beat %016h has reserved bits set", data));
        if (data[47:32] != 16'(occasion_seen + 1))
          fail($sformatf("summary beat %016h: occasion %0d follows occasion %0d", data, data[47:32], occasion_seen));
        if (data[31:16] != 16'(hits_since_summary) || data[15:0] != 16'(drops_since_summary))
          fail($sformatf("summary beat %016h: %0d hit beats and %0d drops were sent", data, hits_since_summary,
                         drops_since_summary));
        occasion_seen = int'(data[47:32]);
        summaries_received++;
      end
      hits_since_summary  = 0;
      drops_since_summary = 0;
    end else begin
      if (data[39:32] != 8'h0 || data[55:51] >= 5'd30 || data[50:47] >= 4'd12 || data[46:40] >= 7'd120 ||
          int'(data[46:40]) / 10 != int'(data[50:47]) || data[15:0] == 16'h0)
        fail($sformatf("hit beat %016h has a field out of range", data));
      if (data[62] && (data[61:58] != 4'h0 || data[31:16] != 16'h0))
        fail($sformatf("dropped hit beat %016h has ENTRY or FILTERED set", data));
      if (!data[62] && data[31:16] == 16'h0)
        fail($sformatf("hit beat %016h has a zero filtered power", data));
      hits_since_summary++;
      if (data[62])
        drops_since_summary++;
    end

    // beat expected here
    if (expect_head != expect_tail) begin
      slot = expect_head % MAX_BEATS;
      if (((data ^ expect_data[slot]) & expect_mask[slot]) != 64'h0)
        fail($sformatf("report beat %0d: expected %016h, seen %016h", beats_received, expect_data[slot], data));
      if (data[63] && !data[62] && measure_on && symbol_done_cycle.size() != 0) begin
        start = symbol_done_cycle.pop_front();
        if (last_summary_cycle > start)
          start = last_summary_cycle;
        start++;
        if (expect_combs[slot] > 0) begin
          per_comb = (cycle - start + longint'(expect_combs[slot])) / longint'(expect_combs[slot]);
          note($sformatf("occasion %0d: %0d cycles for %0d comb offsets", data[47:32], cycle - start + 1,
                         expect_combs[slot]));
          if (per_comb > cycles_per_comb)
            cycles_per_comb = per_comb;
        end
      end
      expect_head++;
    end else if (!expect_any_beat) begin
      fail($sformatf("unexpected report beat %016h", data));
    end
    if (data[63])
      last_summary_cycle = cycle;
  endfunction

  // ====================================================================
  // Stream monitors
  // ====================================================================

  always @(posedge clk) begin
    tone_beat_t beat;
    cycle++;

    if (checks_armed) begin
      if (!rst_n) begin
        assert (!tone_tready)
        else fail("tone_tready high while rst_n is asserted");
        assert (!report_tvalid)
        else fail("report_tvalid high while rst_n is asserted");
        report_waiting = 0;
      end else begin
        if (reset_seen && $isunknown({tone_tready, report_tvalid}))
          fail("tone_tready or report_tvalid unknown after reset");
        if (report_waiting) begin
          assert (report_tvalid)
          else fail($sformatf("report_tvalid withdrawn from waiting beat %016h", report_held_data));
          assert (!report_tvalid || (report_tdata === report_held_data && report_tlast === report_held_last))
          else fail($sformatf("report beat changed from %016h to %016h while waiting", report_held_data, report_tdata));
        end
        if (report_tvalid && !report_waiting) begin
          if (report_tlast && !report_tdata[62]) begin
            summaries_offered++;
            summary_offer_cycle = cycle;
          end else if (!report_tlast && report_tdata[62])
            drops_offered++;
        end
        if (report_tvalid && report_tready) begin
          report_beat(report_tdata, report_tlast);
          report_waiting = 0;
        end else begin
          report_waiting   = report_tvalid;
          report_held_data = report_tdata;
          report_held_last = report_tlast;
        end
      end
      if (scan_out !== 16'h0)
        fail($sformatf("scan_out 0x%04h in functional mode", scan_out));
    end

    if (tone_tvalid && tone_tready) begin
      tone_taken = 1;
      tones_accepted++;
      if (tone_queue.size() != 0) begin
        beat = tone_queue.pop_front();
        if (beat.complete)
          symbol_done_cycle.push_back(cycle);
        if (beat.error_event)
          framing_events++;
      end
    end else if (tone_tvalid) begin
      tone_stalls++;
    end
  end

  // ====================================================================
  // APB master
  // ====================================================================

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  outcome;
    logic        no_wait;
  } apb_request_t;

  apb_request_t apb_queue[$];
  apb_request_t apb_current;
  int           apb_pushed   = 0;
  int           apb_started  = 0;
  int           apb_finished = 0;
  int           apb_phase    = 0;
  bit           apb_ended    = 0;
  int           apb_waits    = 0;
  int           apb_gap      = 0;
  int           apb_gap_max  = 0;
  int           apb_idle     = 0;
  logic [31:0]  apb_data_log    [APB_SLOTS];
  logic         apb_error_log   [APB_SLOTS];
  logic         apb_lost_log    [APB_SLOTS];
  int           apb_waits_log   [APB_SLOTS];
  longint       apb_access_cycle_log [APB_SLOTS];
  real          apb_access_phase_log [APB_SLOTS];
  realtime      apb_end_time = 0;
  event         apb_finished_event;
  event         apb_started_event;

  always @(negedge pclk) begin
    if (presetn) begin
      if (apb_phase == 2 && apb_ended) begin
        apb_ended = 0;
        apb_phase = 0;
      end
      if (apb_phase == 1) begin
        penable   = 1'b1;
        apb_phase = 2;
      end else if (apb_phase == 0) begin
        if (apb_queue.size() != 0 && apb_idle >= apb_gap) begin
          apb_current = apb_queue.pop_front();
          psel        = 1'b1;
          penable     = 1'b0;
          paddr       = apb_current.address;
          pwrite      = apb_current.write;
          pwdata      = apb_current.write ? apb_current.data : $urandom;
          apb_phase   = 1;
          apb_waits   = 0;
          apb_idle    = 0;
          apb_gap     = apb_gap_max == 0 ? 0 : $urandom_range(apb_gap_max);
          apb_started++;
          -> apb_started_event;
        end else begin
          psel    = 1'b0;
          penable = 1'b0;
          apb_idle++;
        end
      end
    end
  end

  function automatic void apb_complete(logic [31:0] data, logic error, bit lost);
    int    slot;
    string what;
    slot = apb_finished % APB_SLOTS;
    apb_data_log[slot]  = data;
    apb_error_log[slot] = error;
    apb_lost_log[slot]  = lost;
    apb_waits_log[slot] = apb_waits;
    apb_finished++;
    -> apb_finished_event;
    if (lost)
      return;
    what = $sformatf("APB %s of 0x%04h", apb_current.write ? "write" : "read", apb_current.address);
    if ($isunknown({pready, pslverr}) || (!apb_current.write && $isunknown(prdata)))
      fail({what, " ended with unknown pready, pslverr or prdata"});
    if (apb_current.outcome == APB_OKAY && error)
      fail({what, " ended with PSLVERR"});
    if (apb_current.outcome == APB_ERROR && !error)
      fail({what, " completed without PSLVERR"});
    if (error && !apb_current.write && data != 32'h0)
      fail($sformatf("%s ended with PSLVERR and returned 0x%08h", what, data));
    if (apb_current.no_wait && apb_waits > REFUSAL_WAITS)
      fail($sformatf("%s during rst_n took %0d wait states, %0d allowed", what, apb_waits, REFUSAL_WAITS));
  endfunction

  always @(posedge pclk) begin
    if (presetn && apb_phase == 2 && !apb_ended && psel && penable) begin
      if (apb_waits == 0) begin
        apb_access_cycle_log[apb_finished % APB_SLOTS] = cycle;
        apb_access_phase_log[apb_finished % APB_SLOTS] = $realtime - clk_rise_ns;
      end
      if (pready) begin
        apb_complete(prdata, pslverr, 0);
        apb_ended    = 1;
        apb_end_time = $realtime;
      end else begin
        apb_waits++;
        if (apb_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to 0x%04h waits beyond %0d cycles", apb_current.address, APB_WAIT_LIMIT));
          apb_complete(32'h0, 1'b1, 1);
          apb_ended = 1;
        end
      end
    end
  end

  // a presetn abandons the transfer on the bus and everything queued behind it
  function automatic void apb_abandon();
    if (apb_phase != 0 && !apb_ended)
      apb_complete(32'h0, 1'b1, 1);
    while (apb_queue.size() != 0) begin
      apb_current = apb_queue.pop_front();
      apb_complete(32'h0, 1'b1, 1);
    end
    apb_phase = 0;
    apb_ended = 0;
    apb_idle  = 0;
    psel      = 1'b0;
    penable   = 1'b0;
  endfunction

  function automatic int apb_push(bit write, logic [15:0] address, logic [31:0] data, logic [1:0] outcome,
                                  bit no_wait = 0);
    apb_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.outcome = outcome;
    request.no_wait = no_wait;
    apb_queue.push_back(request);
    return apb_pushed++;
  endfunction

  // Waits on events and clock edges, because a wait on an expression with a local variable
  // is evaluated by the simulator at every scheduling step and slows the run many times over.
  task automatic apb_wait(int id);
    while (apb_finished <= id)
      @(apb_finished_event);
  endtask

  task automatic apb_wait_started(int id);
    while (apb_started <= id)
      @(apb_started_event);
  endtask

  function automatic logic [31:0] apb_data(int id);
    return apb_data_log[id % APB_SLOTS];
  endfunction

  function automatic logic apb_error(int id);
    return apb_error_log[id % APB_SLOTS];
  endfunction

  function automatic logic apb_lost(int id);
    return apb_lost_log[id % APB_SLOTS];
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    apb_wait(apb_push(1, address, data, APB_OKAY));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int id;
    id = apb_push(0, address, 32'h0, APB_OKAY);
    apb_wait(id);
    data = apb_data(id);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // reads until the pclk side has seen the clk domain leave reset
  task automatic read_after_core_reset(logic [15:0] address, output logic [31:0] data);
    int id;
    for (int attempt = 0; attempt < 32; attempt++) begin
      id = apb_push(0, address, 32'h0, APB_ANY);
      apb_wait(id);
      data = apb_data(id);
      if (!apb_error(id))
        return;
    end
    fatal($sformatf("accesses to 0x%04h still end with PSLVERR 32 attempts after rst_n was released", address));
  endtask

  // ====================================================================
  // Interrupt checks
  // ====================================================================

  // The level must be reached by the last pclk edge that falls within the bound.
  task automatic expect_irq_within(logic level, string what);
    repeat (IRQ_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    if (irq !== level)
      fail($sformatf("irq is %b %0d pclk cycles after %s", irq, IRQ_PCLK_CYCLES, what));
  endtask

  // A summary beat is queued no later than it reaches the port.
  task automatic watch_done_irq(longint offered);
    while (summaries_offered < offered)
      @(posedge clk);
    expect_irq_within(1'b1, $sformatf("summary beat %0d was queued", offered));
  endtask

  // The framing event lies inside the block, at most EVENT_CLK_CYCLES after the beat is taken.
  task automatic watch_framing_irq(longint events);
    while (framing_events < events)
      @(posedge clk);
    repeat (EVENT_CLK_CYCLES) @(posedge clk);
    expect_irq_within(1'b1, "a framing error");
  endtask

  task automatic write_irq_status(logic [2:0] bits, logic expected_irq);
    write_register(IRQ_STATUS_ADDRESS, {29'h0, bits});
    expect_irq_within(expected_irq, "the IRQ_STATUS write completed");
  endtask

  task automatic write_irq_enable(logic [2:0] bits, logic expected_irq);
    write_register(IRQ_ENABLE_ADDRESS, {29'h0, bits});
    expect_irq_within(expected_irq, "the IRQ_ENABLE write completed");
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  int           occasions_total  = 0;
  int           framing_total    = 0;
  int           age_limit_now    = 8;
  int           control_mask     = 15;
  int           threshold_set    = -1;
  int           store_set        = -1;
  logic [15:0]  store_value [SET_WORDS];
  bit           store_known [SET_WORDS];

  function automatic void assert_core_reset();
    rst_n        = 1'b0;
    checks_armed = 1;
    tone_flush();
    expect_clear();
    expect_any_beat = 0;
    symbol_done_cycle.delete();
    table_clear();
    summaries_received = 0;
    summaries_offered  = 0;
    drops_offered      = 0;
    occasions_total    = 0;
    framing_total      = 0;
    age_limit_now      = 8;
    control_mask       = 15;
    threshold_set      = -1;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    expect_push(RESET_BEAT, ALL_BITS, 0);
  endfunction

  function automatic void assert_apb_reset();
    presetn      = 1'b0;
    checks_armed = 1;
    apb_abandon();
  endfunction

  // Holds for RESET_PCLK_CYCLES rising edges of pclk and at least that many periods, then
  // releases each reset just after an edge of its own clock.
  task automatic hold_and_release(bit core, bit apb, int pclk_cycles = RESET_PCLK_CYCLES);
    realtime start;
    start = $realtime;
    repeat (pclk_cycles) @(posedge pclk);
    while ($realtime - start < pclk_cycles * PCLK_PERIOD_NS)
      @(posedge pclk);
    if (apb) begin
      #0.1;
      presetn = 1'b1;
    end
    if (core) begin
      while ($realtime - start < pclk_cycles * PCLK_PERIOD_NS)
        @(posedge clk);
      @(posedge clk);
      #0.1;
      release_core_reset();
    end
    reset_seen = 1;
  endtask

  task automatic wait_expected(longint limit, string what);
    longint start;
    start = cycle;
    while (expect_head != expect_tail) begin
      @(posedge clk);
      if (cycle - start > limit)
        fatal($sformatf("%s: %0d expected report beats missing after %0d cycles", what, expect_tail - expect_head,
                        limit));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets are low from time 0. A level set at time 0 is no edge, so the synchronizers
  // clear only at the first clk edge, and the reset checks start after it.
  task automatic power_up_reset();
    @(negedge clk);
    assert_apb_reset();
    assert_core_reset();
    hold_and_release(1, 1);
  endtask

  task automatic power_on();
    power_up_reset();
    wait_expected(10000, "RESET summary beat after power-on");
  endtask

  task automatic read_identity();
    logic [31:0] id;
    read_register(ID_ADDRESS, id);
    lanes  = int'(id[7:0]);
    passes = int'(id[15:8]);
    if (id[31:16] != ID_PART)
      fail($sformatf("ID reads 0x%08h, part number 0x%04h expected", id, ID_PART));
    if (lanes < 6 || lanes > 15)
      fail($sformatf("ID gives %0d lanes, outside 6 to 15", lanes));
    else if (passes != (GROUPS + lanes - 1) / lanes)
      fail($sformatf("ID gives %0d passes for %0d lanes", passes, lanes));
  endtask

  // ====================================================================
  // Configuration
  // ====================================================================

  task automatic write_control(int mask, bit enable);
    write_register(CONTROL_ADDRESS, {8'($urandom_range(255)), 16'h0, 8'(mask << 4) | 8'(enable)});
    control_mask = mask;
  endtask

  task automatic write_age_limit(int limit);
    write_register(AGE_LIMIT_ADDRESS, {28'h0, 4'(limit)});
    age_limit_now = limit;
  endtask

  task automatic write_thresholds(int set);
    int id;
    for (int g = 0; g < GROUPS; g++)
      id = apb_push(1, threshold_address(g), {16'($urandom), case_thresholds[set * GROUPS + g]}, APB_OKAY);
    apb_wait(id);
    threshold_set = set;
  endtask

  // Only words that differ from the store are written, with noise in the reserved upper bits.
  task automatic load_sequences(int set);
    int          id;
    logic [15:0] word;
    id = -1;
    for (int index = 0; index < SET_WORDS; index++) begin
      word = case_sequences[set * SET_WORDS + index];
      if (!store_known[index] || store_value[index] != word) begin
        id = apb_push(1, sequence_address(index / TONES, index % TONES), {16'($urandom), word}, APB_OKAY);
        store_value[index] = word;
        store_known[index] = 1;
      end
    end
    if (id >= 0)
      apb_wait(id);
    store_set = set;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, status);
  endtask

  task automatic wait_busy(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_status(status);
      if (status[0])
        return;
    end
    fatal({what, ": BUSY never rose"});
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      read_status(status);
      if (!status[0])
        return;
    end
    fatal({what, ": BUSY never fell"});
  endtask

  // Occasion number has started (and latched its configuration) once OCCASIONS counts it, or once
  // BUSY is seen after the summary beat of the occasion before it has left.
  task automatic wait_started(int number);
    logic [31:0] value;
    longint      seen;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      read_register(OCCASIONS_ADDRESS, value);
      if (int'(value[15:0]) >= number)
        return;
      seen = summaries_received;
      read_status(value);
      if (value[0] && seen >= longint'(number) - 1)
        return;
    end
    fatal($sformatf("occasion %0d never started", number));
  endtask

  // ====================================================================
  // Expected beats of an occasion
  // ====================================================================

  // Hits come from the case. With from_case the case's beats are queued and must agree with the
  // table rules; otherwise the table rules make the beats (a repeat of the occasion's symbol).
  function automatic int expect_occasion(int occasion, int number, bit framing, bit from_case);
    logic [63:0] case_beat;
    logic [63:0] beat;
    logic [63:0] summary;
    int          hits;
    int          drops;
    hits  = 0;
    drops = 0;
    table_start_occasion();
    for (int b = case_first[occasion]; b < case_summary[occasion]; b++) begin
      case_beat = case_expect[b];
      beat = table_take_hit(case_beat[57:56], case_beat[55:51], case_beat[50:47], case_beat[46:40], case_beat[15:0]);
      if (from_case && beat != case_beat)
        fail($sformatf("case beat %0d is %016h, the table rules give %016h", b, case_beat, beat));
      expect_push(from_case ? case_beat : beat, ALL_BITS, -1);
      hits++;
      drops += int'(beat[62]);
    end
    table_end_occasion(case_mask[occasion], age_limit_now);
    summary   = {1'b1, 1'b0, framing, 13'h0, 16'(number), 16'(hits), 16'(drops)};
    case_beat = case_expect[case_summary[occasion]];
    case_beat[61]    = framing;
    case_beat[47:32] = 16'(number);
    if (from_case && case_beat != summary)
      fail($sformatf("case summary beat %016h, the table rules give %016h", case_expect[case_summary[occasion]],
                     summary));
    expect_push(summary, ALL_BITS, $countones(4'(case_mask[occasion])));
    return drops;
  endfunction

  // Zero tones give zero codes, so nothing hits and the searched entries age.
  function automatic void expect_quiet_occasion(int mask, int number);
    table_start_occasion();
    table_end_occasion(mask, age_limit_now);
    expect_push({1'b1, 1'b0, 1'b0, 13'h0, 16'(number), 32'h0}, ALL_BITS, $countones(4'(mask)));
  endfunction

  function automatic void expect_empty_occasion(int number, bit framing);
    table_start_occasion();
    expect_push({1'b1, 1'b0, framing, 13'h0, 16'(number), 32'h0}, ALL_BITS, 0);
  endfunction

  // ====================================================================
  // Case runner
  // ====================================================================

  // Runs case occasions first to first + count - 1, numbered from number_base + 1.
  task automatic run_case(int first, int count, int number_base);
    int number;
    for (int i = first; i < first + count; i++) begin
      number = number_base + i - first + 1;
      if (i == first) begin
        if (store_set != case_seq_set[i])
          load_sequences(case_seq_set[i]);
        write_thresholds(case_thr_set[i]);
        write_control(case_mask[i], 1);
      end else begin
        wait_started(number - 1);
        if (case_thr_set[i] != threshold_set)
          write_thresholds(case_thr_set[i]);
        if (case_mask[i] != control_mask)
          write_control(case_mask[i], 1);
        if (case_seq_set[i] != store_set) begin
          while (summaries_received < longint'(number) - 1)
            @(posedge clk);
          wait_idle("sequence rewrite");
          load_sequences(case_seq_set[i]);
        end
      end
      void'(expect_occasion(i, number, 0, 1));
      stream_case_symbol(i);
    end
    occasions_total = number_base + count;
  endtask

  task automatic check_counters(logic [2:0] irq_bits);
    check_register(OCCASIONS_ADDRESS, {16'h0, 16'(occasions_total)}, "OCCASIONS");
    check_register(FRAMING_ADDRESS, {16'h0, 16'(framing_total > 65535 ? 65535 : framing_total)}, "FRAMING_ERRORS");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS when idle");
    check_register(IRQ_STATUS_ADDRESS, {29'h0, irq_bits}, "IRQ_STATUS");
  endtask

  // entries against the shadow
  task automatic check_table(string what);
    int          id [4];
    logic [31:0] info;
    logic [31:0] snapshot;
    logic [55:0] power;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int word = 0; word < 4; word++)
        id[word] = apb_push(0, entry_address(e, word), 32'h0, APB_OKAY);
      apb_wait(id[3]);
      info     = apb_data(id[0]);
      snapshot = apb_data(id[3]);
      power    = {apb_data(id[2])[23:0], apb_data(id[1])};
      if (apb_data(id[2])[31:24] != 8'h0)
        fail($sformatf("%s: ENTRY_POWER_HI[%0d] has reserved bits set", what, e));
      case (entry_kind(e))
        2'd2: begin
          if (info[31] || snapshot[31])
            fail($sformatf("%s: freed entry %0d reads VALID", what, e));
        end
        default: begin
          if (info != entry_info(e) || snapshot != entry_info(e))
            fail($sformatf("%s: entry %0d info 0x%08h snapshot 0x%08h, expected 0x%08h", what, e, info, snapshot,
                           entry_info(e)));
          if (power != table_power[e])
            fail($sformatf("%s: entry %0d filtered power 0x%014h, expected 0x%014h", what, e, power,
                           table_power[e]));
        end
      endcase
    end
  endtask

  function automatic logic [2:0] case_irq_bits();
    return {case_any_drop, 1'b0, 1'b1};
  endfunction

  // ====================================================================
  // Test: one case, beat for beat
  // ====================================================================

  task automatic test_case(string name, bit measure, bit stress, real extra_ns = 0.0);
    load_case(name);
    watchdog_ns = (stress ? 2.0 : 1.5) * case_estimate_ns() + extra_ns;
    report_ready_mode = stress ? 3 : 0;
    tone_gap_percent  = stress ? 25 : 0;
    apb_gap_max       = stress ? 3 : 0;
    power_on();
    read_identity();
    if (measure) begin
      $display("FIGURE passes_per_comb %0d", passes);
      $display("FIGURE lanes %0d", lanes);
    end
    write_age_limit(case_age_limit);
    measure_on = measure;

    // One stall holds the sweep past the end of the next pass, and one leaves the last summary
    // beat waiting for room in a full report queue.
    if (stress)
      fork
        begin
          while (beats_received < 2)
            @(posedge clk);
          report_ready_mode = 4;
          wait_cycles(20000);
          report_ready_mode = 3;
          while (beats_received < case_beats - 40)
            @(posedge clk);
          report_ready_mode = 4;
          wait_cycles(20000);
          report_ready_mode = 3;
        end
      join_none
    run_case(0, case_occasions, 0);
    wait_expected(200000 * case_occasions, {"case ", name});
    measure_on = 0;
    report_ready_mode = 0;
    wait_cycles(2000);
    check_counters(case_irq_bits());
    check_table({"after case ", name});
    if (measure)
      $display("FIGURE cycles_per_comb %0d", cycles_per_comb);
  endtask

  // watchdog share of the case that +then names
  task automatic then_estimate(output real estimate_ns);
    estimate_ns = 0.0;
    if (then_name == "")
      return;
    load_case(then_name);
    estimate_ns = 1.5 * case_estimate_ns();
  endtask

  // A further case after rst_n alone, which empties the table. Set numbers restart with the case,
  // so the store is compared word by word and only the words that differ are written.
  task automatic test_next_case(string name);
    load_case(name);
    note($sformatf("rst_n before case %s", name));
    assert_core_reset();
    hold_and_release(1, 0);
    wait_expected(10000, {"RESET summary beat before case ", name});
    check_core_reset_state({"before case ", name});
    store_set = -1;
    write_age_limit(case_age_limit);
    run_case(0, case_occasions, 0);
    wait_expected(200000 * case_occasions, {"case ", name});
    wait_cycles(2000);
    check_counters(case_irq_bits());
    check_table({"after case ", name});
  endtask

  // Entries age to 15 under AGE_LIMIT 0 and stay, then go at the next end with AGE_LIMIT 15.
  task automatic age_to_saturation();
    int comb;
    int number;
    comb = -1;
    for (int e = 0; e < ENTRIES; e++)
      if (comb < 0 && table_valid[e])
        comb = int'(table_comb[e]);
    if (comb < 0)
      fatal("no valid entry left to age");
    write_age_limit(0);
    write_control(1 << comb, 1);
    number = occasions_total;
    for (int n = 0; n < 16; n++) begin
      if (n == 15) begin
        wait_expected(600000, "quiet occasions");
        check_table("after entries aged to 15");
        write_age_limit(15);
      end
      number++;
      expect_quiet_occasion(1 << comb, number);
      for (int t = 0; t < SYMBOL_BEATS; t++)
        tone_push(32'h0, t == SYMBOL_BEATS - 1, 0, 0);
    end
    wait_expected(100000, "quiet occasion under AGE_LIMIT 15");
    occasions_total = number;
    wait_cycles(200);
    check_counters(case_irq_bits());
    check_table("after entries aged out at 15");
  endtask

  // ====================================================================
  // Test: register map and interrupts
  // ====================================================================

  task automatic check_reset_values(string what);
    int          id [$];
    logic [31:0] expected [$];
    logic [15:0] address [$];
    address = {CONTROL_ADDRESS, STATUS_ADDRESS, IRQ_STATUS_ADDRESS, OCCASIONS_ADDRESS, FRAMING_ADDRESS,
               AGE_LIMIT_ADDRESS};
    expected = {CONTROL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, AGE_LIMIT_RESET};
    for (int g = 0; g < GROUPS; g++) begin
      address.push_back(threshold_address(g));
      expected.push_back(THRESHOLD_RESET);
    end
    for (int e = 0; e < ENTRIES; e++)
      for (int word = 0; word < 4; word++) begin
        address.push_back(entry_address(e, word));
        expected.push_back(32'h0);
      end
    foreach (address[i])
      id.push_back(apb_push(0, address[i], 32'h0, APB_OKAY));
    apb_wait(id[id.size() - 1]);
    foreach (address[i])
      if (apb_data(id[i]) !== expected[i])
        fail($sformatf("%s: 0x%04h reads 0x%08h, reset value 0x%08h", what, address[i], apb_data(id[i]),
                       expected[i]));
  endtask

  task automatic check_masks();
    logic [31:0] patterns [3];
    logic [31:0] values [GROUPS];
    logic [15:0] address [3];
    logic [31:0] masks [3];
    int          id [GROUPS];
    address = '{CONTROL_ADDRESS, IRQ_ENABLE_ADDRESS, AGE_LIMIT_ADDRESS};
    masks   = '{32'h0000_00F1, 32'h0000_0007, 32'h0000_000F};
    for (int r = 0; r < 3; r++) begin
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, $urandom};
      for (int p = 0; p < 3; p++) begin
        write_register(address[r], patterns[p]);
        check_register(address[r], patterns[p] & masks[r], "register after a write");
      end
    end
    write_register(CONTROL_ADDRESS, CONTROL_RESET);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    write_register(AGE_LIMIT_ADDRESS, AGE_LIMIT_RESET);

    // thresholds, each with its own value so that an alias shows
    for (int g = 0; g < GROUPS; g++) begin
      values[g] = $urandom;
      id[g] = apb_push(1, threshold_address(g), values[g], APB_OKAY);
    end
    for (int g = 0; g < GROUPS; g++)
      id[g] = apb_push(0, threshold_address(g), 32'h0, APB_OKAY);
    apb_wait(id[GROUPS - 1]);
    for (int g = 0; g < GROUPS; g++)
      if (apb_data(id[g]) !== {16'h0, values[g][15:0]})
        fail($sformatf("THRESHOLD[%0d] reads 0x%08h after 0x%08h was written", g, apb_data(id[g]), values[g]));
    write_register(threshold_address(7), 32'hFFFF_FFFF);
    check_register(threshold_address(7), 32'h0000_FFFF, "THRESHOLD[7]");
    for (int g = 0; g < GROUPS; g++)
      id[g] = apb_push(1, threshold_address(g), THRESHOLD_RESET, APB_OKAY);
    apb_wait(id[GROUPS - 1]);
  endtask

  task automatic check_read_only();
    logic [15:0] address [$];
    int          id;
    address = {ID_ADDRESS, STATUS_ADDRESS, OCCASIONS_ADDRESS, FRAMING_ADDRESS, entry_address(0, 0),
               entry_address(0, 1), entry_address(7, 2), entry_address(15, 3)};
    foreach (address[i])
      id = apb_push(1, address[i], $urandom | 32'h0001_0101, APB_OKAY);
    id = apb_push(1, IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, APB_OKAY);
    apb_wait(id);
    check_register(ID_ADDRESS, {ID_PART, 8'(passes), 8'(lanes)}, "ID after a write");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    check_register(OCCASIONS_ADDRESS, 32'h0, "OCCASIONS after a write");
    check_register(FRAMING_ADDRESS, 32'h0, "FRAMING_ERRORS after a write");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after writing ones while clear");
    check_table("after writes to the read-only entry registers");
  endtask

  task automatic check_unmapped();
    logic [15:0] address [$];
    logic [15:0] random_address;
    int          id;
    address = {16'h0020, 16'h0024, 16'h00FC, threshold_address(30), threshold_address(31), 16'h01FC, 16'h03FC,
               entry_address(16, 0), 16'h0504, 16'h1000, 16'h1FFC, sequence_address(0, 120),
               sequence_address(0, 127), sequence_address(29, 120), sequence_address(30, 0),
               sequence_address(31, 127), 16'h6000, 16'h7FFC, 16'hA000, 16'hFFFC};
    for (int n = 0; n < 40; n++) begin
      random_address = 16'($urandom_range(65535)) & 16'hFFFC;
      if (!mapped(random_address))
        address.push_back(random_address);
    end
    foreach (address[i]) begin
      if (mapped(address[i]))
        fail($sformatf("bench: 0x%04h is in the map", address[i]));
      id = apb_push(0, address[i], 32'h0, APB_ERROR);
      id = apb_push(1, address[i], $urandom, APB_ERROR);
    end
    apb_wait(id);
  endtask

  // The profile codes of lanes 0, 1, 6 and 7 in the last two passes must give exactly the
  // occasion's hit beats under the detection rule.
  task automatic check_profile(int occasion);
    int          combs [$];
    int          total;
    int          comb;
    int          pass;
    int          group;
    int          id [BINS];
    logic [15:0] codes [2][BINS];
    logic [95:0] exact_sum;
    logic [95:0] left;
    logic [95:0] right;
    int          peak;
    bit          hit;
    bit          reported;
    logic [63:0] beat;
    int          checked;
    checked = 0;
    for (int c = 0; c < 4; c++)
      if ((case_mask[occasion] & (1 << c)) != 0)
        combs.push_back(c);
    total = combs.size() * passes;
    for (int n = total - 2; n < total; n++) for (int word = 0; word < 2; word++) begin
      if (n < 0)
        continue;
      comb = combs[n / passes];
      pass = n % passes;
      for (int d = 0; d < BINS; d++)
        id[d] = apb_push(0, profile_address(word, 120 * (n % 2) + d, word), 32'h0, APB_OKAY);
      apb_wait(id[BINS - 1]);
      for (int d = 0; d < BINS; d++) begin
        codes[0][d] = apb_data(id[d])[15:0];
        codes[1][d] = apb_data(id[d])[31:16];
      end
      for (int lane = 0; lane < 2; lane++) begin
        group = pass * lanes + 6 * word + lane;
        if (6 * word + lane >= lanes || group >= GROUPS)
          continue;
        exact_sum = '0;
        for (int d = 0; d < BINS; d++)
          exact_sum += 96'(decode_code(codes[lane][d]));
        for (int w = 0; w < 12; w++) begin
          peak = 10 * w;
          for (int d = 10 * w + 1; d < 10 * w + 10; d++)
            if (codes[lane][d] > codes[lane][peak])
              peak = d;
          left  = 96'd30720 * 96'(decode_code(codes[lane][peak]));
          right = 96'(case_thresholds[case_thr_set[occasion] * GROUPS + group]) * exact_sum;
          hit   = codes[lane][peak] != 16'h0 && left >= right;
          reported = 0;
          for (int b = case_first[occasion]; b < case_summary[occasion]; b++) begin
            beat = case_expect[b];
            if (int'(beat[57:56]) == comb && int'(beat[55:51]) == group && int'(beat[50:47]) == w) begin
              reported = 1;
              if (int'(beat[46:40]) != peak || beat[15:0] != codes[lane][peak])
                fail($sformatf("profile comb %0d group %0d window %0d: peak %04h at delay %0d, the report has %04h at %0d",
                               comb, group, w, codes[lane][peak], peak, beat[15:0], beat[46:40]));
            end
          end
          if (hit != reported)
            fail($sformatf("profile comb %0d group %0d window %0d: the profile gives hit %b, the report %b",
                           comb, group, w, hit, reported));
          checked++;
        end
      end
    end
    note($sformatf("profile: %0d windows checked against the report", checked));
  endtask

  // LO of one entry, then HI and SNAPSHOT at the addresses of two others
  task automatic check_snapshot(int entry, int high_at, int info_at);
    int id [3];
    id[0] = apb_push(0, entry_address(entry, 1), 32'h0, APB_OKAY);
    id[1] = apb_push(0, entry_address(high_at, 2), 32'h0, APB_OKAY);
    id[2] = apb_push(0, entry_address(info_at, 3), 32'h0, APB_OKAY);
    apb_wait(id[2]);
    if (entry_kind(entry) == 2'd2) begin
      if (apb_data(id[2])[31])
        fail($sformatf("snapshot of freed entry %0d reads VALID", entry));
    end else if ({apb_data(id[1])[23:0], apb_data(id[0])} != table_power[entry] || apb_data(id[1])[31:24] != 8'h0 ||
                 apb_data(id[2]) != entry_info(entry)) begin
      fail($sformatf("snapshot of entry %0d read at entries %0d and %0d: 0x%08h_%08h, 0x%08h; expected 0x%014h, 0x%08h",
                     entry, high_at, info_at, apb_data(id[1]), apb_data(id[0]), apb_data(id[2]), table_power[entry],
                     entry_info(entry)));
    end
  endtask

  // ENTRY reads while hits update the table, until the given number of summary beats have left
  task automatic read_entries_until(longint summaries);
    int          id [4];
    int          entry;
    logic [31:0] info;
    int          rounds;
    entry  = 0;
    rounds = 0;
    while (summaries_received < summaries) begin
      id[0] = apb_push(0, entry_address(entry, 0), 32'h0, APB_OKAY);
      id[1] = apb_push(0, entry_address(entry, 1), 32'h0, APB_OKAY);
      id[2] = apb_push(0, entry_address((entry + 5) % ENTRIES, 2), 32'h0, APB_OKAY);
      id[3] = apb_push(0, entry_address((entry + 11) % ENTRIES, 3), 32'h0, APB_OKAY);
      apb_wait(id[3]);
      history_check(entry, apb_data(id[0]), 0, 56'h0, "ENTRY_INFO");
      history_check(entry, apb_data(id[3]), 1, {apb_data(id[2])[23:0], apb_data(id[1])}, "ENTRY snapshot");
      entry = (entry + 7) % ENTRIES;
      rounds++;
    end
    note($sformatf("%0d entry snapshots read during the search", rounds));
  endtask

  // ====================================================================
  // DONE event against its clear
  // ====================================================================

  // The offset of a trial is the clk cycle in which the summary beat first
  // waits at the port, less the clk cycle count at the pclk edge that
  // starts the access phase of an IRQ_STATUS access.
  localparam int  MEET_TRIALS   = 40;
  localparam int  MEET_HITS     = 3;
  localparam real MEET_MARGIN   = 0.05;
  localparam int  MEET_LOW      = -12;
  localparam int  MEET_HIGH     = 288;

  // Offset = delay - 12 * lead + meet_base, with the base guessed for the
  // first trial and then taken from the one before.
  int  meet_base     = 480;
  int  meet_number   = 0;
  bit  meet_done     = 0;
  bit  meet_watching = 0;
  bit  meet_fell     = 0;

  always @(posedge pclk)
    if (meet_watching && irq !== 1'b1)
      meet_fell = 1;

  // A pclk edge a quarter of a clk period or more from either clk edge. A
  // stretch of half a clk period moves a bad edge into the good window. The
  // stretch is set after a falling edge and acts on the next high phase, so
  // the edge after that one is the first to show it.
  task automatic meet_align();
    real phase;
    forever begin
      @(posedge pclk);
      phase = $realtime - clk_rise_ns;
      if (phase >= 0.5 * clk_half_ns && phase <= 1.5 * clk_half_ns)
        return;
      @(negedge pclk);
      pclk_stretch_ns = clk_half_ns;
      @(posedge pclk);
    end
  endtask

  // One empty occasion whose DONE event meets a read or a DONE clear.
  // The symbol starts delay clk cycles after the reference pclk edge and
  // the access is queued lead pclk cycles after it, so the offset moves in
  // steps of one clk cycle. Valid is 0 where the access edge lies within
  // MEET_MARGIN of a clk edge.
  task automatic meet_trial(bit write, int target, output int offset, output bit valid, output bit seen);
    int     lead;
    int     delay;
    int     id;
    longint offered;
    real    phase;

    if (write && !meet_done)
      fatal("coincidence: a clear trial must start with DONE set");
    if (!write && meet_done) begin
      write_irq_status(IRQ_DONE, 1'b0);
      meet_done = 0;
    end

    lead  = (meet_base - target + 11) / 12;
    lead  = lead < 0 ? 0 : lead;
    delay = target - meet_base + 12 * lead;
    meet_number++;
    expect_empty_occasion(meet_number, 0);
    offered = summaries_offered;
    meet_align();
    fork
      begin
        repeat (delay) @(posedge clk);
        stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 1, 0);
      end
    join_none
    repeat (lead) @(posedge pclk);
    id = apb_push(write, IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, APB_OKAY);
    if (write) begin
      meet_fell     = 0;
      meet_watching = 1;
    end

    // both the access and the summary beat, then irq from the later
    apb_wait(id);
    while (summaries_offered <= offered)
      @(posedge clk);
    offset = int'(summary_offer_cycle - apb_access_cycle_log[id % APB_SLOTS]);
    phase  = apb_access_phase_log[id % APB_SLOTS];
    valid  = phase >= MEET_MARGIN && phase <= 2.0 * clk_half_ns - MEET_MARGIN;
    meet_base = offset - delay + 12 * lead;
    wait_expected(2000, "coincidence trial");
    if (write) begin
      seen = 1'b0;
      note($sformatf("coincidence: clear at offset %0d, access edge %0.3f ns after clk", offset, phase));
    end else begin
      seen = apb_data(id)[0];
      meet_done = 1;
      note($sformatf("coincidence: read at offset %0d, access edge %0.3f ns after clk, DONE %b", offset, phase, seen));
      expect_irq_within(1'b1, "the DONE event of a coincidence trial");
    end
  endtask

  // The clear's result, with irq 4 pclk cycles after the later of the
  // write and the event, and IRQ_STATUS read back. An access edge near a
  // clk edge may fall either side of it, so its result is not judged.
  task automatic meet_result(int offset, int boundary, bit valid);
    bit          kept;
    logic [31:0] value;
    kept = offset >= boundary;
    if (valid)
      expect_irq_within(kept, $sformatf("a DONE clear at offset %0d", offset));
    meet_watching = 0;
    read_register(IRQ_STATUS_ADDRESS, value);
    if (!valid) begin
      note($sformatf("coincidence: clear at offset %0d too near a clk edge, not judged", offset));
    end else if (offset == boundary) begin
      assert (value[2:0] == IRQ_DONE && !meet_fell)
      else fail($sformatf("DONE event and clear in one clk cycle: IRQ_STATUS 0x%08h, irq fell %b", value, meet_fell));
    end else if (value[2:0] != {2'b00, kept}) begin
      fail($sformatf("IRQ_STATUS 0x%08h after a DONE clear at offset %0d, boundary %0d", value, offset, boundary));
    end
    meet_done = value[0];
  endtask

  // Reads find the boundary offset, the first at which a read no longer
  // sees the event. A read and a clear are taken in the same clk cycle of
  // the handshake, so a clear at the boundary offset meets the event.
  task automatic sweep_clear_against_done(int number_base);
    int read_offset [$];
    bit read_seen   [$];
    int low;
    int high;
    int target;
    int offset;
    int hits;
    int trials;
    int clears;
    bit valid;
    bit seen;

    meet_number = number_base;
    meet_done   = 1;
    write_control(0, 1);
    write_irq_enable(IRQ_DONE, 1'b1);

    // bracket, then halve
    low    = MEET_LOW;
    high   = MEET_HIGH;
    trials = 0;
    for (int side = 0; side < 2; side++) begin
      target = side == 0 ? low : high;
      meet_trial(0, target, offset, valid, seen);
      trials++;
      read_offset.push_back(offset);
      read_seen.push_back(seen);
      if (side == 0 && !seen)
        fatal($sformatf("coincidence: a read starting %0d clk cycles after the summary beat missed DONE", -offset));
      if (side == 1 && seen)
        fatal($sformatf("coincidence: a read starting %0d clk cycles before the summary beat saw DONE", offset));
      if (side == 0)
        low = offset;
      else
        high = offset;
    end
    while (high - low > 1 && trials < MEET_TRIALS) begin
      meet_trial(0, (low + high) / 2, offset, valid, seen);
      trials++;
      if (!valid)
        continue;
      read_offset.push_back(offset);
      read_seen.push_back(seen);
      if (seen && offset > low && offset < high)
        low = offset;
      else if (!seen && offset > low && offset < high)
        high = offset;
    end
    if (high - low != 1)
      fatal($sformatf("coincidence: boundary not found in %0d trials (%0d to %0d)", trials, low, high));
    foreach (read_offset[i])
      if (read_seen[i] != (read_offset[i] < high))
        fail($sformatf("coincidence: a read at offset %0d saw DONE %b, boundary %0d", read_offset[i], read_seen[i],
                       high));

    // clears at the boundary and on both sides of it
    hits   = 0;
    clears = 0;
    while ((hits < MEET_HITS || clears < MEET_HITS + 2) && trials < MEET_TRIALS) begin
      target = clears == MEET_HITS ? high + 1 : clears == MEET_HITS + 1 ? high - 1 : high;
      if (!meet_done) begin
        meet_trial(0, high - 1, offset, valid, seen);
        trials++;
        if (valid && seen != (offset < high))
          fail($sformatf("coincidence: a read at offset %0d saw DONE %b, boundary %0d", offset, seen, high));
        continue;
      end
      meet_trial(1, target, offset, valid, seen);
      trials++;
      clears++;
      meet_result(offset, high, valid);
      if (valid && offset == high)
        hits++;
    end

    note($sformatf("coincidence: boundary offset %0d, %0d trials, %0d clears in the event's clk cycle", high,
                   trials, hits));
    $display("FIGURE w1c_coincidence_hits %0d", hits);
    if (hits == 0)
      fail("coincidence: no DONE clear met its event in one clk cycle");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [15:0] element;
    int          group;
    int          k;
    int          id;
    int          ids [$];
    int          groups [$];
    int          ks [$];
    int          repeat_drops;

    load_case(case_name);
    watchdog_ns = 5.0e5;
    power_on();
    read_identity();
    check_reset_values("after reset");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after reset");
    check_masks();
    check_read_only();
    if (irq !== 1'b0)
      fail("irq high with nothing enabled");

    // sequence store while idle
    load_sequences(case_seq_set[0]);
    for (int n = 0; n < 40; n++) begin
      groups.push_back($urandom_range(GROUPS - 1));
      ks.push_back($urandom_range(TONES - 1));
      ids.push_back(apb_push(0, sequence_address(groups[n], ks[n]), 32'h0, APB_OKAY));
    end
    apb_wait(ids[39]);
    for (int n = 0; n < 40; n++)
      if (apb_data(ids[n]) !== {16'h0, store_value[groups[n] * TONES + ks[n]]})
        fail($sformatf("SEQUENCE[%0d][%0d] reads 0x%08h, 0x%04h written", groups[n], ks[n], apb_data(ids[n]),
                       store_value[groups[n] * TONES + ks[n]]));
    apb_wait(apb_push(1, profile_address(1, 17, 1), $urandom, APB_OKAY));

    // Unmapped accesses come after the load, so that an alias into the store spoils the search.
    check_unmapped();
    check_register(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after unmapped writes");
    check_register(AGE_LIMIT_ADDRESS, AGE_LIMIT_RESET, "AGE_LIMIT after unmapped writes");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after unmapped writes");
    for (int g = 0; g < GROUPS; g++)
      check_register(threshold_address(g), THRESHOLD_RESET, "THRESHOLD after unmapped writes");

    // first occasion with DONE alone enabled
    write_age_limit(case_age_limit);
    write_irq_enable(IRQ_DONE, 1'b0);
    write_thresholds(case_thr_set[0]);
    write_control(case_mask[0], 1);
    void'(expect_occasion(0, 1, 0, 1));
    stream_case_symbol(0);
    fork
      watch_done_irq(1);
    join_none
    wait_busy("first occasion");
    read_status(value);
    if (value[2:1] != 2'b01 && value[2:1] != 2'b10)
      fail($sformatf("STATUS 0x%08h while one symbol is searched", value));
    if (irq !== 1'b0)
      fail("irq high before the first summary beat");

    // refusals while busy
    group   = 3;
    k       = 77;
    element = store_value[group * TONES + k];
    id = apb_push(1, sequence_address(group, k), {16'h0, ~element}, APB_ERROR);
    id = apb_push(0, sequence_address(group, k), 32'h0, APB_ERROR);
    id = apb_push(0, profile_address(2, 40, 1), 32'h0, APB_ERROR);
    id = apb_push(1, profile_address(0, 3, 0), $urandom, APB_ERROR);
    id = apb_push(1, IRQ_ENABLE_ADDRESS, {29'h0, IRQ_DONE}, APB_OKAY);
    id = apb_push(0, IRQ_ENABLE_ADDRESS, 32'h0, APB_OKAY);
    apb_wait(id);
    if (apb_data(id) !== {29'h0, IRQ_DONE})
      fail($sformatf("IRQ_ENABLE reads 0x%08h while busy", apb_data(id)));

    // same symbol again, updating held keys
    repeat_drops = expect_occasion(0, 2, 0, 0);
    stream_case_symbol(0);
    read_entries_until(1);
    if (summaries_received != 1)
      fail("second occasion ended before entry reads could start");

    // DROP alone enabled
    write_irq_status(3'b111, 1'b0);
    write_irq_enable(IRQ_DROP, 1'b0);
    fork
      begin
        longint drops_before;
        drops_before = drops_offered;
        while (drops_offered <= drops_before)
          @(posedge clk);
        expect_irq_within(1'b1, "a dropped hit was queued");
      end
    join_none
    id = apb_push(1, sequence_address(group, k), {16'h0, ~element}, APB_ERROR);
    id = apb_push(0, profile_address(0, 0, 0), 32'h0, APB_ERROR);
    apb_wait(id);
    read_entries_until(2);
    wait_expected(100000, "two occasions with entry reads");
    occasions_total = 2;
    wait_cycles(200);

    // status bits and their clearing
    check_register(IRQ_STATUS_ADDRESS, {29'h0, repeat_drops != 0, 2'b01}, "IRQ_STATUS after two occasions");
    if (irq !== (repeat_drops != 0))
      fail("irq does not follow DROP with only DROP enabled");
    write_irq_enable(3'b000, 1'b0);
    write_irq_enable(IRQ_DONE, 1'b1);
    write_irq_status(3'b000, 1'b1);
    write_irq_status(IRQ_DROP | IRQ_FRAMING, 1'b1);
    check_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, "IRQ_STATUS after clearing DROP");
    write_irq_status(IRQ_DONE, 1'b0);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing DONE");
    write_irq_enable(3'b111, 1'b0);

    // store after the refused write
    check_register(sequence_address(group, k), {16'h0, element}, "SEQUENCE word written while busy");
    write_register(sequence_address(group, k), {16'h0, ~element});
    check_register(sequence_address(group, k), {16'h0, ~element}, "SEQUENCE word written while idle");
    write_register(sequence_address(group, k), {16'h0, element});

    check_profile(0);

    // snapshot read at other entries
    check_snapshot(3, 12, 9);
    check_snapshot(8, 0, 15);
    check_table("after two occasions");

    // store accesses around an occasion start
    write_control(0, 1);
    expect_empty_occasion(3, 0);
    stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 1, 0);
    ids.delete();
    for (int n = 0; n < 24; n++) begin
      ids.push_back(apb_push(n % 2 == 1, sequence_address(groups[n], ks[n]),
                             {16'h0, store_value[groups[n] * TONES + ks[n]]}, APB_ANY));
    end
    apb_wait(ids[23]);
    for (int n = 0; n < 24; n += 2)
      if (!apb_error(ids[n]) && apb_data(ids[n]) !== {16'h0, store_value[groups[n] * TONES + ks[n]]})
        fail($sformatf("SEQUENCE[%0d][%0d] reads 0x%08h near an occasion start", groups[n], ks[n],
                       apb_data(ids[n])));
    wait_expected(20000, "occasion with store accesses");
    wait_cycles(200);

    // DONE event and its clear in one clk cycle
    sweep_clear_against_done(3);
    occasions_total = meet_number;
    check_counters(meet_done ? IRQ_DONE : 3'b000);
  endtask

  // ====================================================================
  // Test: resets
  // ====================================================================

  task automatic check_core_reset_state(string what);
    logic [31:0] value;
    read_after_core_reset(CONTROL_ADDRESS, value);
    if (value !== CONTROL_RESET)
      fail($sformatf("%s: CONTROL reads 0x%08h", what, value));
    check_reset_values(what);
  endtask

  // resets across a clk register transfer
  task automatic sweep_transfer_resets();
    int          length;
    int          id;
    int          after;
    int          trial;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] expected_id;
    bit          write;

    expected_id = {ID_PART, 8'(passes), 8'(lanes)};
    write_register(threshold_address(5), 32'h0000_1234);
    old_value = 32'h0000_1234;
    id = apb_push(1, threshold_address(5), old_value, APB_OKAY);
    apb_wait(id);
    length = 2 + apb_waits_log[id % APB_SLOTS];
    note($sformatf("a THRESHOLD write takes %0d pclk cycles", length));
    trial = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= length + 1; offset++)
        for (int direction = 0; direction < 2; direction++) begin
          trial++;
          write = direction == 0;
          new_value = {16'h0, 16'($urandom)};
          pclk_stretch_ns = real'((trial * 211) % 678) / 1000.0;
          repeat (3) @(posedge pclk);

          // transfer, then reset at the chosen cycle
          id = apb_push(write, threshold_address(5), new_value, APB_ANY);
          apb_wait_started(id);
          repeat (offset) @(negedge pclk);
          #0.1;
          if (kind != 0)
            assert_apb_reset();
          if (kind != 1)
            assert_core_reset();
          fork
            hold_and_release(kind != 1, kind != 0);
          join_none

          // refusal while rst_n holds
          if (kind == 0) begin
            repeat (4) @(posedge pclk);
            if (apb_finished > id) begin
              after = apb_push(0, STATUS_ADDRESS, 32'h0, APB_ERROR, 1);
              apb_wait(after);
            end
          end
          wait (rst_n && presetn);
          apb_wait(id);

          // access in the first cycle after release
          if (kind == 0) begin
            read_after_core_reset(threshold_address(5), value);
            if (value !== THRESHOLD_RESET)
              fail($sformatf("trial %0d: THRESHOLD[5] 0x%08h after rst_n, reset value expected", trial, value));
            if (!apb_lost(id) && !apb_error(id) && !write && apb_data(id) !== old_value &&
                apb_data(id) !== THRESHOLD_RESET)
              fail($sformatf("trial %0d: read cut by rst_n returned 0x%08h", trial, apb_data(id)));
            old_value = THRESHOLD_RESET;
          end else if (kind == 1) begin
            after = apb_push(0, ID_ADDRESS, 32'h0, APB_OKAY);
            apb_wait(after);
            if (apb_data(after) !== expected_id)
              fail($sformatf("trial %0d: first read after presetn returned 0x%08h", trial, apb_data(after)));
            read_register(threshold_address(5), value);
            if (value !== old_value && !(write && value === new_value))
              fail($sformatf("trial %0d: THRESHOLD[5] 0x%08h after an abandoned %s", trial, value,
                             write ? "write" : "read"));
            old_value = {16'h0, 16'($urandom)};
            write_register(threshold_address(5), old_value);
            check_register(threshold_address(5), old_value, "THRESHOLD[5] after an abandoned access");
          end else begin
            after = apb_push(0, IRQ_ENABLE_ADDRESS, 32'h0, APB_OKAY);
            apb_wait(after);
            if (apb_data(after) !== 32'h0)
              fail($sformatf("trial %0d: IRQ_ENABLE 0x%08h after presetn", trial, apb_data(after)));
            read_after_core_reset(threshold_address(5), value);
            if (value !== THRESHOLD_RESET)
              fail($sformatf("trial %0d: THRESHOLD[5] 0x%08h after both resets", trial, value));
            old_value = THRESHOLD_RESET;
          end
          if (kind != 1)
            wait_expected(2000, "RESET summary beat in the sweep");
        end
    note($sformatf("%0d resets swept over a %0d-cycle transfer", trial, length));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          id;
    int          first_id;
    longint      taken;
    longint      start;

    load_case(case_name);
    watchdog_ns = 5.5e5;
    power_on();
    read_identity();
    write_age_limit(case_age_limit);
    load_sequences(case_seq_set[0]);
    write_irq_enable(3'b111, 1'b0);

    // rst_n alone in mid-occasion
    write_thresholds(case_thr_set[0]);
    write_control(case_mask[0], 1);
    void'(expect_occasion(0, 1, 0, 1));
    stream_case_symbol(0);
    stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 1, 0);
    report_ready_mode = 2;
    while (beats_received < 12)
      @(posedge clk);
    start = cycle;
    while (!(report_tvalid && !report_tready) && cycle - start < 200)
      @(negedge clk);
    #0.1;
    note("rst_n asserted in mid-occasion");
    assert_core_reset();
    fork
      hold_and_release(1, 0, 2 * RESET_PCLK_CYCLES);
    join_none
    tone_push(32'h1234_5678, 0, 0, 0);
    repeat (4) @(posedge pclk);
    id = apb_push(0, STATUS_ADDRESS, 32'h0, APB_ERROR, 1);
    id = apb_push(1, threshold_address(2), 32'h0000_0777, APB_ERROR, 1);
    id = apb_push(0, IRQ_STATUS_ADDRESS, 32'h0, APB_ERROR, 1);
    id = apb_push(1, IRQ_ENABLE_ADDRESS, 32'h0000_0007, APB_OKAY);
    id = apb_push(0, IRQ_ENABLE_ADDRESS, 32'h0, APB_OKAY);
    apb_wait(id);
    if (apb_data(id) !== 32'h7)
      fail($sformatf("IRQ_ENABLE reads 0x%08h during rst_n", apb_data(id)));

    // first cycles after the release
    wait (rst_n);
    report_ready_mode = 0;
    taken = tones_accepted;
    first_id = apb_push(0, CONTROL_ADDRESS, 32'h0, APB_ANY);
    apb_wait(first_id);
    if (!apb_error(first_id) && apb_data(first_id) !== CONTROL_RESET)
      fail($sformatf("first CONTROL read after rst_n returned 0x%08h", apb_data(first_id)));
    wait_expected(2000, "RESET summary beat after rst_n in mid-occasion");
    wait_cycles(3000);
    if (tones_accepted != taken)
      fail("a tone beat was taken while the engine was disabled after rst_n");
    tone_flush();
    check_core_reset_state("after rst_n in mid-occasion");
    check_register(IRQ_ENABLE_ADDRESS, 32'h7, "IRQ_ENABLE after rst_n alone");
    if (irq !== 1'b0)
      fail("irq high after rst_n cleared IRQ_STATUS");

    // kept sequence store, empty table
    write_age_limit(case_age_limit);
    report_ready_mode = 1;
    report_ready_percent = 60;
    run_case(0, 1, 0);
    wait_expected(100000, "occasion after rst_n");
    report_ready_mode = 0;
    wait_cycles(200);
    check_counters(case_irq_bits());

    // presetn alone while an occasion runs
    void'(expect_occasion(0, 2, 0, 0));
    stream_case_symbol(0);
    wait_busy("occasion under presetn");
    id = apb_push(0, STATUS_ADDRESS, 32'h0, APB_ANY);
    apb_wait_started(id);
    @(negedge pclk);
    @(posedge pclk);
    #0.1;
    note("presetn asserted in mid-occasion");
    assert_apb_reset();
    hold_and_release(0, 1);
    id = apb_push(0, ID_ADDRESS, 32'h0, APB_OKAY);
    apb_wait(id);
    if (apb_data(id) !== {ID_PART, 8'(passes), 8'(lanes)})
      fail($sformatf("first read after presetn returned 0x%08h", apb_data(id)));
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after presetn");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after presetn in mid-occasion");
    read_status(value);
    if (!value[0])
      fail("occasion ended too early for the presetn check");
    check_register(CONTROL_ADDRESS, {24'h0, 4'(case_mask[0]), 4'h1}, "CONTROL kept through presetn");
    check_register(threshold_address(0), {16'h0, case_thresholds[case_thr_set[0] * GROUPS]},
                   "THRESHOLD[0] kept through presetn");
    write_irq_enable(IRQ_DONE, 1'b0);
    fork
      watch_done_irq(2);
    join_none
    while (summaries_offered < 2) begin
      @(posedge pclk);
      if (irq !== 1'b0 && summaries_offered < 2)
        fail("irq high after presetn before the occasion ended");
    end
    wait_expected(100000, "occasion through presetn");
    occasions_total = 2;
    wait_cycles(200);

    // presetn alone after the occasion
    if (irq !== 1'b1)
      fail("irq low after the occasion");
    @(posedge pclk);
    #0.1;
    assert_apb_reset();
    hold_and_release(0, 1);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS in the first access after presetn");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after presetn");
    write_irq_enable(3'b111, 1'b0);
    repeat (50) begin
      @(posedge pclk);
      if (irq !== 1'b0)
        fail("irq rose after presetn with no event");
    end
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS 50 cycles after presetn");
    check_register(OCCASIONS_ADDRESS, 32'h2, "OCCASIONS after presetn");

    // both resets at once in mid-traffic, at the minimum length
    write_control(case_mask[0], 1);
    expect_any_beat = 1;
    stream_case_symbol(0);
    report_ready_mode = 1;
    report_ready_percent = 50;
    taken = beats_received;
    while (beats_received < taken + 5)
      @(posedge clk);
    id = apb_push(0, OCCASIONS_ADDRESS, 32'h0, APB_ANY);
    apb_wait_started(id);
    @(posedge pclk);
    #0.1;
    note("both resets asserted in mid-occasion");
    assert_apb_reset();
    assert_core_reset();
    hold_and_release(1, 1);
    report_ready_mode = 0;
    id = apb_push(0, IRQ_ENABLE_ADDRESS, 32'h0, APB_OKAY);
    apb_wait(id);
    if (apb_data(id) !== 32'h0)
      fail($sformatf("IRQ_ENABLE reads 0x%08h after both resets", apb_data(id)));
    wait_expected(2000, "RESET summary beat after both resets");
    wait_cycles(2000);
    check_core_reset_state("after both resets");

    // recovery from an empty table
    write_age_limit(case_age_limit);
    run_case(0, 1, 0);
    wait_expected(100000, "occasion after both resets");
    wait_cycles(200);
    check_counters(case_irq_bits());
    check_table("after both resets and one occasion");

    sweep_transfer_resets();
    read_identity();
  endtask

  // ====================================================================
  // Test: framing and enable
  // ====================================================================

  int occasion_number = 0;

  task automatic empty_occasion(bit framing, string what);
    occasion_number++;
    expect_empty_occasion(occasion_number, framing);
    stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 1, 0);
    wait_expected(5000, what);
  endtask

  task automatic test_framing();
    logic [31:0] value;
    longint      events;
    longint      stalls;
    longint      taken;
    longint      start;

    load_case(case_name);
    watchdog_ns = 5.0e5;
    power_on();
    read_identity();
    write_control(0, 1);

    // a good symbol with no comb offset searched
    empty_occasion(0, "good symbol");
    check_register(FRAMING_ADDRESS, 32'h0, "FRAMING_ERRORS after a good symbol");

    // early tlast
    write_irq_status(3'b111, 1'b0);
    write_irq_enable(IRQ_FRAMING, 1'b0);
    events = framing_events;
    fork
      watch_framing_irq(events + 1);
    join_none
    stream_random(100, 99, 0, 1);
    framing_total++;
    empty_occasion(1, "symbol after an early tlast");
    check_register(FRAMING_ADDRESS, 32'h1, "FRAMING_ERRORS after an early tlast");
    check_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_FRAMING | IRQ_DONE}, "IRQ_STATUS after an early tlast");

    // missing tlast
    stream_random(SYMBOL_BEATS + 20, SYMBOL_BEATS + 19, 0, 0);
    framing_total++;
    empty_occasion(1, "symbol after a late tlast");
    stream_random(2 * SYMBOL_BEATS, 2 * SYMBOL_BEATS - 1, 0, 0);
    framing_total++;
    empty_occasion(1, "symbol after a tlast two symbol lengths late");
    check_register(FRAMING_ADDRESS, 32'h3, "FRAMING_ERRORS after missing tlasts");

    // the flag clears with the next summary beat
    empty_occasion(0, "good symbol after the framing errors");

    // framing errors on consecutive beats must raise irq
    write_irq_status(3'b111, 1'b0);
    if (irq !== 1'b0)
      fail("irq high after clearing FRAMING");
    events = framing_events;
    fork
      watch_framing_irq(events + 2);
    join_none
    stream_random(1, 0, 0, 1);
    stream_random(1, 0, 0, 1);
    framing_total += 2;
    wait_tones_taken(1000, "two one-beat symbols");
    wait_cycles(100);
    check_register(FRAMING_ADDRESS, 32'h5, "FRAMING_ERRORS after errors on consecutive beats");
    for (int n = 0; n < 5; n++)
      stream_random(1, 0, 0, 1);
    framing_total += 5;
    empty_occasion(1, "good symbol after consecutive errors");
    check_register(FRAMING_ADDRESS, 32'hA, "FRAMING_ERRORS after seven consecutive errors");

    // the counter holds at its top
    for (int n = framing_total; n < 65540; n++)
      stream_random(1, 0, 0, 0);
    framing_total = 65540;
    wait_tones_taken(200000, "one-beat symbols to the counter's top");
    wait_cycles(100);
    check_register(FRAMING_ADDRESS, 32'hFFFF, "FRAMING_ERRORS held at its top");
    empty_occasion(1, "good symbol after the counter's top");

    // disable mid-symbol
    write_irq_status(3'b111, 1'b0);
    stream_random(200, -1, 0, 0);
    wait_tones_taken(2000, "first part of a symbol");
    write_control(0, 0);
    wait_cycles(4);
    if (tone_tready !== 1'b1)
      fail("tone_tready low with a partly received symbol after ENABLE was cleared");
    stalls = tone_stalls;
    stream_random(SYMBOL_BEATS - 200, SYMBOL_BEATS - 201, 0, 0);
    wait_tones_taken(2000, "rest of the symbol after ENABLE was cleared");
    if (tone_stalls != stalls)
      fail($sformatf("%0d stalls while the rest of a symbol was discarded", tone_stalls - stalls));
    wait_cycles(4);
    if (tone_tready !== 1'b0)
      fail("tone_tready high with ENABLE clear after the discarded symbol");
    taken = tones_accepted;
    stream_random(1, -1, 0, 0);
    wait_cycles(2000);
    if (tones_accepted != taken)
      fail("a tone beat was taken while ENABLE was clear");
    tone_flush();
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after a symbol discarded by disable");
    check_register(FRAMING_ADDRESS, 32'hFFFF, "FRAMING_ERRORS after a symbol discarded by disable");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after a symbol discarded by disable");

    // symbol after re-enable
    write_control(0, 1);
    empty_occasion(0, "symbol after re-enable");

    // a buffered symbol is discarded when ENABLE is cleared during a real search
    write_age_limit(case_age_limit);
    load_sequences(case_seq_set[0]);
    write_thresholds(case_thr_set[0]);
    write_control(case_mask[0], 1);
    occasion_number++;
    void'(expect_occasion(0, occasion_number, 0, 1));
    stream_case_symbol(0);
    stream_random(SYMBOL_BEATS, SYMBOL_BEATS - 1, 0, 0);
    wait_tones_taken(20000, "symbol buffered behind a search");
    read_status(value);
    if (value[2:0] != 3'b111)
      fail($sformatf("STATUS 0x%08h with one half searched and one buffered", value));
    write_control(case_mask[0], 0);
    read_status(value);
    if (value[2:0] != 3'b011 && value[2:0] != 3'b101)
      fail($sformatf("STATUS 0x%08h after ENABLE was cleared with a symbol buffered", value));
    wait_expected(100000, "occasion finishing after ENABLE was cleared");
    wait_cycles(200);
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after the occasion under a cleared ENABLE");
    write_control(0, 1);
    start = summaries_received;
    wait_cycles(3000);
    if (summaries_received != start)
      fail("the discarded symbol was searched after re-enable");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after re-enable with nothing buffered");
    empty_occasion(0, "symbol after the discarded one");

    occasions_total = occasion_number;
    check_counters({case_any_drop, 1'b0, 1'b1});
  endtask

  // ====================================================================
  // Test: random start state
  // ====================================================================

  task automatic test_random_start();
    load_case(case_name);
    watchdog_ns = 4.0e5;
    power_up_reset();
    wait_cycles(2);
    if ($isunknown({tone_tready, report_tvalid, report_tlast, pready, pslverr, irq}))
      fail("control output unknown after reset");
    if (irq !== 1'b0)
      fail("irq high after reset");
    if (tone_tready !== 1'b0)
      fail("tone_tready high after reset, with ENABLE clear");
    if (report_tvalid && report_tdata !== RESET_BEAT)
      fail($sformatf("first report beat offered after reset is %016h", report_tdata));
    report_ready_mode = 0;
    wait_expected(2000, "RESET summary beat from a random start");
    wait_cycles(500);
    if (tone_tready !== 1'b0 || irq !== 1'b0)
      fail("tone_tready or irq high after reset");
    read_identity();
    check_core_reset_state("after reset from a random start");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after reset from a random start");
    write_age_limit(case_age_limit);
    run_case(0, 1, 0);
    wait_expected(100000, "occasion after a random start");
    wait_cycles(200);
    check_counters(case_irq_bits());
    check_table("after a random start and one occasion");
  endtask

  // ====================================================================
  // Pclk-side control outputs
  // ====================================================================

  always @(posedge pclk)
    if (reset_seen && presetn && $isunknown({pready, pslverr, irq}))
      fail("pready, pslverr or irq unknown after reset");

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    for (int index = 0; index < SET_WORDS; index++) begin
      store_known[index] = 0;
      store_value[index] = '0;
    end
    table_clear();

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "apb", "resets", "framing": case_name = "all_hits";
      "backpressure":             case_name = "all_hits";
      "random_start":             case_name = "all_hits";
      default:                    case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", then_name));
    note($sformatf("test %s, case %s, seed %0d", test_name, case_name, seed));

    case (test_name)
      "workload":     test_case(case_name, 1, 0);
      "backpressure": test_case(case_name, 0, 1);
      "aging": begin
        test_case(case_name, 0, 0, 5.0e5);
        age_to_saturation();
      end
      "apb":          test_apb();
      "resets":       test_resets();
      "framing":      test_framing();
      "random_start": test_random_start();
      default: begin
        real then_ns;
        then_estimate(then_ns);
        test_case(case_name, 0, 0, then_ns);
        if (then_name != "")
          test_next_case(then_name);
        then_name = "";
      end
    endcase
    if (then_name != "")
      fail({"test ", test_name, " does not take +then"});
    finish_run();
  end

endmodule
