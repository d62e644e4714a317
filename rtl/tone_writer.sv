// ----------------------------------------------------------------------
// tone_writer.sv  Tone stream slave, framing check and comb split
// ----------------------------------------------------------------------

module tone_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        test_enable,

  // tone stream, {Q, I}
  input  logic [31:0] tone_tdata,
  input  logic        tone_tvalid,
  output logic        tone_tready,
  input  logic        tone_tlast,

  // halves
  input  logic        enable,
  input  logic        search_busy,
  input  logic        search_half,
  input  logic        release_half,
  output logic [1:0]  half_full,
  output logic        last_filled,
  output logic        framing_error,

  // tone buffer writes
  output logic [3:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [8:0] LAST_BEAT = 9'd479;

  typedef enum logic [1:0] {
    BETWEEN,
    RECEIVE,
    DISCARD
  } mode_t;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic       gated_clk;
  logic       gate_enable;
  mode_t      mode;
  logic       beat_write;
  logic       beat_complete;
  logic       ready;
  logic       ready_next;
  logic [1:0] clear_full;
  logic [1:0] half_free_idle;

  // A beat can only be taken while ready is high, so the gate follows
  // ready and never the late tone inputs. While ready is low no beat is
  // accepted, and ready rises exactly when a half is free after this
  // cycle's releases. That term is written without the inputs, since
  // synthesis kept a path from tone_tlast to the gate through ready_next.
  assign gate_enable = ready
                     | (mode != BETWEEN)
                     | beat_write
                     | beat_complete
                     | (|write_enable)
                     | framing_error
                     | (enable & (|half_free_idle))
                     | (|clear_full)
                     | !reset_n;

  clock_gate writer_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Symbol framing
  // ----------------------------------------------------------------------

  // beat counts the symbol's beats and stops at 480 once beat 479 went
  // without tlast, so the rest of that symbol raises no second error.
  logic       accept;
  logic [8:0] beat;
  logic       fill_half;
  logic       receiving;
  logic       early_last;
  logic       missing_last;
  logic       accept_write;
  logic       accept_complete;
  mode_t      mode_next;
  logic       fill_half_next;
  logic [1:0] half_free;
  logic [1:0] half_free_next;
  logic       beat_half;

  assign accept       = tone_tvalid & ready;
  assign early_last   = tone_tlast & (beat < LAST_BEAT);
  assign missing_last = !tone_tlast & (beat == LAST_BEAT);

  // A half is taken while it is filled, full, or its last beat is on the
  // way to the macros.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = !half_full[h]
                   & !(mode == RECEIVE && fill_half == 1'(h))
                   & !(beat_complete && beat_half == 1'(h));
    end
  end

  // halves free after this cycle's releases, with no beat accepted
  for (genvar h = 0; h < 2; h++) begin : idle_half
    assign half_free_idle[h] = !(beat_complete && beat_half == 1'(h))
                             & !(half_full[h] && !clear_full[h]);
  end

  assign receiving       = (mode == BETWEEN) ? (enable & (|half_free)) : ((mode == RECEIVE) & enable);
  assign fill_half_next  = (mode == BETWEEN) ? !half_free[0] : fill_half;
  assign accept_write    = accept & receiving;
  assign accept_complete = accept_write & tone_tlast & (beat == LAST_BEAT);

  always_comb begin
    mode_next = mode;
    if (accept) begin
      if (tone_tlast) begin
        mode_next = BETWEEN;
      end else if (missing_last || !receiving) begin
        mode_next = DISCARD;
      end else begin
        mode_next = RECEIVE;
      end
    end else if (mode == RECEIVE && !enable) begin
      mode_next = DISCARD;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free_next[h] = !(beat_complete && beat_half == 1'(h))
                        & !(half_full[h] && !clear_full[h])
                        & !(accept_complete && fill_half == 1'(h));
    end
  end

  assign ready_next = (mode_next != BETWEEN) | (enable & (|half_free_next));

  // ----------------------------------------------------------------------
  // Mode, beat count and ready
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      mode          <= BETWEEN;
      beat          <= 9'd0;
      fill_half     <= 1'b0;
      ready         <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      mode          <= mode_next;
      fill_half     <= fill_half_next;
      ready         <= ready_next;
      framing_error <= accept & (early_last | missing_last);
      if (accept) begin
        if (tone_tlast) begin
          beat <= 9'd0;
        end else if (beat <= LAST_BEAT) begin
          beat <= beat + 9'd1;
        end
      end
    end
  end

  // The port is held low from the first clk edge of a reset by its own
  // reset synchronizer.
  assign tone_tready = ready & port_reset_n;

  // ----------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------

  logic [8:0]  beat_index;
  logic [31:0] beat_data;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      beat_write    <= 1'b0;
      beat_complete <= 1'b0;
    end else begin
      beat_write    <= accept_write;
      beat_complete <= accept_complete;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      beat_half  <= fill_half_next;
      beat_index <= beat;
      beat_data  <= tone_tdata;
    end
  end

  // ----------------------------------------------------------------------
  // Macro write register
  // ----------------------------------------------------------------------

  // Beat t is tone t div 4 of comb t mod 4: comb c of half h goes to macro
  // 2h + c div 2, row (c mod 2) * 120 + k.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= 4'd0;
      if (beat_write) begin
        write_enable[{beat_half, beat_index[1]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_write) begin
      write_address <= beat_index[0] ? 8'(beat_index[8:2]) + 8'd120 : 8'(beat_index[8:2]);
      write_data    <= beat_data;
    end
  end

  // ----------------------------------------------------------------------
  // Half state
  // ----------------------------------------------------------------------

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      clear_full[h] = (release_half && search_half == 1'(h))
                    | (!enable && half_full[h] && !(search_busy && search_half == 1'(h)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      half_full   <= 2'b00;
      last_filled <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_complete && beat_half == 1'(h)) begin
          half_full[h] <= 1'b1;
        end else if (clear_full[h]) begin
          half_full[h] <= 1'b0;
        end
      end
      if (beat_complete) begin
        last_filled <= beat_half;
      end
    end
  end

endmodule
