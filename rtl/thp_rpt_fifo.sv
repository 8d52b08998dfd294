// ---------------------------------------------------------------------------
// thp_rpt_fifo.sv    Report stream FIFO from rpt_clk to core_clk
// ---------------------------------------------------------------------------

module thp_rpt_fifo (
  input  logic        rpt_clk,
  input  logic        rpt_rst_n,
  input  logic [31:0] rpt_data,
  input  logic        rpt_last,
  input  logic        rpt_valid,
  output logic        rpt_ready,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_quiesce,
  output logic        rpt_idle,

  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  output logic        fifo_reset
);

  // ===========================================================================
  // Write side, rpt_clk
  // ===========================================================================

  logic        beat_valid_q;
  logic [32:0] beat_q;
  logic [32:0] slot_q [8];
  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_gray_q;
  logic        wr_clear_q;
  logic        wr_ack_q;
  logic        rpt_idle_q;

  logic [3:0]  rd_gray_q;
  logic        rd_clear_q;
  logic        rd_ack_q;

  logic [3:0]  rd_gray_sync;
  logic        rd_clear_sync;
  logic        rd_ack_sync;
  logic        quiesce_sync;

  // ---------------------------------------------------------------------------
  // Synchronizers from core_clk
  // ---------------------------------------------------------------------------

  thp_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (rpt_clk),
    .rst_n (rpt_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  thp_sync #(.RESET_VALUE(1'b1)) u_rd_clear_sync (
    .clk   (rpt_clk),
    .rst_n (rpt_rst_n),
    .d     (rd_clear_q),
    .q     (rd_clear_sync)
  );

  thp_sync u_rd_ack_sync (
    .clk   (rpt_clk),
    .rst_n (rpt_rst_n),
    .d     (rd_ack_q),
    .q     (rd_ack_sync)
  );

  thp_sync #(.RESET_VALUE(1'b1)) u_quiesce_sync (
    .clk   (rpt_clk),
    .rst_n (rpt_rst_n),
    .d     (core_quiesce),
    .q     (quiesce_sync)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge rpt_clk or negedge rpt_rst_n) begin
    if (!rpt_rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rpt_valid & rpt_ready;
    end
  end

  always_ff @(posedge rpt_clk) begin
    beat_q <= {rpt_last, rpt_data};
  end

  // ---------------------------------------------------------------------------
  // Storage and write pointer
  // ---------------------------------------------------------------------------

  logic [3:0] wr_bin_next;
  logic [3:0] rd_bin_sync;
  logic [3:0] occupancy;
  logic       write_open;

  always_ff @(posedge rpt_clk) begin
    if (beat_valid_q) begin
      slot_q[wr_bin_q[2:0]] <= beat_q;
    end
  end

  // A clear wins over a beat in the port register, which is lost with the rest
  always_comb begin
    wr_bin_next = wr_bin_q;
    if (rd_clear_sync) begin
      wr_bin_next = 4'd0;
    end else if (beat_valid_q) begin
      wr_bin_next = wr_bin_q + 4'd1;
    end
  end

  always_ff @(posedge rpt_clk or negedge rpt_rst_n) begin
    if (!rpt_rst_n) begin
      wr_bin_q  <= 4'd0;
      wr_gray_q <= 4'd0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // A torn read pointer after a core reset can only misjudge the room, and
  // every beat is then discarded by the clear that follows.
  assign rd_bin_sync[3] = rd_gray_sync[3];
  assign rd_bin_sync[2] = rd_bin_sync[3] ^ rd_gray_sync[2];
  assign rd_bin_sync[1] = rd_bin_sync[2] ^ rd_gray_sync[1];
  assign rd_bin_sync[0] = rd_bin_sync[1] ^ rd_gray_sync[0];

  assign occupancy = wr_bin_next - rd_bin_sync;

  // ---------------------------------------------------------------------------
  // Reset handshakes and ready
  // ---------------------------------------------------------------------------

  // wr_clear_q asks the core side to clear its read pointer after a report
  // reset. wr_ack_q answers rd_clear_q, the same request from the core side.
  always_ff @(posedge rpt_clk or negedge rpt_rst_n) begin
    if (!rpt_rst_n) begin
      wr_clear_q <= 1'b1;
      wr_ack_q   <= 1'b0;
    end else begin
      wr_clear_q <= wr_clear_q & ~rd_ack_sync;
      wr_ack_q   <= rd_clear_sync;
    end
  end

  assign write_open = ~wr_clear_q & ~rd_ack_sync & ~rd_clear_sync & ~wr_ack_q;

  // Room is kept for the beat that may be in flight through the port register
  always_ff @(posedge rpt_clk or negedge rpt_rst_n) begin
    if (!rpt_rst_n) begin
      rpt_ready  <= 1'b0;
      rpt_idle_q <= 1'b1;
    end else begin
      rpt_ready  <= write_open & ~quiesce_sync & (occupancy + {3'd0, rpt_ready} <= 4'd7);
      rpt_idle_q <= quiesce_sync;
    end
  end

  // ===========================================================================
  // Read side, core_clk
  // ===========================================================================

  logic [3:0]  rd_bin_q;
  logic [3:0]  wr_gray_seen_q;
  logic        out_valid_q;
  logic [32:0] out_data_q;

  logic [3:0]  wr_gray_sync;
  logic        wr_clear_sync;
  logic        wr_ack_sync;

  // ---------------------------------------------------------------------------
  // Synchronizers from rpt_clk
  // ---------------------------------------------------------------------------

  thp_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  thp_sync #(.RESET_VALUE(1'b1)) u_wr_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_clear_q),
    .q     (wr_clear_sync)
  );

  thp_sync u_wr_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ack_q),
    .q     (wr_ack_sync)
  );

  thp_sync #(.RESET_VALUE(1'b1)) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rpt_idle_q),
    .q     (rpt_idle)
  );

  // ---------------------------------------------------------------------------
  // Reset handshakes
  // ---------------------------------------------------------------------------

  logic core_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_clear_q <= 1'b1;
      rd_ack_q   <= 1'b0;
    end else begin
      rd_clear_q <= rd_clear_q & ~wr_ack_sync;
      rd_ack_q   <= wr_clear_sync;
    end
  end

  assign core_open  = ~rd_clear_q & ~wr_ack_sync & ~wr_clear_sync & ~rd_ack_q;
  assign fifo_reset = ~core_open;

  // ---------------------------------------------------------------------------
  // Read pointer and output register
  // ---------------------------------------------------------------------------

  logic       load;
  logic [3:0] rd_bin_next;

  // The write pointer is frozen while the report side clears it, because its
  // jump to zero is not a Gray step and can be sampled torn. The extra stage
  // lets wr_clear_sync arrive no later than a torn value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_seen_q <= 4'd0;
    end else if (!wr_clear_sync) begin
      wr_gray_seen_q <= wr_gray_sync;
    end
  end

  assign load = core_open & (wr_gray_seen_q != rd_gray_q) & (~out_valid_q | fifo_ready);

  always_comb begin
    rd_bin_next = rd_bin_q;
    if (wr_clear_sync) begin
      rd_bin_next = 4'd0;
    end else if (load) begin
      rd_bin_next = rd_bin_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q    <= 4'd0;
      rd_gray_q   <= 4'd0;
      out_valid_q <= 1'b0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      if (!core_open) begin
        out_valid_q <= 1'b0;
      end else if (!out_valid_q || fifo_ready) begin
        out_valid_q <= load;
      end
    end
  end

  // Crossing path: the slot was written at least three core cycles earlier
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= slot_q[rd_bin_q[2:0]];
    end
  end

  assign fifo_valid = out_valid_q & core_open;
  assign fifo_data  = out_data_q;

endmodule
