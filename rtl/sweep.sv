// ----------------------------------------------------------------------
// sweep.sv  Window maxima, threshold compare and occasion end
// ----------------------------------------------------------------------

module sweep #(
  parameter int LANES = 15
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // occasion
  input  logic                 occasion_start,
  input  logic                 empty_occasion,
  input  logic [30*16-1:0]     thresholds,
  input  logic [15:0]          occasion_count,
  input  logic                 framing_event,
  output logic                 occasion_done,
  output logic                 drop_event,

  // finished pass
  input  logic [1:0]           pass_comb,
  input  logic [2:0]           pass_index,
  input  logic                 pass_parity,
  input  logic                 pass_last,
  input  logic                 pass_done,
  output logic                 sweep_done,

  // group sums from the power unit, one a request
  output logic                 sum_request,
  input  logic [59:0]          sum_value,

  // profile reads
  output logic                 read_valid,
  output logic [7:0]           read_row,
  input  logic                 read_granted,
  input  logic [255:0]         read_words,

  // hits to the aggressor table
  output logic                 hit_valid,
  input  logic                 hit_ready,
  output logic [1:0]           hit_comb,
  output logic [4:0]           hit_group,
  output logic [3:0]           hit_window,
  output logic [6:0]           hit_delay,
  output logic [15:0]          hit_code,
  output logic [55:0]          hit_power,

  // aging
  output logic                 age_request,
  input  logic                 age_done,

  // table results and the summary beat into the report stream
  input  logic                 result_valid,
  output logic                 result_ready,
  input  logic [63:0]          result_beat,
  output logic                 report_valid,
  input  logic                 report_ready,
  output logic [63:0]          report_beat,
  output logic                 report_last
);

  localparam int GROUPS  = 30;
  localparam int WINDOWS = 12;
  localparam int BINS    = 120;

  typedef enum logic [2:0] {
    END_IDLE,
    END_DRAIN,
    END_AGE_WAIT,
    END_SUMMARY
  } end_state_t;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic       gated_clk;
  logic       gate_enable;
  logic       sweep_active;
  logic       pending_valid;
  logic       loading;
  logic       multiply_valid;
  logic       product_valid;
  logic       partial_valid;
  logic       total_valid;
  logic       compare_valid;
  end_state_t end_state;

  assign gate_enable = sweep_active
                     | pending_valid
                     | pass_done
                     | loading
                     | multiply_valid
                     | product_valid
                     | partial_valid
                     | total_valid
                     | compare_valid
                     | hit_valid
                     | (end_state != END_IDLE)
                     | occasion_start
                     | empty_occasion
                     | result_valid
                     | framing_event
                     | occasion_done
                     | drop_event
                     | sweep_done
                     | !reset_n;

  clock_gate sweep_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Thresholds of the occasion
  // ----------------------------------------------------------------------

  logic [15:0] threshold [GROUPS];

  always_ff @(posedge gated_clk) begin
    if (occasion_start) begin
      for (int g = 0; g < GROUPS; g++) begin
        threshold[g] <= thresholds[16*g +: 16];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pass hand-over
  // ----------------------------------------------------------------------

  logic       pending_comb_last;
  logic [1:0] pending_comb;
  logic [2:0] pending_index;
  logic       pending_parity;
  logic       active_last;
  logic [1:0] active_comb;
  logic       active_parity;
  logic [4:0] group_base;
  logic       start_sweep;
  logic       pass_finished;

  assign start_sweep = pending_valid & !sweep_active & (end_state == END_IDLE);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (pass_done) begin
      pending_valid <= 1'b1;
    end else if (start_sweep) begin
      pending_valid <= 1'b0;
    end
  end

  // A random start holds any operands until the first reset reaches this
  // unit, so the checks below wait for it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The search stalls a pass end while the sweep before is running, so at
  // most one finished pass ever waits.
  always_ff @(posedge gated_clk) begin
    if (reset_n && reset_seen) begin
      assert (!(pass_done && pending_valid));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_done) begin
      pending_comb      <= pass_comb;
      pending_index     <= pass_index;
      pending_parity    <= pass_parity;
      pending_comb_last <= pass_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_sweep) begin
      active_comb   <= pending_comb;
      active_parity <= pending_parity;
      active_last   <= pending_comb_last;
      group_base    <= 5'(pending_index * LANES);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_done <= pass_finished;
      if (start_sweep) begin
        sweep_active <= 1'b1;
      end else if (pass_finished) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Threshold products
  // ----------------------------------------------------------------------

  // The power unit's sum ring turns once per request and yields the lanes
  // from the highest down, so the products fill the bank in that order.
  // T x sum is formed from four 4-bit digits of T, added in two stages and
  // registered once more before it is copied into the bank.
  logic [3:0]  load_lane;
  logic        products_ready;
  logic [3:0]  multiply_lane;
  logic [59:0] multiply_sum;
  logic [15:0] multiply_threshold;
  logic [3:0]  product_lane;
  logic [3:0]  partial_lane;
  logic [3:0]  total_lane;
  logic [63:0] product_digit [4];
  logic [67:0] partial_low;
  logic [67:0] partial_high;
  logic [75:0] total_product;
  logic [75:0] threshold_product [LANES];
  logic [4:0]  load_group;
  logic [15:0] load_threshold;

  assign sum_request = loading;
  assign load_group  = group_base + 5'(load_lane);

  always_comb begin
    load_threshold = 16'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (load_group == 5'(g)) begin
        load_threshold = threshold[g];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      loading        <= 1'b0;
      load_lane      <= 4'd0;
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
      partial_valid  <= 1'b0;
      total_valid    <= 1'b0;
      products_ready <= 1'b0;
    end else begin
      multiply_valid <= loading;
      product_valid  <= multiply_valid;
      partial_valid  <= product_valid;
      total_valid    <= partial_valid;
      if (start_sweep) begin
        loading        <= 1'b1;
        load_lane      <= 4'(LANES - 1);
        products_ready <= 1'b0;
      end else begin
        if (loading) begin
          load_lane <= load_lane - 4'd1;
          if (load_lane == 4'd0) begin
            loading <= 1'b0;
          end
        end
        if (total_valid && total_lane == 4'd0) begin
          products_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    multiply_lane      <= load_lane;
    multiply_sum       <= sum_value;
    multiply_threshold <= load_threshold;
  end

  always_ff @(posedge gated_clk) begin
    product_lane <= multiply_lane;
    for (int d = 0; d < 4; d++) begin
      product_digit[d] <= multiply_sum * multiply_threshold[4*d +: 4];
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_lane <= product_lane;
    partial_low  <= {product_digit[1], 4'd0} + 68'(product_digit[0]);
    partial_high <= {product_digit[3], 4'd0} + 68'(product_digit[2]);
  end

  always_ff @(posedge gated_clk) begin
    total_lane    <= partial_lane;
    total_product <= {partial_high, 8'd0} + 76'(partial_low);
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (total_valid && total_lane == 4'(l)) begin
        threshold_product[l] <= total_product;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Profile reads
  // ----------------------------------------------------------------------

  logic       read_active;
  logic [6:0] read_bin;
  logic [3:0] read_offset;
  logic [3:0] read_window;
  logic [3:0] request_offset;
  logic [3:0] request_window;
  logic       granted;
  logic       hold_for_transfer;
  logic       transfer;
  logic       issue;

  // A window's last row stops the reads until its maxima have moved to the
  // bank, because the next window's first row reloads the maxima.
  assign granted = read_valid & read_granted;
  assign issue   = read_active
                 & !hold_for_transfer
                 & !(granted & (request_offset == 4'd9))
                 & (!read_valid | granted);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_active       <= 1'b0;
      read_valid        <= 1'b0;
      hold_for_transfer <= 1'b0;
      read_bin          <= 7'd0;
      read_offset       <= 4'd0;
      read_window       <= 4'd0;
    end else if (start_sweep) begin
      read_active       <= 1'b1;
      read_valid        <= 1'b0;
      hold_for_transfer <= 1'b0;
      read_bin          <= 7'd0;
      read_offset       <= 4'd0;
      read_window       <= 4'd0;
    end else begin
      if (issue) begin
        read_valid <= 1'b1;
        read_bin   <= read_bin + 7'd1;
        if (read_offset == 4'd9) begin
          read_offset <= 4'd0;
          read_window <= read_window + 4'd1;
        end else begin
          read_offset <= read_offset + 4'd1;
        end
        if (read_bin == 7'(BINS - 1)) begin
          read_active <= 1'b0;
        end
      end else if (granted) begin
        read_valid <= 1'b0;
      end

      if (granted && request_offset == 4'd9) begin
        hold_for_transfer <= 1'b1;
      end else if (transfer) begin
        hold_for_transfer <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_row       <= (active_parity ? 8'(BINS) : 8'd0) + 8'(read_bin);
      request_offset <= read_offset;
      request_window <= read_window;
    end
  end

  // ----------------------------------------------------------------------
  // Read return tags
  // ----------------------------------------------------------------------

  logic       return_valid [2];
  logic       return_first [2];
  logic       return_last  [2];
  logic [3:0] return_offset [2];
  logic [3:0] return_window [2];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_first[0] <= 1'b0;
      return_first[1] <= 1'b0;
      return_last[0]  <= 1'b0;
      return_last[1]  <= 1'b0;
    end else begin
      return_valid[0] <= granted;
      return_first[0] <= granted & (request_offset == 4'd0);
      return_last[0]  <= granted & (request_offset == 4'd9);
      return_valid[1] <= return_valid[0];
      return_first[1] <= return_first[0];
      return_last[1]  <= return_last[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    return_offset[0] <= request_offset;
    return_window[0] <= request_window;
    return_offset[1] <= return_offset[0];
    return_window[1] <= return_window[0];
  end

  // ----------------------------------------------------------------------
  // Window maximum loop
  // ----------------------------------------------------------------------

  // Held to one cycle: a strictly greater code replaces the maximum, so the
  // first of equal peaks stays. Keep this block free of any further logic.
  logic [15:0] row_code   [LANES];
  logic [15:0] max_code   [LANES];
  logic [3:0]  max_offset [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_code[l] = read_words[64*(l/4) + 16*(l%4) +: 16];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (return_valid[1] && (return_first[1] || row_code[l] > max_code[l])) begin
        max_code[l]   <= row_code[l];
        max_offset[l] <= return_offset[1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Window bank
  // ----------------------------------------------------------------------

  logic        transfer_pending;
  logic [3:0]  transfer_window;
  logic [3:0]  windows_moved;
  logic        bank_valid;
  logic [3:0]  bank_lane;
  logic [3:0]  bank_window;
  logic [15:0] bank_code   [LANES];
  logic [3:0]  bank_offset [LANES];
  logic        advance;
  logic        take;
  logic        bank_free;

  assign advance   = !hit_valid | hit_ready;
  assign take      = bank_valid & advance;
  assign bank_free = !bank_valid | (take & (bank_lane == 4'(LANES - 1)));
  assign transfer  = transfer_pending & bank_free & products_ready;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      transfer_pending <= 1'b0;
      windows_moved    <= 4'd0;
      bank_valid       <= 1'b0;
      bank_lane        <= 4'd0;
    end else begin
      if (start_sweep) begin
        windows_moved <= 4'd0;
      end else if (transfer) begin
        windows_moved <= windows_moved + 4'd1;
      end

      if (return_last[1]) begin
        transfer_pending <= 1'b1;
      end else if (transfer) begin
        transfer_pending <= 1'b0;
      end

      if (transfer) begin
        bank_valid <= 1'b1;
        bank_lane  <= 4'd0;
      end else if (take) begin
        bank_lane <= bank_lane + 4'd1;
        if (bank_lane == 4'(LANES - 1)) begin
          bank_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_last[1]) begin
      transfer_window <= return_window[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      bank_window <= transfer_window;
      for (int l = 0; l < LANES; l++) begin
        bank_code[l]   <= max_code[l];
        bank_offset[l] <= max_offset[l];
      end
    end else if (take) begin
      for (int l = 0; l < LANES - 1; l++) begin
        bank_code[l]   <= bank_code[l + 1];
        bank_offset[l] <= bank_offset[l + 1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Compare, first stage
  // ----------------------------------------------------------------------

  // 30720 * D(code) equals 15 * ({1, M} << E) for every nonzero code, so
  // the left side needs no decode.
  logic [79:0] compare_left;
  logic [75:0] compare_right;
  logic        compare_eligible;
  logic [15:0] compare_code;
  logic [4:0]  compare_group;
  logic [3:0]  compare_window;
  logic [6:0]  compare_delay;
  logic [5:0]  head_group;
  logic [14:0] head_times_fifteen;
  logic [75:0] head_product;

  always_comb begin
    head_product = threshold_product[0];
    for (int l = 1; l < LANES; l++) begin
      if (bank_lane == 4'(l)) begin
        head_product = threshold_product[l];
      end
    end
  end

  assign head_group         = 6'(group_base) + 6'(bank_lane);
  assign head_times_fifteen = {1'b1, bank_code[0][9:0], 4'd0} - {4'd0, 1'b1, bank_code[0][9:0]};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      compare_left     <= 80'(head_times_fifteen) << bank_code[0][15:10];
      compare_right    <= head_product;
      compare_eligible <= (bank_code[0] != 16'd0) & (head_group < 6'(GROUPS));
      compare_code     <= bank_code[0];
      compare_group    <= head_group[4:0];
      compare_window   <= bank_window;
      compare_delay    <= 7'({bank_window, 3'd0}) + 7'({bank_window, 1'd0}) + 7'(bank_offset[0]);
    end
  end

  // ----------------------------------------------------------------------
  // Compare, second stage and hit register
  // ----------------------------------------------------------------------

  logic [66:0] decoded_scaled;

  assign decoded_scaled = 67'({1'b1, compare_code[9:0]}) << compare_code[15:10];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else if (advance) begin
      hit_valid <= compare_valid & compare_eligible & (compare_left >= 80'(compare_right));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      hit_comb   <= active_comb;
      hit_group  <= compare_group;
      hit_window <= compare_window;
      hit_delay  <= compare_delay;
      hit_code   <= compare_code;
      hit_power  <= decoded_scaled[66:11];
    end
  end

  assign pass_finished = sweep_active
                       & (windows_moved == 4'(WINDOWS))
                       & !bank_valid
                       & !compare_valid
                       & !hit_valid;

  // ----------------------------------------------------------------------
  // Occasion end
  // ----------------------------------------------------------------------

  logic [7:0]  outstanding;
  logic [15:0] hit_count;
  logic [15:0] drop_count;
  logic        framing_flag;
  logic        forwarded;
  logic        summary_select;
  logic        summary_queued;
  logic [15:0] occasion_number;

  assign summary_select  = end_state == END_SUMMARY;
  assign forwarded       = result_valid & result_ready;
  assign summary_queued  = summary_select & report_ready;
  assign occasion_number = occasion_count + 16'd1;

  assign result_ready = report_ready & !summary_select;
  assign report_valid = summary_select | result_valid;
  assign report_last  = summary_select;
  assign report_beat  = summary_select
                      ? {1'b1, 1'b0, framing_flag, 13'd0, occasion_number, hit_count, drop_count}
                      : result_beat;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      end_state     <= END_IDLE;
      outstanding   <= 8'd0;
      hit_count     <= 16'd0;
      drop_count    <= 16'd0;
      framing_flag  <= 1'b0;
      age_request   <= 1'b0;
      occasion_done <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      age_request   <= 1'b0;
      occasion_done <= summary_queued;
      drop_event    <= forwarded & result_beat[62];

      if (occasion_start) begin
        hit_count  <= 16'd0;
        drop_count <= 16'd0;
      end else if (forwarded) begin
        hit_count  <= hit_count + 16'd1;
        drop_count <= drop_count + 16'(result_beat[62]);
      end

      outstanding <= outstanding + 8'(hit_valid & hit_ready) - 8'(forwarded);

      framing_flag <= framing_event | (framing_flag & !summary_queued);

      case (end_state)
        END_IDLE: begin
          if (empty_occasion || (pass_finished && active_last)) begin
            end_state <= END_DRAIN;
          end
        end
        END_DRAIN: begin
          if (outstanding == 8'd0) begin
            end_state   <= END_AGE_WAIT;
            age_request <= 1'b1;
          end
        end
        END_AGE_WAIT: begin
          if (age_done) begin
            end_state <= END_SUMMARY;
          end
        end
        END_SUMMARY: begin
          if (report_ready) begin
            end_state <= END_IDLE;
          end
        end
        default: begin
          end_state <= END_IDLE;
        end
      endcase
    end
  end

endmodule
