// ---------------------------------------------------------------------------
// thp_sram_tb.sv    Unit testbench of the SRAM wrapper
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_sram_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  // Reset and requests start unknown, as at the first edge of a top-level run
  logic        rst_n = 1'bx;
  logic        wr_en = 1'bx;
  logic [7:0]  wr_addr = '0;
  logic [47:0] wr_data = '0;
  logic        rd_en = 1'bx;
  logic [7:0]  rd_addr = '0;
  logic [47:0] rd_data;
  logic        test_on = 1'b0;
  logic        test_select = 1'b0;
  logic        test_write = 1'b0;
  logic        test_read = 1'b0;
  logic [7:0]  test_address = '0;
  logic        test_value = 1'b0;
  logic        test_checker = 1'b0;
  logic [47:0] test_rd_data;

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
    if (test_rd_data !== (test_select ? rd_data : 48'd0)) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: test_rd_data %h with test_select %b and rd_data %h", cycle, test_rd_data,
                 test_select, rd_data);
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
  // Memory test port
  // ---------------------------------------------------------------------------

  // Solid 0, solid 1, checkerboard with the odd bits high, and its complement
  function automatic logic [47:0] pattern(input logic value, input logic board);
    case ({value, board})
      2'b00:   return 48'h0000_0000_0000;
      2'b10:   return 48'hFFFF_FFFF_FFFF;
      2'b01:   return 48'hAAAA_AAAA_AAAA;
      default: return 48'h5555_5555_5555;
    endcase
  endfunction

  // The functional requests carry junk, which a test cycle must ignore
  task automatic test_request(input logic on, input logic select, input logic write, input logic read,
                              input logic [7:0] address, input logic value, input logic board);
    int junk;
    junk = $urandom_range(0, 2);
    test_on      = on;
    test_select  = select;
    test_write   = write;
    test_read    = read;
    test_address = address;
    test_value   = value;
    test_checker = board;
    wr_en   = (junk == 1);
    rd_en   = (junk == 2);
    wr_addr = 8'($urandom);
    rd_addr = wr_addr;
    wr_data = {$urandom, $urandom};
    if (on && select && read && !write) begin
      expect_word[(cycle + 3) % 4] = model[address];
      expect_due[(cycle + 3) % 4]  = 1'b1;
    end
    if (on && select && write) begin
      model[address] = pattern(value, board);
    end
    if (!on && wr_en) begin
      model[wr_addr] = wr_data;
    end
    if (!on && rd_en) begin
      expect_word[(cycle + 3) % 4] = model[rd_addr];
      expect_due[(cycle + 3) % 4]  = 1'b1;
    end
    step();
  endtask

  task automatic test_idle();
    test_on     = 1'b0;
    test_select = 1'b0;
    test_write  = 1'b0;
    test_read   = 1'b0;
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

    // Memory test selected: every word in each of the four patterns, read back
    for (int code = 0; code < 4; code++) begin
      for (int i = 0; i < 256; i++) begin
        test_request(1'b1, 1'b1, 1'b1, 1'b0, 8'(i), code[0], code[1]);
        test_request(1'b1, 1'b1, 1'b0, 1'b1, 8'(i), 1'b0, 1'b0);
      end
    end
    for (int i = 0; i < 2000; i++) begin
      test_request(1'b1, 1'b1, $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1, 8'($urandom),
                   1'($urandom), 1'($urandom));
    end

    // Memory test on another wrapper: nothing is written or read here
    for (int i = 0; i < 600; i++) begin
      test_request(1'b1, 1'b0, $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1, 8'($urandom),
                   1'($urandom), 1'($urandom));
    end

    // Test requests with test_on low are ignored
    for (int i = 0; i < 600; i++) begin
      test_request(1'b0, 1'($urandom), $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1, 8'($urandom),
                   1'($urandom), 1'($urandom));
    end
    test_idle();

    // Every word read back through the functional port
    for (int i = 0; i < 256; i++) begin
      request(1'b0, 1'b1, 8'(i), '0);
    end

    // A write and a read in one cycle must trip the wrapper's assertion
    if (test == "collide") begin
      request(1'b1, 1'b1, 8'd5, 48'h123456789abc);
    end

    request(1'b0, 1'b0, 8'd0, '0);
    repeat (6) step();

    if (errors == 0 && reads_checked > 3000) begin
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
