// ---------------------------------------------------------------------------
// thp_sync_late.sv    Synchronizer stand-in whose first stage may resolve late
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// Same ports and stage names as the design's synchronizer. A bit that changed
// since the last edge is taken now or one edge later, at random, which models a
// first stage that goes metastable and resolves to the old value.
module thp_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               USE_RESET   = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] seen_q;

  always @(posedge clk or negedge rst_n) begin
    if (USE_RESET && !rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
      seen_q   <= d;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== seen_q[i] && $urandom_range(0, 1) == 0) begin
          stage1_q[i] <= stage1_q[i];
        end else begin
          stage1_q[i] <= d[i];
        end
      end
      seen_q   <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
