// ---------------------------------------------------------------------------
// thp_reset_sync_tb.sv    Unit testbench of the reset synchronizer
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_reset_sync_tb;

  logic clk = 1'b0;
  logic async_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sync_rst_n;

  thp_reset_sync dut (.*);

  always #4 clk = ~clk;

  int  errors = 0;
  int  edges_low = 0;
  int  edges_high = 0;
  real last_edge = 0.0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    last_edge = $realtime;
    if (async_rst_n) begin
      edges_high++;
      edges_low = 0;
    end else begin
      edges_low++;
      edges_high = 0;
    end
  end

  // Outside test mode the output moves only just after a rising edge,
  // two edges after the port
  always @(sync_rst_n) begin
    if (!test_mode && $realtime > 20.0) begin
      if ($realtime - last_edge > 0.01) begin
        fail("output changed away from a clock edge");
      end
      if (!sync_rst_n && edges_low != 2) begin
        fail($sformatf("asserted after %0d edges", edges_low));
      end
      if (sync_rst_n && edges_high != 2) begin
        fail($sformatf("released after %0d edges", edges_high));
      end
    end
  end

  int transitions = 0;

  always @(negedge sync_rst_n) begin
    transitions++;
  end

  initial begin
    repeat (4) @(posedge clk);
    for (int i = 0; i < 50; i++) begin
      #(($urandom_range(100, 7900)) * 1ps);
      async_rst_n = 1'b1;
      repeat ($urandom_range(3, 10)) @(posedge clk);
      #(($urandom_range(100, 7900)) * 1ps);
      async_rst_n = 1'b0;
      repeat ($urandom_range(3, 10)) @(posedge clk);
    end

    // Scan shift: the port drives the domain directly
    test_mode = 1'b1;
    #1;
    for (int i = 0; i < 10; i++) begin
      async_rst_n = ~async_rst_n;
      #0.1;
      if (sync_rst_n !== async_rst_n) fail("test_mode does not pass the port");
      #3.3;
    end

    if (errors == 0 && transitions >= 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d transitions=%0d", errors, transitions);
    end
    $finish;
  end

endmodule
