// ---------------------------------------------------------------------------
// thp_sym_in.sv    Framer port and input buffer writer
// ---------------------------------------------------------------------------

module thp_sym_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] sym_data,
  input  logic        sym_last,
  input  logic        sym_valid,
  output logic        sym_ready,

  input  logic        coef_valid,
  output logic [1:0]  inbuf_full,
  input  logic [1:0]  inbuf_release,

  output logic [1:0]  inbuf_wr_en,
  output logic [7:0]  inbuf_wr_addr,
  output logic [47:0] inbuf_wr_data,

  output logic        sym_dropped,

  input  logic        test_start,
  input  logic        test_hold,
  output logic        quiet
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        word_valid_q;
  logic        word_last_q;
  logic [47:0] word_data_q;
  logic        stall;

  // A word that finds its buffer still full is held here until the buffer is
  // released. sym_ready is already low by then, so nothing else arrives. A
  // word taken in the cycle that starts the memory test waits here likewise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (!stall) begin
      word_valid_q <= sym_valid & sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      word_last_q <= sym_last;
      word_data_q <= sym_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic       hunting_q;
  logic       target_q;
  logic [7:0] count_q;
  logic [1:0] full_q;
  logic       dropped_q;

  logic       hunting_next;
  logic       target_next;
  logic [7:0] count_next;
  logic [1:0] full_next;
  logic       dropped_next;
  logic       write;

  assign stall = word_valid_q & (test_hold | (~hunting_q & full_q[target_q]));
  assign write = word_valid_q & ~test_hold & ~hunting_q & ~full_q[target_q];

  always_comb begin
    hunting_next = hunting_q;
    target_next  = target_q;
    count_next   = count_q;
    full_next    = full_q & ~inbuf_release;
    dropped_next = 1'b0;

    if (word_valid_q && hunting_q && !test_hold) begin
      if (word_last_q) begin
        hunting_next = 1'b0;
        count_next   = 8'd0;
      end
    end else if (write) begin
      count_next = count_q + 8'd1;
      if (word_last_q && count_q == 8'd255) begin
        full_next[target_q] = 1'b1;
        target_next         = ~target_q;
      end else if (word_last_q) begin
        dropped_next = 1'b1;
      end else if (count_q == 8'd255) begin
        dropped_next = 1'b1;
        hunting_next = 1'b1;
      end
      if (word_last_q) begin
        count_next = 8'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting_q <= 1'b1;
      target_q  <= 1'b0;
      count_q   <= 8'd0;
      full_q    <= 2'b00;
      dropped_q <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      hunting_q <= hunting_next;
      target_q  <= target_next;
      count_q   <= count_next;
      full_q    <= full_next;
      dropped_q <= dropped_next;
      sym_ready <= coef_valid & ~full_next[target_next] & ~test_start & ~test_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------

  assign inbuf_wr_en[0] = write & ~target_q;
  assign inbuf_wr_en[1] = write & target_q;
  assign inbuf_wr_addr  = count_q;
  assign inbuf_wr_data  = word_data_q;

  assign inbuf_full  = full_q;
  assign sym_dropped = dropped_q;

  // No symbol in the buffers and no word on its way into them
  assign quiet = (full_q == 2'b00) & (count_q == 8'd0) & ~(word_valid_q & ~hunting_q);

endmodule
