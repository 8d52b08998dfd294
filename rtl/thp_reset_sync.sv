// ---------------------------------------------------------------------------
// thp_reset_sync.sv    Reset synchronizer of one clock domain
// ---------------------------------------------------------------------------

module thp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // The stages have no reset, so the output falls and rises only after a
  // clock edge. The domain clock must run for two edges to assert the reset.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  // Scan shift drives the domain straight from the port
  assign sync_rst_n = test_mode ? async_rst_n : stage2_q;

endmodule
