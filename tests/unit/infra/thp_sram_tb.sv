// ---------------------------------------------------------------------------
// thp_sram_tb.sv    Unit testbench of the SRAM wrapper
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_sram_tb;

  logic        clk = 1'b0;
  // Reset and requests start unknown, as at the first edge of a top-level run
  logic        rst_n = 1'bx;
  logic        wr_en = 1'bx;
  logic [7:0]  wr_addr = '0;
  logic [47:0] wr_data = '0;
  logic        rd_en = 1'bx;
  logic [7:0]  rd_addr = '0;
  logic [47:0] rd_data;

  thp_sram dut (.*);

  always #3.571 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  logic [47:0] model [256];
  logic [47:0] expect_word [4];
  logic        expect_due [4];
  logic [47:0] held_word;
  logic        held_valid = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          reads_checked = 0;

  task automatic step();
    @(negedge clk);
    cycle++;
    if (expect_due[cycle % 4]) begin
      held_word  = expect_word[cycle % 4];
      held_valid = 1'b1;
      expect_due[cycle % 4] = 1'b0;
      reads_checked++;
    end
    if (held_valid && rd_data !== held_word) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: rd_data %h, expected %h", cycle, rd_data, held_word);
      end
    end
  endtask

  // Drive one cycle. The read result falls due three cycles later.
  task automatic request(input logic write, input logic read, input logic [7:0] address, input logic [47:0] data);
    wr_en   = write;
    wr_addr = address;
    wr_data = data;
    rd_en   = read;
    rd_addr = address;
    if (read) begin
      expect_word[(cycle + 3) % 4] = model[address];
      expect_due[(cycle + 3) % 4]  = 1'b1;
    end
    if (write) begin
      model[address] = data;
    end
    step();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  initial begin
    string test;
    int    choice;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    for (int i = 0; i < 4; i++) begin
      expect_due[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      model[i] = 'x;
    end

    step();
    rst_n = 1'b0;
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (2) step();
    rst_n = 1'b1;
    repeat (2) step();

    // Fill every word
    for (int i = 0; i < 256; i++) begin
      request(1'b1, 1'b0, 8'(i), {$urandom, $urandom});
    end

    // Write then read back to back
    for (int i = 0; i < 64; i++) begin
      automatic logic [7:0] address = 8'($urandom);
      request(1'b1, 1'b0, address, {$urandom, $urandom});
      request(1'b0, 1'b1, address, '0);
    end

    // Random mix with idle gaps
    for (int i = 0; i < 4000; i++) begin
      choice = $urandom_range(0, 9);
      if (choice < 4) begin
        request(1'b1, 1'b0, 8'($urandom), {$urandom, $urandom});
      end else if (choice < 8) begin
        request(1'b0, 1'b1, 8'($urandom), '0);
      end else begin
        request(1'b0, 1'b0, 8'($urandom), {$urandom, $urandom});
      end
    end

    // A write and a read in one cycle must trip the wrapper's assertion
    if (test == "collide") begin
      request(1'b1, 1'b1, 8'd5, 48'h123456789abc);
    end

    request(1'b0, 1'b0, 8'd0, '0);
    repeat (6) step();

    if (errors == 0 && reads_checked > 1500) begin
      $display("thp_sram_tb: %0d reads checked", reads_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d reads=%0d", errors, reads_checked);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
