// ---------------------------------------------------------------------------
// thp_est_wr_tb.sv    Unit testbench of the estimate writer
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_est_wr_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        fifo_valid = 1'b0;
  logic [32:0] fifo_data = '0;
  logic        fifo_ready;
  logic        fifo_reset = 1'b0;
  logic        est_en = 1'b1;
  logic        est_set_ready;
  logic        est_start = 1'b0;
  logic [1:0]  est_half_done = 2'b00;
  logic [1:0]  est_wr_en;
  logic [7:0]  est_wr_addr;
  logic [47:0] est_wr_data;
  logic        set_dropped;
  logic        est_sat;
  logic        test_hold = 1'b0;
  logic        quiet;

  logic        rd_en [2];
  logic [7:0]  rd_addr [2];
  logic [47:0] rd_data [2];

  thp_est_wr dut (.*);

  for (genvar h = 0; h < 2; h++) begin : g_half
    thp_sram u_est (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .wr_en   (est_wr_en[h]),
      .wr_addr (est_wr_addr),
      .wr_data (est_wr_data),
      .rd_en   (rd_en[h]),
      .rd_addr (rd_addr[h]),
      .rd_data (rd_data[h]),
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
  // Reference: framing of popped beats and the stored words
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] round12(input logic [15:0] x);
    int value;
    value = ($signed(x) + 8) >>> 4;
    if (value > 2047) value = 2047;
    return 12'(value);
  endfunction

  function automatic bit saturates(input logic [15:0] x);
    return ($signed(x) + 8) >>> 4 > 2047;
  endfunction

  logic [47:0] expected_sets [$][$];
  logic [47:0] current [$];
  logic [23:0] low_entry;
  bit          hunting = 1'b1;
  bit          discarding = 1'b0;
  int          beat = 0;
  int          expected_drops = 0;
  int          seen_drops = 0;
  int          expected_sats = 0;
  int          seen_sats = 0;
  int          sets_read = 0;
  bit          set_held = 1'b0;

  always @(posedge clk) begin
    if (rst_n && est_start) begin
      set_held = 1'b0;
    end
    if (rst_n && fifo_reset) begin
      hunting = 1'b1;
      beat = 0;
      current.delete();
    end else if (rst_n && fifo_valid && fifo_ready) begin
      if (hunting || (beat == 0 && !est_en)) begin
        hunting = !fifo_data[32];
        beat = 0;
      end else begin
        logic [23:0] entry;
        entry = {round12(fifo_data[31:16]), round12(fifo_data[15:0])};
        if (saturates(fifo_data[31:16]) || saturates(fifo_data[15:0])) expected_sats++;
        if (beat % 2 == 0) begin
          low_entry = entry;
        end else begin
          current.push_back({entry, low_entry});
        end
        if (fifo_data[32] && beat == 1023) begin
          set_held = 1'b1;
          expected_sets.push_back(current);
          current.delete();
          beat = 0;
        end else if (fifo_data[32]) begin
          expected_drops++;
          current.delete();
          beat = 0;
        end else if (beat == 1023) begin
          expected_drops++;
          hunting = 1'b1;
          current.delete();
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
    if (rst_n && set_dropped) seen_drops++;
    if (rst_n && est_sat) seen_sats++;
  end

  // ---------------------------------------------------------------------------
  // Memory test hold and quiet
  // ---------------------------------------------------------------------------

  // quiet: between sets, no set held or offered and no word write in flight
  int hold_edges = 0;

  always @(negedge clk) begin
    if (rst_n && quiet !== ((hunting || beat == 0) && !set_held && !est_set_ready && est_wr_en == 2'b00)) begin
      fail($sformatf("quiet %b at beat %0d, hunting %b, set held %b, set ready %b, write %b", quiet, beat, hunting,
                     set_held, est_set_ready, est_wr_en));
    end
  end

  always @(posedge clk) begin
    if (rst_n && test_hold) begin
      hold_edges++;
      if (fifo_ready) fail("a beat taken while the memory test runs");
    end
  end

  task automatic hold_for(input int cycles);
    @(negedge clk);
    test_hold = 1'b1;
    repeat (cycles) @(negedge clk);
    test_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Control clock gate
  // ---------------------------------------------------------------------------

  // A change of the set-ready flag shows only after the edge that makes it,
  // so each cycle is judged at the next rising edge.
  bit load_due;
  bit ready_before;
  bit gate_open;
  bit judged = 1'b0;
  int gate_errors = 0;
  int gate_openings = 0;
  int closed_idle = 0;
  int closed_waiting = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (judged) begin
        bit expected;
        expected = load_due || est_set_ready != ready_before;
        if (gate_open != expected) begin
          gate_errors++;
          if (gate_errors <= 10 && gate_open) begin
            $display("ERROR %0t: control gate open in a cycle that keeps every control register", $time);
          end else if (gate_errors <= 10) begin
            $display("ERROR %0t: control gate closed in a cycle that changes a control register", $time);
          end
        end
        if (gate_open) begin
          gate_openings++;
        end else if (fifo_valid) begin
          closed_waiting++;
        end else begin
          closed_idle++;
        end
      end
      // pop, FIFO reset, set start, freed half, pulse to clear, reset
      load_due = !rst_n || fifo_valid && fifo_ready || fifo_reset || est_start || est_half_done != 2'b00
                 || set_dropped || est_sat || est_wr_en != 2'b00;
      ready_before = est_set_ready;
      judged = 1'b1;
      #1;
      gate_open = dut.u_control_gate.gated_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine stand-in: take the set, read half 0, then half 1
  // ---------------------------------------------------------------------------

  int          cycle = 0;
  int          read_cycles [$];
  int          read_halves [$];
  logic [47:0] words [$];
  int          engine_gap = 0;
  bit          engine_busy = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (read_cycles.size() > 0 && read_cycles[0] + 3 == cycle) begin
      words.push_back(rd_data[read_halves[0]]);
      void'(read_cycles.pop_front());
      void'(read_halves.pop_front());
    end
  end

  initial begin
    rd_en[0] = 1'b0;
    rd_en[1] = 1'b0;
    rd_addr[0] = '0;
    rd_addr[1] = '0;
    forever begin
      @(negedge clk);
      if (rst_n && est_set_ready) begin
        automatic logic [47:0] want [$];
        engine_busy = 1'b1;
        repeat ($urandom_range(0, 20)) @(negedge clk);
        est_start = 1'b1;
        @(negedge clk);
        est_start = 1'b0;
        if (expected_sets.size() == 0) begin
          fail("est_set_ready with no set expected");
        end else begin
          want = expected_sets.pop_front();
        end
        words.delete();
        for (int h = 0; h < 2; h++) begin
          for (int n = 0; n < 256; n++) begin
            rd_en[h]   = 1'b1;
            rd_addr[h] = 8'(n);
            read_cycles.push_back(cycle);
            read_halves.push_back(h);
            @(negedge clk);
            rd_en[h] = 1'b0;
            repeat (engine_gap) @(negedge clk);
          end
          est_half_done[h] = 1'b1;
          @(negedge clk);
          est_half_done = 2'b00;
        end
        repeat (3) @(negedge clk);
        if (want.size() != 512 || words.size() != 512) begin
          fail($sformatf("set %0d: %0d words read, %0d expected", sets_read, words.size(), want.size()));
        end else begin
          for (int n = 0; n < 512; n++) begin
            if (words[n] !== want[n]) begin
              fail($sformatf("set %0d word %0d: %h, expected %h", sets_read, n, words[n], want[n]));
              break;
            end
          end
        end
        sets_read++;
        engine_busy = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report stream stand-in
  // ---------------------------------------------------------------------------

  int valid_pct = 100;

  function automatic logic [15:0] sample();
    case ($urandom_range(0, 9))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'(32760 + $urandom_range(0, 7));
      3: return 16'(32752 + $urandom_range(0, 7));
      default: return 16'($urandom);
    endcase
  endfunction

  // A set of the given length with rpt_last on beat last_at (-1: none)
  task automatic send(input int length, input int last_at);
    for (int b = 0; b < length; b++) begin
      @(negedge clk);
      while ($urandom_range(1, 100) > valid_pct) begin
        fifo_valid = 1'b0;
        @(negedge clk);
      end
      fifo_valid = 1'b1;
      fifo_data  = {(b == last_at), sample(), sample()};
      @(posedge clk);
      while (!fifo_ready) @(posedge clk);
    end
    @(negedge clk);
    fifo_valid = 1'b0;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end

    repeat (4) @(negedge clk);
    if ($isunknown({fifo_ready, est_set_ready, est_wr_en, set_dropped, est_sat})) fail("control output unknown in reset");
    rst_n = 1'b1;

    // Tail of a set before the first rpt_last is discarded
    send(300, 299);
    send(1024, 1023);
    send(1024, 1023);
    valid_pct = 60;
    engine_gap = 1;
    send(1024, 1023);
    valid_pct = 100;

    // A slow engine: the writer must wait for half 1 while it is still read
    engine_gap = 3;
    send(1024, 1023);
    send(1024, 1023);
    engine_gap = 0;

    // Malformed sets, the second cut at a low entry
    send(500, 499);
    send(601, 600);
    send(1024, 1023);
    send(1100, 1099);
    send(1024, 1023);
    send(1024, -1);
    send(50, 49);
    send(1024, 1023);

    // est_en low for one whole set
    wait (!est_set_ready && !engine_busy);
    est_en = 1'b0;
    send(1024, 1023);
    est_en = 1'b1;
    send(1024, 1023);

    // Report-side reset at beat 600
    fork
      send(1024, 1023);
      begin
        repeat (700) @(negedge clk);
        fifo_reset = 1'b1;
        repeat (5) @(negedge clk);
        fifo_reset = 1'b0;
      end
    join
    send(1024, 1023);

    // Memory test between sets, with the next set waiting, then in mid-set
    wait (!est_set_ready && !engine_busy && expected_sets.size() == 0);
    @(negedge clk);
    if (!quiet) fail("quiet low between sets with the engine idle");
    fork
      send(1024, 1023);
      hold_for(300);
    join
    fork
      send(1024, 1023);
      begin
        wait (beat == 301);
        hold_for(150);
      end
    join

    // Deliberate fault: a lost half release stalls the writer for good
    if (test == "nodone") begin
      force est_half_done = 2'b00;
    end
    send(1024, 1023);
    send(1024, 1023);

    repeat (3000) @(negedge clk);
    if (est_set_ready || expected_sets.size() != 0) fail("sets left undelivered");
    if (seen_drops != expected_drops) fail($sformatf("%0d drops, expected %0d", seen_drops, expected_drops));
    if (seen_sats != expected_sats) fail($sformatf("%0d saturations, expected %0d", seen_sats, expected_sats));
    $display("thp_est_wr_tb: control gate open %0d cycles, closed %0d idle and %0d with a beat waiting",
             gate_openings, closed_idle, closed_waiting);
    if (gate_errors != 0) fail($sformatf("control gate wrong in %0d cycles", gate_errors));
    if (hold_edges < 440) fail("the memory test holds did not run");
    if (closed_idle == 0 || closed_waiting == 0) fail("control gate never seen closed");
    if (errors == 0 && sets_read >= 11) begin
      $display("thp_est_wr_tb: %0d sets, %0d drops, %0d saturated beats", sets_read, seen_drops, seen_sats);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d sets=%0d", errors, sets_read);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
