// ---------------------------------------------------------------------------
// tb_sram_path.sv    Functional and test request paths of thp_sram
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_sram_path;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;

  initial forever #(3571) clk = ~clk;

  logic        wr_en        = 1'b0;
  logic [7:0]  wr_addr      = '0;
  logic [47:0] wr_data      = '0;
  logic        rd_en        = 1'b0;
  logic [7:0]  rd_addr      = '0;
  logic [47:0] rd_data;
  logic        test_on      = 1'b0;
  logic        test_select  = 1'b0;
  logic        test_write   = 1'b0;
  logic        test_read    = 1'b0;
  logic [7:0]  test_address = '0;
  logic        test_value   = 1'b0;
  logic        test_checker = 1'b0;
  logic [47:0] test_rd_data;

  thp_sram dut (.*);

  // ---------------------------------------------------------------------------
  // Model and checks
  // ---------------------------------------------------------------------------

  // Read data is captured two edges after the edge that takes the request
  logic [47:0] model [256];
  logic [47:0] expected [$];
  int          due [$];
  int          cycle  = 0;
  int          errors = 0;
  int          reads  = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $time, what);
  endtask

  function automatic logic [47:0] pattern(bit value, bit alternate);
    for (int j = 0; j < 48; j++) pattern[j] = value ^ (alternate & j[0]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      bit          write;
      bit          read;
      logic [7:0]  address;
      logic [47:0] data;
      write   = test_on ? test_select & test_write : wr_en;
      read    = test_on ? test_select & test_read : rd_en;
      address = test_on ? test_address : (wr_en ? wr_addr : rd_addr);
      data    = test_on ? pattern(test_value, test_checker) : wr_data;
      if (write) begin
        model[address] = data;
      end else if (read) begin
        expected.push_back(model[address]);
        due.push_back(cycle + 2);
      end
    end
  end

  always @(negedge clk) begin
    if (due.size() != 0 && due[0] == cycle) begin
      logic [47:0] word;
      word = expected.pop_front();
      void'(due.pop_front());
      reads++;
      if (rd_data !== word) fail($sformatf("rd_data %h, expected %h", rd_data, word));
    end
    if (test_rd_data !== (dut.read_select_q ? rd_data : 48'h0)) fail("test_rd_data not gated by the select");
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // Functional writes and reads at independent addresses, then test
  // requests with the select high and low, then functional traffic again
  task automatic functional(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      wr_en   = ($urandom_range(2) == 0);
      rd_en   = !wr_en && $urandom_range(1);
      wr_addr = $urandom_range(15);
      rd_addr = $urandom_range(15);
      wr_data = {$urandom, $urandom};
    end
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
  endtask

  task automatic test_requests(int cycles, bit select);
    @(negedge clk);
    test_on     = 1'b1;
    test_select = select;
    repeat (cycles) begin
      @(negedge clk);
      test_write   = $urandom_range(1);
      test_read    = !test_write;
      test_address = $urandom_range(15);
      test_value   = $urandom_range(1);
      test_checker = $urandom_range(1);
      wr_en        = $urandom_range(1);
      rd_en        = !wr_en;
      wr_addr      = $urandom_range(15);
      rd_addr      = $urandom_range(15);
      wr_data      = {$urandom, $urandom};
    end
    @(negedge clk);
    test_write = 1'b0;
    test_read  = 1'b0;
    wr_en      = 1'b0;
    rd_en      = 1'b0;
    repeat (4) @(negedge clk);
    test_on     = 1'b0;
    test_select = 1'b0;
  endtask

  initial begin
    void'($urandom(7));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      wr_en   = 1'b1;
      wr_addr = 8'(address);
      wr_data = {$urandom, $urandom};
    end
    functional(2000);
    test_requests(1000, 1'b1);
    test_requests(1000, 1'b0);
    functional(1000);
    repeat (6) @(negedge clk);

    $display("tb_sram_path: %0d reads checked", reads);
    if (reads < 1500) fail("too few reads");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
