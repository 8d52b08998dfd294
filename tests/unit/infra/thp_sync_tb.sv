// ---------------------------------------------------------------------------
// thp_sync_tb.sv    Unit testbench of the two-flop synchronizer
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_sync_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] d = 4'd0;
  logic [3:0] q_reset;
  logic [3:0] q_plain;

  thp_sync #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_reset)
  );

  thp_sync #(.WIDTH(4), .USE_RESET(1'b0)) u_plain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_plain)
  );

  always #3.571 clk = ~clk;

  // Source changes at a rate unrelated to clk
  initial begin
    forever begin
      #(($urandom_range(3000, 20000)) * 1ps);
      d = d + 4'd1;
    end
  end

  int         errors = 0;
  int         checked = 0;
  int         since_release = 0;
  logic [3:0] sampled [2];

  always @(posedge clk) begin
    sampled[1] <= sampled[0];
    sampled[0] <= d;
    since_release = rst_n ? since_release + 1 : 0;
    #0.2;
    if (!rst_n && q_reset !== 4'b1010) begin
      errors++;
      $display("ERROR %0t: reset value %b", $time, q_reset);
    end
    if (since_release > 2 && q_reset !== sampled[1]) begin
      errors++;
      $display("ERROR %0t: q %h, expected %h", $time, q_reset, sampled[1]);
    end
    if (checked > 2 && q_plain !== sampled[1]) begin
      errors++;
      $display("ERROR %0t: plain q %h, expected %h", $time, q_plain, sampled[1]);
    end
    checked++;
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (500) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
