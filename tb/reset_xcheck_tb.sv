// ----------------------------------------------------------------------
// reset_xcheck_tb.sv  Unknown-value check of control outputs around reset
// ----------------------------------------------------------------------

module reset_xcheck_tb;

  // The clk half period of 339.084 ps needs a femtosecond step.
  timeunit      1ps;
  timeprecision 1fs;

  // ====================================================================
  // Timing and expected values
  // ====================================================================

  localparam real         CLK_PERIOD    = 678.168;
  localparam real         PCLK_PERIOD   = 8138.0;
  localparam real         PCLK_OFFSET   = 2900.0;
  localparam real         WATCHDOG      = 5.0e6;
  localparam int          RESET_CYCLES  = 10;
  localparam int          SETTLE_CYCLES = 4;
  localparam int          RUN_CYCLES    = 400;
  localparam int          TAIL_CYCLES   = 100;
  localparam int          WAIT_LIMIT    = 64;
  localparam logic [15:0] ID_ADDRESS    = 16'h0000;
  localparam logic [31:0] ID_VALUE      = 32'hC011_020F;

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
  logic        report_tready = 1'b1;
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
  // Clocks and run control
  // ====================================================================

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  typedef enum int {
    TONE_READY, STREAM_RESET, STREAM_KNOWN, REPORT_DATA, RESET_BEAT, SCAN_OUT,
    IRQ_LOW, APB_KNOWN, READ_DATA, REFUSAL, REFUSAL_LATE, ID_READ, RUN_LENGTH, CHECK_COUNT
  } check_t;

  localparam int SHOWN_PER_CHECK = 3;

  int failures [CHECK_COUNT];
  int errors      = 0;
  int clk_checks  = 0;
  int pclk_checks = 0;
  int beats       = 0;

  bit reset_settled = 0;
  bit apb_released  = 0;
  bit core_released = 0;

  // Only the first few failures of each check are printed, so that a
  // check that fails on every edge cannot hide the others.
  function automatic void fail(check_t check, string message);
    errors++;
    failures[check]++;
    if (failures[check] <= SHOWN_PER_CHECK)
      $error("%0.3f ns  %s", $realtime / 1000.0, message);
  endfunction

  initial begin
    #(WATCHDOG);
    fail(RUN_LENGTH, "watchdog: run still going");
    $finish;
  end

  // ====================================================================
  // Clk-side outputs
  // ====================================================================

  // ENABLE is 0 from rst_n on, so tone_tready stays low for the whole run.
  always @(posedge clk) begin
    if (reset_settled) begin
      clk_checks++;
      if (tone_tready !== 1'b0)
        fail(TONE_READY, $sformatf("tone_tready is %b, expected 0", tone_tready));
      if (scan_out !== 16'h0)
        fail(SCAN_OUT, $sformatf("scan_out is %b, expected 0", scan_out));
      if (!core_released && report_tvalid !== 1'b0)
        fail(STREAM_RESET, $sformatf("report_tvalid is %b during rst_n, expected 0", report_tvalid));
      if (core_released && ($isunknown(report_tvalid) || (report_tvalid === 1'b1 && $isunknown(report_tlast))))
        fail(STREAM_KNOWN, $sformatf("report_tvalid %b, report_tlast %b after rst_n", report_tvalid, report_tlast));
      if (core_released && report_tvalid === 1'b1) begin
        beats++;
        if ($isunknown(report_tdata))
          fail(REPORT_DATA, $sformatf("report_tdata is %h on a beat", report_tdata));
        if (beats == 1 && (report_tdata[63:62] !== 2'b11 || report_tlast !== 1'b1))
          fail(RESET_BEAT, $sformatf("first beat %h, tlast %b is not the RESET summary", report_tdata, report_tlast));
      end
    end
  end

  // ====================================================================
  // Pclk-side outputs
  // ====================================================================

  // IRQ_ENABLE is 0 from presetn on, so irq stays low for the whole run.
  always @(posedge pclk) begin
    if (reset_settled) begin
      pclk_checks++;
      if (irq !== 1'b0)
        fail(IRQ_LOW, $sformatf("irq is %b, expected 0", irq));
      if (apb_released && $isunknown({pready, pslverr}))
        fail(APB_KNOWN, $sformatf("pready %b, pslverr %b after presetn", pready, pslverr));
      if (pready === 1'b1 && $isunknown(prdata))
        fail(READ_DATA, $sformatf("prdata is %h while pready is high", prdata));
    end
  end

  // ====================================================================
  // APB read
  // ====================================================================

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic error,
                               output int waits);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    data    = 'x;
    error   = 1'bx;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        data  = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail(ID_READ, $sformatf("read of 0x%04h has no pready after %0d wait states", address, WAIT_LIMIT));
        break;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [31:0] data;
    logic        error;
    int          waits;

    // both resets from time 0
    repeat (SETTLE_CYCLES) @(posedge pclk);
    reset_settled = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);

    // presetn released first, ID refused while rst_n is low
    // The bridge leaves its own reset one cycle after this setup phase,
    // so the refusal takes one wait state.
    @(negedge pclk);
    presetn      = 1'b1;
    apb_released = 1;
    read_register(ID_ADDRESS, data, error, waits);
    if (error !== 1'b1 || data !== 32'h0 || waits != 1)
      fail(REFUSAL, $sformatf("ID read in the first cycle after presetn: PSLVERR %b, data %h, %0d wait states",
                              error, data, waits));

    // presetn again, ID read one cycle after the release
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    read_register(ID_ADDRESS, data, error, waits);
    if (error !== 1'b1 || data !== 32'h0 || waits != 0)
      fail(REFUSAL_LATE, $sformatf("ID read in the second cycle after presetn: PSLVERR %b, data %h, %0d wait states",
                                   error, data, waits));

    // rst_n released
    @(negedge clk);
    rst_n         = 1'b1;
    core_released = 1;
    repeat (RUN_CYCLES) @(posedge clk);

    // ID after the release has been seen
    read_register(ID_ADDRESS, data, error, waits);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail(ID_READ, $sformatf("ID read: PSLVERR %b, data %h, expected %h", error, data, ID_VALUE));
    repeat (TAIL_CYCLES) @(posedge clk);

    // summary
    if (clk_checks < RUN_CYCLES + TAIL_CYCLES || pclk_checks < RESET_CYCLES)
      fail(RUN_LENGTH, $sformatf("only %0d clk and %0d pclk checks ran", clk_checks, pclk_checks));
    if (beats != 1)
      fail(RESET_BEAT, $sformatf("%0d report beats after rst_n, expected the RESET summary alone", beats));
    for (int check = 0; check < CHECK_COUNT; check++)
      if (failures[check] != 0)
        $display("XCHECK %s failed %0d times", check_t'(check).name(), failures[check]);
    if (errors == 0)
      $display("XCHECK PASS  %0d clk and %0d pclk edges checked", clk_checks, pclk_checks);
    else
      $display("XCHECK FAIL  %0d errors", errors);
    $finish;
  end

endmodule
