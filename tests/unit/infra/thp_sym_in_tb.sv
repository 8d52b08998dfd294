// ---------------------------------------------------------------------------
// thp_sym_in_tb.sv    Unit testbench of the symbol input
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_sym_in_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] sym_data = '0;
  logic        sym_last = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic        coef_valid = 1'b0;
  logic [1:0]  inbuf_full;
  logic [1:0]  inbuf_release = 2'b00;
  logic [1:0]  inbuf_wr_en;
  logic [7:0]  inbuf_wr_addr;
  logic [47:0] inbuf_wr_data;
  logic        sym_dropped;
  logic        test_start = 1'b0;
  logic        test_hold = 1'b0;
  logic        quiet;

  logic        rd_en [2];
  logic [7:0]  rd_addr [2];
  logic [47:0] rd_data [2];

  thp_sym_in dut (.*);

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    thp_sram u_inbuf (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .wr_en   (inbuf_wr_en[i]),
      .wr_addr (inbuf_wr_addr),
      .wr_data (inbuf_wr_data),
      .rd_en   (rd_en[i]),
      .rd_addr (rd_addr[i]),
      .rd_data (rd_data[i]),
      .test_on      (1'b0),
      .test_select  (1'b0),
      .test_write   (1'b0),
      .test_read    (1'b0),
      .test_address (8'd0),
      .test_value   (1'b0),
      .test_checker (1'b0),
      .test_rd_data ()
    );
  end

  always #3.571 clk = ~clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference framing on accepted words
  // ---------------------------------------------------------------------------

  logic [47:0] expected_symbols [$][$];
  logic [47:0] current [$];
  bit          hunting = 1'b1;
  bit          target = 1'b0;
  int          held_words = 0;
  int          expected_drops = 0;
  int          seen_drops = 0;
  int          symbols_read = 0;

  // Word in the port register: none, taken while hunting, or taken for a symbol
  localparam int PORT_EMPTY   = 0;
  localparam int PORT_HUNTING = 1;
  localparam int PORT_SYMBOL  = 2;
  int          port = PORT_EMPTY;

  always @(posedge clk) begin
    if (!rst_n) begin
      port = PORT_EMPTY;
    end else if (sym_valid && sym_ready) begin
      port = hunting ? PORT_HUNTING : PORT_SYMBOL;
    end else if (!test_hold) begin
      port = PORT_EMPTY;
    end
    if (rst_n && sym_valid && sym_ready) begin
      if (hunting) begin
        if (sym_last) begin
          hunting = 1'b0;
          current.delete();
        end
      end else begin
        fork
          begin
            automatic bit buffer = target;
            @(negedge clk);
            if (inbuf_full[buffer]) held_words++;
          end
        join_none
        current.push_back(sym_data);
        if (sym_last && current.size() == 256) begin
          expected_symbols.push_back(current);
          current.delete();
          target = ~target;
        end else if (sym_last) begin
          expected_drops++;
          current.delete();
        end else if (current.size() == 256) begin
          expected_drops++;
          hunting = 1'b1;
          current.delete();
        end
      end
    end
    if (rst_n && sym_dropped) begin
      seen_drops++;
    end
  end

  // sym_ready from a register, low without coefficients or room
  always @(posedge clk) begin
    if (rst_n && sym_ready && inbuf_full == 2'b11) begin
      fail("sym_ready high with both buffers full");
    end
    if (rst_n && sym_ready && !coef_valid) begin
      #0.1;
      if (!coef_valid) begin
        fail("sym_ready high without coef_valid");
      end
    end
  end

  // quiet: no symbol in the buffers and no word on its way into them
  always @(negedge clk) begin
    if (rst_n && quiet !== (inbuf_full == 2'b00 && port != PORT_SYMBOL && current.size() == 0)) begin
      fail($sformatf("quiet %b with buffers full %b, %0d words of a symbol taken, port register %0d",
                     quiet, inbuf_full, current.size(), port));
    end
  end

  // Nothing is written and sym_ready stays low through a memory test
  int test_edges = 0;

  always @(posedge clk) begin
    if (rst_n && test_hold) begin
      test_edges++;
      if (inbuf_wr_en != 2'b00) fail("buffer written while the memory test runs");
      if (sym_ready) fail("sym_ready high while the memory test runs");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer stand-in: read each full buffer in turn, then release it
  // ---------------------------------------------------------------------------

  int          read_gap = 0;
  int          cycle = 0;
  int          read_cycles [$];
  int          read_buffers [$];
  logic [47:0] words [$];

  always @(posedge clk) begin
    cycle++;
  end

  // Read data is valid in the third cycle after the request
  always @(negedge clk) begin
    if (read_cycles.size() > 0 && read_cycles[0] + 3 == cycle) begin
      words.push_back(rd_data[read_buffers[0]]);
      void'(read_cycles.pop_front());
      void'(read_buffers.pop_front());
    end
  end

  initial begin
    int buffer;
    rd_en[0] = 1'b0;
    rd_en[1] = 1'b0;
    rd_addr[0] = '0;
    rd_addr[1] = '0;
    buffer = 0;
    forever begin
      @(negedge clk);
      if (rst_n && inbuf_full[buffer]) begin
        words.delete();
        for (int n = 0; n < 256; n++) begin
          rd_en[buffer]   = 1'b1;
          rd_addr[buffer] = 8'(n);
          read_cycles.push_back(cycle);
          read_buffers.push_back(buffer);
          @(negedge clk);
          rd_en[buffer] = 1'b0;
          if (!rst_n) break;
          repeat (read_gap) @(negedge clk);
        end
        repeat (3) @(negedge clk);
        rd_en[buffer] = 1'b0;
        if (rst_n) begin
          if (expected_symbols.size() == 0) begin
            fail($sformatf("buffer %0d full with no symbol expected", buffer));
          end else begin
            automatic logic [47:0] want [$];
            want = expected_symbols.pop_front();
            for (int n = 0; n < 256; n++) begin
              if (words[n] !== want[n]) begin
                fail($sformatf("buffer %0d word %0d: %h, expected %h", buffer, n, words[n], want[n]));
                break;
              end
            end
          end
          symbols_read++;
          inbuf_release[buffer] = 1'b1;
          @(negedge clk);
          inbuf_release = 2'b00;
          buffer ^= 1;
        end else begin
          buffer = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------------------

  int serial = 0;
  int valid_pct = 100;

  // One symbol of the given length with sym_last on word last_at (-1: none)
  task automatic send(input int length, input int last_at);
    for (int n = 0; n < length; n++) begin
      sym_valid = ($urandom_range(1, 100) <= valid_pct);
      while (!sym_valid) begin
        @(negedge clk);
        sym_valid = ($urandom_range(1, 100) <= valid_pct);
      end
      sym_data = {16'(serial), 8'(n), 24'($urandom)};
      sym_last = (n == last_at);
      @(posedge clk);
      while (!sym_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      sym_valid = 1'b0;
      sym_last  = 1'b0;
    end
    serial++;
  endtask

  // ---------------------------------------------------------------------------
  // Memory test stand-in
  // ---------------------------------------------------------------------------

  task automatic wait_buffers_empty();
    while (inbuf_full != 2'b00 || expected_symbols.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // test_start for one edge, then test_hold, as the controller's accept and busy
  task automatic run_memory_test(input int cycles);
    test_start = 1'b1;
    @(negedge clk);
    test_start = 1'b0;
    if (sym_ready) fail("sym_ready high after the edge that starts the memory test");
    test_hold = 1'b1;
    repeat (cycles) @(negedge clk);
    if (!quiet) fail("quiet low with the port idle through a memory test");
    test_hold = 1'b0;
  endtask

  task automatic straddle_start(input int cycles);
    logic [47:0] word;
    #0.5;
    while (!(sym_valid && sym_ready)) begin
      @(negedge clk);
      #0.5;
    end
    word = sym_data;
    if (word[31:24] != 8'd0) fail("the straddling word is not the first of its symbol");
    test_start = 1'b1;
    @(negedge clk);
    test_start = 1'b0;
    if (sym_ready) fail("sym_ready high after the edge that starts the memory test");
    if (quiet) fail("quiet high with a word of a symbol in the port register");
    test_hold = 1'b1;
    repeat (cycles) @(negedge clk);
    test_hold = 1'b0;
    #0.1;
    if (inbuf_wr_en == 2'b00 || inbuf_wr_addr != 8'd0 || inbuf_wr_data !== word) begin
      fail($sformatf("word %h not written to address 0 at the end of the memory test (write %b, address %0d)",
                     word, inbuf_wr_en, inbuf_wr_addr));
    end
    straddled++;
  endtask

  int straddled = 0;

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end

    repeat (4) @(negedge clk);
    if ($isunknown({sym_ready, inbuf_full, inbuf_wr_en, sym_dropped})) fail("control output unknown in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (sym_ready) fail("sym_ready high before coef_valid");
    coef_valid = 1'b1;

    // Partial symbol is discarded after reset
    send(40, 39);
    for (int s = 0; s < 6; s++) send(256, 255);

    // Malformed symbols
    send(100, 99);
    send(256, 255);
    send(300, 299);
    send(256, 255);
    send(256, -1);
    send(20, 19);
    send(256, 255);

    // Gaps on both sides
    valid_pct = 40;
    read_gap  = 1;
    for (int s = 0; s < 3; s++) send(256, 255);
    valid_pct = 100;
    read_gap  = 0;

    // Reset in mid-symbol, then resume at word 100
    send(256, 255);
    fork
      send(256, 255);
      begin
        repeat (150) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    sym_valid = 1'b0;
    @(negedge clk);
    expected_symbols.delete();
    current.delete();
    hunting = 1'b1;
    target = 1'b0;
    coef_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    coef_valid = 1'b1;
    send(156, 155);
    for (int s = 0; s < 3; s++) send(256, 255);

    // Memory test with the port idle between symbols
    wait_buffers_empty();
    run_memory_test(200);
    for (int s = 0; s < 2; s++) send(256, 255);

    // Memory test started by the first word of a symbol: the word waits in
    // the port register and is written after the test
    wait_buffers_empty();
    fork
      send(256, 255);
      straddle_start(60);
    join
    for (int s = 0; s < 2; s++) send(256, 255);

    // Deliberate fault: the releases are lost, so the drain check must fail
    if (test == "norelease") begin
      force inbuf_release = 2'b00;
    end

    repeat (3000) @(negedge clk);
    if (inbuf_full != 2'b00) fail("buffers not drained");
    if (seen_drops != expected_drops) fail($sformatf("%0d drops, expected %0d", seen_drops, expected_drops));
    if (expected_symbols.size() != 0) fail($sformatf("%0d symbols never handed over", expected_symbols.size()));
    if (held_words == 0) fail("no word was ever held for a full buffer");
    if (straddled != 1 || test_edges < 250) fail("the memory test cases did not run");
    if (errors == 0 && symbols_read >= 12) begin
      $display("thp_sym_in_tb: %0d symbols, %0d drops, %0d words held", symbols_read, seen_drops, held_words);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d symbols=%0d", errors, symbols_read);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
