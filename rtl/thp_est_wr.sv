// ---------------------------------------------------------------------------
// thp_est_wr.sv    Estimate set writer into the estimate buffers
// ---------------------------------------------------------------------------

module thp_est_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_reset,

  input  logic        est_en,
  output logic        est_set_ready,
  input  logic        est_start,
  input  logic [1:0]  est_half_done,

  output logic [1:0]  est_wr_en,
  output logic [7:0]  est_wr_addr,
  output logic [47:0] est_wr_data,

  output logic        set_dropped,
  output logic        est_sat,

  input  logic        test_hold,
  output logic        quiet
);

  // ---------------------------------------------------------------------------
  // Rounding to 12 bits
  // ---------------------------------------------------------------------------

  logic [12:0] i_sum;
  logic [12:0] q_sum;
  logic [11:0] i_entry;
  logic [11:0] q_entry;
  logic        i_sat;
  logic        q_sat;

  // (x + 8) >>> 4 taken as (x >>> 4) + x[3]. Only +2048 is out of range.
  assign i_sum   = {fifo_data[15], fifo_data[15:4]} + {12'd0, fifo_data[3]};
  assign q_sum   = {fifo_data[31], fifo_data[31:20]} + {12'd0, fifo_data[19]};
  assign i_sat   = ~i_sum[12] & i_sum[11];
  assign q_sat   = ~q_sum[12] & q_sum[11];
  assign i_entry = i_sat ? 12'h7ff : i_sum[11:0];
  assign q_entry = q_sat ? 12'h7ff : q_sum[11:0];

  // ---------------------------------------------------------------------------
  // Framing and half ownership
  // ---------------------------------------------------------------------------

  logic [9:0] beat_q;
  logic       hunting_q;
  logic       set_held_q;
  logic [1:0] half_free_q;
  logic       dropped_q;
  logic       sat_q;
  logic [1:0] wr_en_q;

  logic       last;
  logic       discard;
  logic       pop;
  logic       store;
  logic       final_beat;

  assign last       = fifo_data[32];
  assign final_beat = (beat_q == 10'd1023);

  // A set that starts while est_en is low is discarded whole
  assign discard    = hunting_q | (beat_q == 10'd0 & ~est_en);
  // No beat is taken while the memory test runs, so arrivals wait in the FIFO
  assign fifo_ready = ~fifo_reset & ~test_hold & (discard | (half_free_q[beat_q[9]] & ~set_held_q));
  assign pop        = fifo_valid & fifo_ready;
  assign store      = pop & ~discard;

  // Control registers load only in a cycle that can change one of them. The
  // gate is open during reset, so that the reset value loads in a simulation
  // that starts with the reset low.
  logic control_load;
  logic control_clk;

  assign control_load = ~rst_n | fifo_reset | pop | est_start | (|est_half_done) |
                        (set_held_q ^ est_set_ready) | dropped_q | sat_q | (|wr_en_q);

  thp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q        <= 10'd0;
      hunting_q     <= 1'b1;
      set_held_q    <= 1'b0;
      half_free_q   <= 2'b11;
      dropped_q     <= 1'b0;
      sat_q         <= 1'b0;
      wr_en_q       <= 2'b00;
      est_set_ready <= 1'b0;
    end else begin
      dropped_q <= 1'b0;
      sat_q     <= store & (i_sat | q_sat);
      wr_en_q   <= {2{store & beat_q[0]}} & {beat_q[9], ~beat_q[9]};

      if (fifo_reset) begin
        beat_q    <= 10'd0;
        hunting_q <= 1'b1;
      end else if (pop && discard) begin
        beat_q    <= 10'd0;
        hunting_q <= ~last;
      end else if (store) begin
        beat_q <= beat_q + 10'd1;
        if (last && final_beat) begin
          set_held_q <= 1'b1;
        end else if (last) begin
          beat_q    <= 10'd0;
          dropped_q <= 1'b1;
        end else if (final_beat) begin
          hunting_q <= 1'b1;
          dropped_q <= 1'b1;
        end
      end

      // The set is visible one cycle after its last word reaches the buffer
      est_set_ready <= set_held_q & ~est_start;

      if (est_start) begin
        set_held_q  <= 1'b0;
        half_free_q <= 2'b00;
      end else begin
        half_free_q <= half_free_q | est_half_done;
      end
    end
  end

  assign set_dropped = dropped_q;
  assign est_sat     = sat_q;
  assign quiet       = (beat_q == 10'd0) & ~set_held_q & ~est_set_ready & (wr_en_q == 2'b00);

  // ---------------------------------------------------------------------------
  // Word assembly on gated clocks
  // ---------------------------------------------------------------------------

  logic        even_clk;
  logic        odd_clk;
  logic [23:0] low_entry_q;
  logic [47:0] word_q;
  logic [7:0]  address_q;

  thp_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (store & ~beat_q[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  thp_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (store & beat_q[0]),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    low_entry_q <= {q_entry, i_entry};
  end

  always_ff @(posedge odd_clk) begin
    word_q    <= {q_entry, i_entry, low_entry_q};
    address_q <= beat_q[8:1];
  end

  assign est_wr_en   = wr_en_q;
  assign est_wr_addr = address_q;
  assign est_wr_data = word_q;

endmodule
