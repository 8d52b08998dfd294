// ---------------------------------------------------------------------------
// thp_regs.sv    Control and status register file
// ---------------------------------------------------------------------------

module thp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_req,
  input  logic [7:2]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_ack,
  input  logic        rd_req,
  input  logic [7:2]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,

  output logic        est_en,

  input  logic        coef_valid,
  input  logic        active_bank,
  input  logic        swap_pending,
  input  logic        engine_busy,
  input  logic        est_set_ready,
  input  logic [31:0] set_cycles,

  input  logic        set_swapped,
  input  logic        set_dropped,
  input  logic        sym_dropped,
  input  logic        vec_sent,
  input  logic        fb_sat,
  input  logic        est_sat,
  input  logic        out_sat,
  input  logic        q_sat,

  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_rejected,
  input  logic [9:0]  mbist_fail,
  input  logic        mbist_diag_valid,
  input  logic [3:0]  mbist_diag_macro,
  input  logic [7:0]  mbist_diag_address,
  input  logic [5:0]  mbist_diag_bit,
  input  logic [3:0]  mbist_diag_element
);

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------

  localparam logic [7:2] ADDR_ID           = 6'h00;
  localparam logic [7:2] ADDR_CTRL         = 6'h01;
  localparam logic [7:2] ADDR_STATUS       = 6'h02;
  localparam logic [7:2] ADDR_SETS_DONE    = 6'h03;
  localparam logic [7:2] ADDR_SETS_DROPPED = 6'h04;
  localparam logic [7:2] ADDR_SYMS_DROPPED = 6'h05;
  localparam logic [7:2] ADDR_SAT_FLAGS    = 6'h06;
  localparam logic [7:2] ADDR_VECTORS      = 6'h07;
  localparam logic [7:2] ADDR_SET_CYCLES   = 6'h08;
  localparam logic [7:2] ADDR_SCRATCH      = 6'h09;
  localparam logic [7:2] ADDR_MBIST_CTRL   = 6'h0A;
  localparam logic [7:2] ADDR_MBIST_STATUS = 6'h0B;
  localparam logic [7:2] ADDR_MBIST_DIAG   = 6'h0C;

  // ID[31:8] is constant; ID[7:0] is the revision, driven by tie cells that
  // a metal-only change can rewire (thp_rev_ties)
  localparam logic [31:8] ID_BASE = 24'h4B_5450;

  logic [7:0] revision;

  thp_rev_ties u_revision (
    .revision (revision)
  );

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  // Each acknowledge follows its request one cycle later. A write waiting
  // beside a read is served first, and the read follows in the next cycle.
  logic write_now;
  logic read_now;

  assign write_now = wr_req & ~wr_ack;
  assign read_now  = rd_req & ~rd_ack & ~write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ack <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      wr_ack <= wr_req;
      rd_ack <= rd_req & (rd_ack | ~write_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic write_sat_flags;
  logic write_scratch;
  logic clear_counts;

  assign write_ctrl      = write_now & (wr_addr == ADDR_CTRL);
  assign write_sat_flags = write_now & (wr_addr == ADDR_SAT_FLAGS) & wr_strb[0];
  assign write_scratch   = write_now & (wr_addr == ADDR_SCRATCH);
  assign clear_counts    = write_ctrl & wr_strb[0] & wr_data[1];

  // Memory test start, one cycle after its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_now & (wr_addr == ADDR_MBIST_CTRL) & wr_strb[0] & wr_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------

  // CTRL and SCRATCH are clocked only in a cycle that writes one of them.
  // The clock also runs during reset, so the reset value is taken on an
  // edge in a simulator that starts with rst_n already low.
  logic        rw_clk;
  logic [31:0] scratch_q;

  thp_clock_gate u_rw_gate (
    .clk       (clk),
    .enable    (write_ctrl | write_scratch | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rw_clk)
  );

  always_ff @(posedge rw_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_en <= 1'b1;
    end else if (write_ctrl && wr_strb[0]) begin
      est_en <= wr_data[0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_scratch_lane
    always_ff @(posedge rw_clk or negedge rst_n) begin
      if (!rst_n) begin
        scratch_q[8*lane+:8] <= 8'h00;
      end else if (write_scratch && wr_strb[lane]) begin
        scratch_q[8*lane+:8] <= wr_data[8*lane+:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // A clear written in the same cycle as an event wins, so the event is
  // not counted.
  logic [15:0] sets_done_q;
  logic [15:0] sets_dropped_q;
  logic [15:0] syms_dropped_q;
  logic [31:0] vectors_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_done_q    <= 16'd0;
      sets_dropped_q <= 16'd0;
      syms_dropped_q <= 16'd0;
      vectors_q      <= 32'd0;
    end else if (clear_counts) begin
      sets_done_q    <= 16'd0;
      sets_dropped_q <= 16'd0;
      syms_dropped_q <= 16'd0;
      vectors_q      <= 32'd0;
    end else begin
      if (set_swapped) begin
        sets_done_q <= sets_done_q + 16'd1;
      end
      if (set_dropped && sets_dropped_q != 16'hFFFF) begin
        sets_dropped_q <= sets_dropped_q + 16'd1;
      end
      if (sym_dropped && syms_dropped_q != 16'hFFFF) begin
        syms_dropped_q <= syms_dropped_q + 16'd1;
      end
      if (vec_sent) begin
        vectors_q <= vectors_q + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation flags
  // ---------------------------------------------------------------------------

  // A flag raised in the cycle of its write-one-to-clear stays set. Bits 5
  // and 4, SET_DROP and SYM_DROP (register map of revision 0x02), are set by
  // the same drop pulses that SETS_DROPPED and SYMS_DROPPED count, whatever
  // those counters do, and a counter clear leaves every flag as it is.
  logic [5:0] sat_flags_q;
  logic [5:0] sat_events;
  logic [5:0] sat_clear;

  assign sat_events = {set_dropped, sym_dropped, q_sat, out_sat, est_sat, fb_sat};
  assign sat_clear  = write_sat_flags ? wr_data[5:0] : 6'b000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_flags_q <= 6'b000000;
    end else begin
      sat_flags_q <= (sat_flags_q & ~sat_clear) | sat_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (rd_addr)
      ADDR_ID:           read_value = {ID_BASE, revision};
      ADDR_CTRL:         read_value = {31'd0, est_en};
      ADDR_STATUS:       read_value = {27'd0, est_set_ready, engine_busy, swap_pending, active_bank, coef_valid};
      ADDR_SETS_DONE:    read_value = {16'd0, sets_done_q};
      ADDR_SETS_DROPPED: read_value = {16'd0, sets_dropped_q};
      ADDR_SYMS_DROPPED: read_value = {16'd0, syms_dropped_q};
      ADDR_SAT_FLAGS:    read_value = {26'd0, sat_flags_q};
      ADDR_VECTORS:      read_value = vectors_q;
      ADDR_SET_CYCLES:   read_value = set_cycles;
      ADDR_SCRATCH:      read_value = scratch_q;
      ADDR_MBIST_CTRL:   read_value = 32'd0;
      ADDR_MBIST_STATUS: read_value = {6'd0, mbist_fail, 12'd0, |mbist_fail, mbist_rejected, mbist_done,
                                       mbist_busy};
      ADDR_MBIST_DIAG:   read_value = {mbist_diag_valid, 3'd0, mbist_diag_element, 4'd0, mbist_diag_macro,
                                       2'd0, mbist_diag_bit, mbist_diag_address};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else if (read_now) begin
      rd_data <= read_value;
    end
  end

endmodule
