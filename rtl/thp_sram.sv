// ---------------------------------------------------------------------------
// thp_sram.sv    256x48 single-port SRAM wrapper
// ---------------------------------------------------------------------------

module thp_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic        write_q;
  logic        read_q;
  logic        capture_q;
  logic [7:0]  address_q;
  logic [47:0] data_q;
  logic [47:0] macro_dout;

  // Write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      write_q   <= wr_en;
      read_q    <= rd_en & ~wr_en;
      capture_q <= read_q;

      // Case equality keeps the check quiet at the first edge of a four-state
      // run, where the reset and the requests are still unknown.
      assert (!(wr_en === 1'b1 && rd_en === 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    address_q <= wr_en ? wr_addr : rd_addr;
    data_q    <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_q | read_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture_q) begin
      rd_data <= macro_dout;
    end
  end

endmodule
