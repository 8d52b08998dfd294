// ---------------------------------------------------------------------------
// thp_sram.sv    256x48 single-port SRAM wrapper
// ---------------------------------------------------------------------------

module thp_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data,

  input  logic        test_on,
  input  logic        test_select,
  input  logic        test_write,
  input  logic        test_read,
  input  logic [7:0]  test_address,
  input  logic        test_value,
  input  logic        test_checker,
  output logic [47:0] test_rd_data
);

  // ---------------------------------------------------------------------------
  // Memory test requests
  // ---------------------------------------------------------------------------

  // The memory test takes the requests ahead of the request registers, so
  // the macro pins keep their functional timing
  logic        write_req;
  logic        read_req;
  logic [7:0]  address_req;
  logic [47:0] data_req;
  logic [47:0] pattern;

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_pattern
    assign pattern[bit_index] = test_value ^ (test_checker & bit_index[0]);
  end

  assign write_req   = test_on ? test_select & test_write : wr_en;
  assign read_req    = test_on ? test_select & test_read : rd_en;
  assign address_req = test_on ? test_address : wr_en ? wr_addr : rd_addr;
  assign data_req    = test_on ? pattern : wr_data;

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
      write_q   <= write_req;
      read_q    <= read_req & ~write_req;
      capture_q <= read_q;

      // Case equality keeps the check quiet at the first edge of a four-state
      // run, where the reset and the requests are still unknown.
      assert (!(wr_en === 1'b1 && rd_en === 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address_req;
    data_q    <= data_req;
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

  // The capture register is clocked only in the cycle after a read, which
  // saves the clock power of 48 registers in every idle cycle
  logic capture_clk;

  thp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

  // Read data leaves the channel only while this macro is under test. The
  // select is registered here, so that the compare path starts in the
  // channel and not at the far controller.
  logic read_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_q <= 1'b0;
    end else begin
      read_select_q <= test_select;
    end
  end

  // Kit cells, so that synthesis cannot merge the gating into the OR of the
  // controller and pull the toggling read data out of the channel. Drive 2,
  // because the repair leaves a kept cell's long output net alone.
  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_read_gate
    (* keep *) sg13g2_and2_2 u_gate (
      .A (rd_data[bit_index]),
      .B (read_select_q),
      .X (test_rd_data[bit_index])
    );
  end

endmodule
