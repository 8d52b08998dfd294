// ---------------------------------------------------------------------------
// thp_rpt_fifo_tb.sv    Unit testbench of the report FIFO
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module thp_rpt_fifo_tb;

  logic        rpt_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rpt_port_rst_n = 1'b0;
  logic        core_port_rst_n = 1'b0;
  logic        rpt_rst_n;
  logic        core_sync_rst_n;
  logic        rst_n;
  logic [31:0] rpt_data = '0;
  logic        rpt_last = 1'b0;
  logic        rpt_valid = 1'b0;
  logic        rpt_ready;
  logic        core_quiesce = 1'b1;
  logic        rpt_idle;
  logic        fifo_valid;
  logic [32:0] fifo_data;
  logic        fifo_ready = 1'b0;
  logic        fifo_reset;
  logic        core_hold = 1'b1;

  thp_reset_sync u_rpt_reset (
    .clk         (rpt_clk),
    .async_rst_n (rpt_port_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (rpt_rst_n)
  );

  thp_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (core_port_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_sync_rst_n)
  );

  // Stand-in for the reset controller: the core reset is held by core_hold,
  // which the controller task raises only after rpt_idle
  always_ff @(posedge clk) begin
    rst_n <= core_sync_rst_n & ~core_hold;
  end

  thp_rpt_fifo dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks with a random phase
  // ---------------------------------------------------------------------------

  real rpt_half = 4.0;
  real core_half = 3.571;

  initial begin
    int unsigned phase;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    phase = $urandom_range(0, 7000);
    #(phase * 1ps);
    forever #(rpt_half) rpt_clk = ~rpt_clk;
  end

  initial begin
    forever #(core_half) clk = ~clk;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report source: sequence numbers, rpt_last every 16 beats
  // ---------------------------------------------------------------------------

  int unsigned next_serial = 1;
  int unsigned first_after_reset = 0;
  int          valid_pct = 100;
  int          accepted = 0;
  bit          source_on = 1'b0;

  realtime accept_time [int unsigned];
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;
  bit      measure = 1'b0;

  always @(posedge rpt_clk) begin
    if (rpt_valid && rpt_ready) begin
      accept_time[next_serial] = $realtime;
      accepted++;
      if (!rst_n || !rpt_rst_n) begin
        fail("beat accepted while a side is in reset");
      end
      next_serial = next_serial + 1;
    end
    #0.5;
    rpt_valid = source_on && ($urandom_range(1, 100) <= valid_pct);
    rpt_data  = next_serial;
    rpt_last  = (next_serial % 16 == 0);
  end

  // ---------------------------------------------------------------------------
  // Core sink: order, gaps only across resets, no stale beat
  // ---------------------------------------------------------------------------

  int unsigned last_popped = 0;
  bit          reset_since_pop = 1'b1;
  int          ready_pct = 100;
  int          popped = 0;

  always @(posedge clk) begin
    if (!rst_n || fifo_reset) begin
      reset_since_pop = 1'b1;
    end
    if (rst_n && fifo_valid && fifo_ready) begin
      popped++;
      if (fifo_data[32] !== (fifo_data[31:0] % 16 == 0)) begin
        fail($sformatf("last flag wrong on beat %0d", fifo_data[31:0]));
      end
      if (reset_since_pop) begin
        if (fifo_data[31:0] < first_after_reset || fifo_data[31:0] <= last_popped) begin
          fail($sformatf("stale beat %0d after reset (first new %0d)", fifo_data[31:0], first_after_reset));
        end
      end else if (fifo_data[31:0] != last_popped + 1) begin
        fail($sformatf("beat %0d after %0d", fifo_data[31:0], last_popped));
      end
      if (measure && accept_time.exists(fifo_data[31:0])) begin
        realtime latency;
        latency = $realtime - accept_time[fifo_data[31:0]];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (accept_time.exists(fifo_data[31:0])) accept_time.delete(fifo_data[31:0]);
      last_popped     = fifo_data[31:0];
      reset_since_pop = 1'b0;
    end
    if (rst_n && fifo_valid && fifo_reset) begin
      fail("fifo_valid while fifo_reset");
    end
    #0.5;
    fifo_ready = ($urandom_range(1, 100) <= ready_pct);
  end

  // rpt_idle seen in core_clk means no beat is accepted until quiesce falls
  bit idle_seen = 1'b0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    idle_seen <= armed & core_quiesce & rpt_idle & rpt_rst_n;
  end

  always @(posedge rpt_clk) begin
    if (armed && rpt_ready && (!rpt_rst_n || !rst_n)) begin
      fail("rpt_ready high while a side is in reset");
    end
    if (idle_seen && core_quiesce && rpt_ready) begin
      fail("rpt_ready high after rpt_idle was answered");
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------

  // Report port reset of a given number of rpt_clk cycles at a random phase
  int core_reopen_max = 0;

  task automatic report_reset(input int cycles);
    #($urandom_range(0, 8000) * 1ps);
    rpt_port_rst_n = 1'b0;
    first_after_reset = next_serial;
    repeat (cycles) @(posedge rpt_clk);
    #($urandom_range(100, 7000) * 1ps);
    rpt_port_rst_n = 1'b1;
  endtask

  // Core reset through the controller order: quiesce, idle, reset, release
  task automatic core_reset(input int cycles);
    @(posedge clk);
    core_quiesce <= 1'b1;
    do @(posedge clk); while (!rpt_idle);
    core_hold <= 1'b1;
    first_after_reset = next_serial;
    repeat (cycles + 1) @(posedge clk);
    core_hold <= 1'b0;
    repeat (2) @(posedge clk);
    core_quiesce <= 1'b0;
    fork
      begin
        int waited;
        waited = 0;
        while (fifo_reset) begin
          @(posedge clk);
          waited++;
        end
        if (waited > core_reopen_max) core_reopen_max = waited;
      end
    join_none
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    string test;
    int    min_rate;
    int    start;
    int    reopen;
    int    reopen_max = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("min_rate=%d", min_rate)) begin
      min_rate = 990;
    end

    // Power-up: every reset together
    repeat (6) @(posedge clk);
    armed = 1'b1;
    if ($isunknown({rpt_ready, rpt_idle, fifo_valid, fifo_reset})) fail("control output unknown in reset");
    rpt_port_rst_n  = 1'b1;
    core_port_rst_n = 1'b1;
    core_hold    <= 1'b0;
    repeat (2) @(posedge clk);
    core_quiesce <= 1'b0;
    source_on = 1'b1;

    // Throughput with the sink always ready
    wait (rpt_ready);
    start = accepted;
    measure = 1'b1;
    repeat (1000) @(posedge rpt_clk);
    measure = 1'b0;
    $display("thp_rpt_fifo_tb: %0d beats in 1000 rpt_clk cycles", accepted - start);
    $display("thp_rpt_fifo_tb: port to pop %0.1f to %0.1f ns", latency_min, latency_max);
    if (accepted - start < min_rate) fail("FIFO does not sustain the report rate");

    // Random stalls on both sides
    valid_pct = 70;
    ready_pct = 40;
    run(3000);
    ready_pct = 100;
    valid_pct = 100;
    run(500);

    // Report resets at the minimum length, alone, in mid-traffic
    for (int i = 0; i < 20; i++) begin
      ready_pct = $urandom_range(20, 100);

      // Every other reset hits an empty FIFO, where a stale slot is exposed
      if (i % 2 == 1) begin
        source_on = 1'b0;
        run(30);
      end
      report_reset(3);
      source_on = 1'b1;
      start = $time;
      wait (rpt_ready);
      reopen = ($time - start) / 8;
      if (reopen > reopen_max) reopen_max = reopen;
      run($urandom_range(20, 200));
    end

    $display("thp_rpt_fifo_tb: rpt_ready back at most %0d rpt_clk cycles after the port reset", reopen_max);

    // Core resets through the controller, alone, in mid-traffic
    for (int i = 0; i < 20; i++) begin
      ready_pct = $urandom_range(20, 100);
      core_reset($urandom_range(1, 8));
      run($urandom_range(20, 200));
    end

    $display("thp_rpt_fifo_tb: core side open at most %0d core_clk cycles after the core reset ends", core_reopen_max + 2);

    // Both resets together and overlapping
    for (int i = 0; i < 10; i++) begin
      fork
        report_reset($urandom_range(3, 12));
        core_reset($urandom_range(1, 12));
      join
      run($urandom_range(20, 200));
    end

    // Deliberate fault: the core reset without quiesce loses beats
    if (test == "noquiesce") begin
      ready_pct = 100;
      valid_pct = 100;
      wait (rpt_ready);
      @(posedge clk);
      core_hold <= 1'b1;
      run(10);
      core_hold <= 1'b0;
      run(100);
    end

    ready_pct = 100;
    run(500);
    source_on = 1'b0;
    run(200);
    if (popped != 0 && last_popped != next_serial - 1) begin
      fail($sformatf("last beat %0d never arrived (popped %0d)", next_serial - 1, last_popped));
    end
    if (errors == 0 && popped > 5000) begin
      $display("thp_rpt_fifo_tb: %0d beats accepted, %0d popped", accepted, popped);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d popped=%0d", errors, popped);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
