// ---------------------------------------------------------------------------
// thp_clock_gate_tb.sv    Unit testbench of the clock gate
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  thp_clock_gate dut (.*);

  always #5 clk = ~clk;

  int gated_edges = 0;
  int expected_edges = 0;
  int errors = 0;
  logic expect_pulse;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gate opens for a cycle when enable or scan_en is high at the rising edge
  always @(posedge clk) begin
    expect_pulse = enable | scan_en;
    if (expect_pulse) begin
      expected_edges++;
    end
    #1;
    if (gated_clk !== expect_pulse) begin
      errors++;
      $display("ERROR %0t: gated_clk %b, expected %b", $time, gated_clk, expect_pulse);
    end
  end

  // A change of enable while the clock is high must not reach the output
  always @(negedge clk) begin
    #1;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("ERROR %0t: gated_clk high in the low phase", $time);
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      enable  <= ($urandom_range(0, 2) != 0);
      scan_en <= ($urandom_range(0, 5) == 0);
      @(posedge clk);
      #2;
      enable  <= $urandom_range(0, 1);
      scan_en <= $urandom_range(0, 1);
    end
    @(negedge clk);
    enable  <= 1'b0;
    scan_en <= 1'b0;
    repeat (3) @(negedge clk);
    if (errors == 0 && gated_edges == expected_edges && gated_edges > 100) begin
      $display("thp_clock_gate_tb: %0d gated edges", gated_edges);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d edges=%0d expected=%0d", errors, gated_edges, expected_edges);
    end
    $finish;
  end

endmodule
