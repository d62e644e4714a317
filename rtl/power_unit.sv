// ----------------------------------------------------------------------
// power_unit.sv  Bin power, float code and group sums
// ----------------------------------------------------------------------

module power_unit #(
  parameter int LANES = 15
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // result chain, {AQ, AI}
  input  logic        chain_valid,
  input  logic        chain_pass_end,
  input  logic [55:0] chain_sums,

  input  logic        occasion_start,

  // profile writes
  output logic [3:0]  write_enable,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  output logic        pass_done,

  // group sums for the sweep
  input  logic        sum_request,
  output logic [59:0] sum_value
);

  localparam int BINS = 120;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic gated_clk;
  logic gate_enable;
  logic magnitude_valid;
  logic square_valid;
  logic partial_valid;
  logic power_valid;
  logic lead_valid;
  logic code_valid;

  assign gate_enable = chain_valid
                     | magnitude_valid
                     | square_valid
                     | partial_valid
                     | power_valid
                     | lead_valid
                     | code_valid
                     | (|write_enable)
                     | pass_done
                     | sum_request
                     | occasion_start
                     | !reset_n;

  clock_gate power_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Valid and pass-end tags
  // ----------------------------------------------------------------------

  logic magnitude_pass_end;
  logic square_pass_end;
  logic partial_pass_end;
  logic power_pass_end;
  logic lead_pass_end;
  logic code_pass_end;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      magnitude_valid    <= 1'b0;
      square_valid       <= 1'b0;
      partial_valid      <= 1'b0;
      power_valid        <= 1'b0;
      lead_valid         <= 1'b0;
      code_valid         <= 1'b0;
      magnitude_pass_end <= 1'b0;
      square_pass_end    <= 1'b0;
      partial_pass_end   <= 1'b0;
      power_pass_end     <= 1'b0;
      lead_pass_end      <= 1'b0;
      code_pass_end      <= 1'b0;
    end else begin
      magnitude_valid    <= chain_valid;
      square_valid       <= magnitude_valid;
      partial_valid      <= square_valid;
      power_valid        <= partial_valid;
      lead_valid         <= power_valid;
      code_valid         <= lead_valid;
      magnitude_pass_end <= chain_valid & chain_pass_end;
      square_pass_end    <= magnitude_pass_end;
      partial_pass_end   <= square_pass_end;
      power_pass_end     <= partial_pass_end;
      lead_pass_end      <= power_pass_end;
      code_pass_end      <= lead_pass_end;
    end
  end

  // ----------------------------------------------------------------------
  // Magnitudes
  // ----------------------------------------------------------------------

  // The sums stay below 2^26 in magnitude (120 tones of at most 2 * 2^11 *
  // 2^7), so 27 bits hold either magnitude.
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic [26:0]        magnitude_i;
  logic [26:0]        magnitude_q;

  assign sum_i = chain_sums[27:0];
  assign sum_q = chain_sums[55:28];

  always_ff @(posedge gated_clk) begin
    magnitude_i <= 27'(sum_i[27] ? -sum_i : sum_i);
    magnitude_q <= 27'(sum_q[27] ? -sum_q : sum_q);
  end

  // ----------------------------------------------------------------------
  // Split squares
  // ----------------------------------------------------------------------

  // Each magnitude is cut into three 9-bit digits. The digit squares sit
  // side by side without overlap, and the cross products are added in the
  // next stage.
  logic [17:0] square_i [3];
  logic [17:0] square_q [3];
  logic [17:0] cross_i  [3];
  logic [17:0] cross_q  [3];

  always_ff @(posedge gated_clk) begin
    for (int d = 0; d < 3; d++) begin
      square_i[d] <= magnitude_i[9*d +: 9] * magnitude_i[9*d +: 9];
      square_q[d] <= magnitude_q[9*d +: 9] * magnitude_q[9*d +: 9];
    end
    cross_i[0] <= magnitude_i[8:0] * magnitude_i[17:9];
    cross_i[1] <= magnitude_i[8:0] * magnitude_i[26:18];
    cross_i[2] <= magnitude_i[17:9] * magnitude_i[26:18];
    cross_q[0] <= magnitude_q[8:0] * magnitude_q[17:9];
    cross_q[1] <= magnitude_q[8:0] * magnitude_q[26:18];
    cross_q[2] <= magnitude_q[17:9] * magnitude_q[26:18];
  end

  // ----------------------------------------------------------------------
  // Squared parts
  // ----------------------------------------------------------------------

  logic [54:0] part_i;
  logic [54:0] part_q;

  always_ff @(posedge gated_clk) begin
    part_i <= 55'({square_i[2], square_i[1], square_i[0]})
            + {27'd0, cross_i[0], 10'd0}
            + {18'd0, cross_i[1], 19'd0}
            + {9'd0, cross_i[2], 28'd0};
    part_q <= 55'({square_q[2], square_q[1], square_q[0]})
            + {27'd0, cross_q[0], 10'd0}
            + {18'd0, cross_q[1], 19'd0}
            + {9'd0, cross_q[2], 28'd0};
  end

  // ----------------------------------------------------------------------
  // Power
  // ----------------------------------------------------------------------

  logic [55:0] bin_power;

  always_ff @(posedge gated_clk) begin
    bin_power <= 56'(part_i) + 56'(part_q);
  end

  // ----------------------------------------------------------------------
  // Leading one
  // ----------------------------------------------------------------------

  // The leading one is found as a one-hot word from independent
  // reductions, then encoded, so that no path runs along the word.
  logic [55:0] lead_power;
  logic [5:0]  lead_exponent;
  logic [5:0]  exponent;
  logic [55:0] leading;

  always_comb begin
    for (int b = 0; b < 56; b++) begin
      leading[b] = bin_power[b] & !(|(bin_power >> (b + 1)));
    end
    for (int k = 0; k < 6; k++) begin
      exponent[k] = 1'b0;
      for (int b = 0; b < 56; b++) begin
        if (((b + 1) >> k) % 2 == 1) begin
          exponent[k] = exponent[k] | leading[b];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    lead_power    <= bin_power;
    lead_exponent <= exponent;
  end

  // ----------------------------------------------------------------------
  // Float code and exact decode
  // ----------------------------------------------------------------------

  // Decoding a code keeps the eleven bits from the leading one down and
  // clears the rest, so the decoded value is the power under a mask.
  logic [55:0] normalized;
  logic [55:0] decode_mask;
  logic [5:0]  mask_shift;
  logic [15:0] code;
  logic [55:0] decoded;

  assign normalized  = lead_power << (6'd56 - lead_exponent);
  assign mask_shift  = (lead_exponent > 6'd11) ? lead_exponent - 6'd11 : 6'd0;
  assign decode_mask = {56{1'b1}} << mask_shift;

  always_ff @(posedge gated_clk) begin
    code    <= (lead_exponent == 6'd0) ? 16'd0 : {lead_exponent, normalized[54:45]};
    decoded <= lead_power & decode_mask;
  end

  // ----------------------------------------------------------------------
  // Lane and bin position
  // ----------------------------------------------------------------------

  logic [3:0] lane;
  logic [6:0] bin;
  logic       parity;
  logic       row_done;

  assign row_done = code_valid & (lane == 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!reset_n || occasion_start) begin
      lane   <= 4'(LANES - 1);
      bin    <= 7'd0;
      parity <= 1'b0;
    end else if (code_valid) begin
      lane <= (lane == 4'd0) ? 4'(LANES - 1) : lane - 4'd1;
      if (row_done) begin
        if (code_pass_end) begin
          bin    <= 7'd0;
          parity <= !parity;
        end else begin
          bin <= bin + 7'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Group sums
  // ----------------------------------------------------------------------

  // One ring place per lane. Lanes arrive from the highest down, so the
  // ring's tail is always the arriving lane's sum. The sweep turns the ring
  // once after a pass, which leaves it in the same order.
  logic [59:0] ring [LANES];

  assign sum_value = ring[0];

  // A random start holds any operands until the first reset reaches this
  // unit, so the checks below wait for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The sweep turns the ring within a bin of the next pass's start, long
  // before that pass's first results arrive.
  always_ff @(posedge gated_clk) begin
    if (reset_n && reset_seen) begin
      assert (!(code_valid && sum_request));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (code_valid || sum_request) begin
      for (int l = 0; l < LANES - 1; l++) begin
        ring[l] <= ring[l + 1];
      end
    end
    if (code_valid) begin
      ring[LANES - 1] <= (bin == 7'd0) ? 60'(decoded) : ring[0] + 60'(decoded);
    end else if (sum_request) begin
      ring[LANES - 1] <= ring[0];
    end
  end

  // ----------------------------------------------------------------------
  // Profile rows
  // ----------------------------------------------------------------------

  logic [15:0] row_codes [3];

  always_ff @(posedge gated_clk) begin
    if (code_valid) begin
      case (lane[1:0])
        2'd1:    row_codes[0] <= code;
        2'd2:    row_codes[1] <= code;
        2'd3:    row_codes[2] <= code;
        default: ;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_enable <= 4'd0;
      pass_done    <= 1'b0;
    end else begin
      write_enable <= 4'd0;
      if (code_valid && lane[1:0] == 2'd0) begin
        write_enable[lane[3:2]] <= 1'b1;
      end
      pass_done <= row_done & code_pass_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (code_valid && lane[1:0] == 2'd0) begin
      write_row  <= (parity ? 8'(BINS) : 8'd0) + 8'(bin);
      write_data <= {row_codes[2], row_codes[1], row_codes[0], code};
    end
  end

endmodule
