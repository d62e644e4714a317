// ----------------------------------------------------------------------
// sequence_store.sv  Base sequences, two lanes a macro
// ----------------------------------------------------------------------

module sequence_store #(
  parameter int LANES = 15
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  // search reads
  input  logic                  read_valid,
  input  logic [6:0]            read_tone,
  input  logic [2:0]            read_pass,

  // register access, only while no occasion is active
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [2:0]            access_macro,
  input  logic [7:0]            access_row,
  input  logic [31:0]           access_write_data,
  output logic [31:0]           access_read_data,

  // one element a lane, {SQ, SI}
  output logic [LANES*16-1:0]   elements
);

  localparam int GROUPS = 30;
  localparam int TONES  = 120;
  localparam int PAIRS  = (LANES + 1) / 2;

  // ----------------------------------------------------------------------
  // Supported lane counts
  // ----------------------------------------------------------------------

  // Each macro holds two blocks of 120 rows. At 7 and 9 lanes the last
  // pass would need a seventeenth block, so elaboration stops there.
  localparam int PASSES     = (GROUPS + LANES - 1) / LANES;
  localparam int LAST_BLOCK = (PASSES - 1) * PAIRS + (GROUPS - (PASSES - 1) * LANES - 1) / 2;

  if (LANES < 6 || LANES > 15 || LAST_BLOCK > 15) begin : unsupported_lanes
    $error("LANES = %0d is not supported: the sequence store holds 6, 8 or 10 to 15 lanes", LANES);
  end

  // ----------------------------------------------------------------------
  // Layout
  // ----------------------------------------------------------------------

  // Lane pair j of pass p is stored as segment s = p * PAIRS + j in macro
  // s mod 8, rows (s div 8) * 120 onward. At 15 lanes that is macro j,
  // row p * 120 + k.
  function automatic logic [1:0] macro_use(input logic [2:0] pass, input int macro_number);
    logic [1:0] result;
    result = 2'b00;
    for (int j = 0; j < PAIRS; j++) begin
      if (((int'(pass) * PAIRS + j) % 8 == macro_number) && (int'(pass) * LANES + 2 * j < GROUPS)) begin
        result = {1'b1, 1'((int'(pass) * PAIRS + j) / 8)};
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic       gated_clk;
  logic       gate_enable;
  logic [7:0] pin_enable;
  logic [7:0] read_pending;

  assign gate_enable = read_valid | access_valid | (|pin_enable) | (|read_pending) | !reset_n;

  clock_gate store_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Macro input registers
  // ----------------------------------------------------------------------

  logic        pin_write;
  logic [7:0]  pin_address [8];
  logic [31:0] pin_write_data;
  logic [7:0]  tone_row;
  logic [7:0]  macro_used;
  logic [7:0]  macro_upper;

  assign tone_row = 8'(read_tone) + 8'(TONES);

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      {macro_used[m], macro_upper[m]} = macro_use(read_pass, m);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pin_enable <= 8'd0;
      pin_write  <= 1'b0;
    end else begin
      pin_write <= !read_valid & access_valid & access_write;
      for (int m = 0; m < 8; m++) begin
        if (read_valid) begin
          pin_enable[m] <= macro_used[m];
        end else begin
          pin_enable[m] <= access_valid & (access_macro == 3'(m));
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (read_valid) begin
        pin_address[m] <= macro_upper[m] ? tone_row : 8'(read_tone);
      end else begin
        pin_address[m] <= access_row;
      end
    end
    pin_write_data <= access_write_data;
  end

  // ----------------------------------------------------------------------
  // Macros and capture
  // ----------------------------------------------------------------------

  logic [31:0] read_data [8];
  logic [31:0] captured  [8];

  for (genvar m = 0; m < 8; m++) begin : macro
    sram_256x32 sequence_macro (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (pin_enable[m]),
      .write       (pin_write),
      .address     (pin_address[m]),
      .write_data  (pin_write_data),
      .read_data   (read_data[m])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_pending <= 8'd0;
    end else begin
      read_pending <= pin_enable & {8{!pin_write}};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (read_pending[m]) begin
        captured[m] <= read_data[m];
      end
    end
  end

  assign access_read_data = captured[access_macro];

  // ----------------------------------------------------------------------
  // Lane elements
  // ----------------------------------------------------------------------

  if (PAIRS == 8) begin : fixed_pairs
    for (genvar l = 0; l < LANES; l++) begin : lane_element
      assign elements[16*l +: 16] = captured[l / 2][16*(l % 2) +: 16];
    end
  end else begin : rotating_pairs
    // Below 15 lanes a pair's macro moves from pass to pass.
    logic [2:0] pass_delay [3];

    always_ff @(posedge gated_clk) begin
      pass_delay[0] <= read_pass;
      pass_delay[1] <= pass_delay[0];
      pass_delay[2] <= pass_delay[1];
    end

    for (genvar l = 0; l < LANES; l++) begin : lane_element
      logic [2:0] element_macro;

      assign element_macro        = 3'((int'(pass_delay[2]) * PAIRS + l / 2) % 8);
      assign elements[16*l +: 16] = captured[element_macro][16*(l % 2) +: 16];
    end
  end

endmodule
