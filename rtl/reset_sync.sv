// ----------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asserted at once, released on clk
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Test mode bypass. The reset pin reaches only the synchronizer's
  // clear pins and this kit gate, whose output is held low while
  // test_mode is low, so no later gate can merge the pin into other
  // logic. The pin clears sync_second at once, so the OR below equals
  // the pin whenever test_mode is high.
  logic bypass;

  AND2x2_ASAP7_75t_R bypass_gate (
    .Y (bypass),
    .A (test_mode),
    .B (reset_pin_n)
  );

  assign reset_n = sync_second | bypass;

endmodule
