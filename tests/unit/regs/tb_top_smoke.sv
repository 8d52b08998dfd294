// ---------------------------------------------------------------------------
// tb_top_smoke.sv    Integration smoke test of the whole top level
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_top_smoke;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  localparam int CORE_HALF = 3571;
  localparam int AXI_HALF  = 7142;
  localparam int RPT_HALF  = 4000;

  logic clk        = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk    = 1'b0;

  // Every rising edge of s_axi_aclk falls on a rising edge of clk
  initial forever #(CORE_HALF) clk = ~clk;

  initial begin
    #(CORE_HALF);
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #(AXI_HALF);
    end
  end

  initial begin
    #(1234);
    forever #(RPT_HALF) rpt_clk = ~rpt_clk;
  end

  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         rpt_rst_n     = 1'b0;

  logic [47:0]  sym_data      = 48'h0;
  logic         sym_last      = 1'b0;
  logic         sym_valid     = 1'b0;
  logic         sym_ready;
  logic [127:0] ifft_data;
  logic         ifft_last;
  logic         ifft_valid;
  logic         ifft_ready    = 1'b1;
  logic [31:0]  rpt_data      = 32'h0;
  logic         rpt_valid     = 1'b0;
  logic         rpt_last      = 1'b0;
  logic         rpt_ready;

  logic [7:0]   s_axi_awaddr  = 8'h00;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = 32'h0;
  logic [3:0]   s_axi_wstrb   = 4'h0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [7:0]   s_axi_araddr  = 8'h00;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [7:0]   scan_out;

  koloa_thp #(.ROT_MACS(2)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .ifft_data     (ifft_data),
    .ifft_last     (ifft_last),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (ifft_ready),
    .rpt_clk       (rpt_clk),
    .rpt_rst_n     (rpt_rst_n),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_ready     (rpt_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int beats  = 0;
  int lasts  = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $time, what);
  endtask

  always @(posedge clk) begin
    if (rst_n && ifft_valid && ifft_ready) begin
      beats++;
      if ($isunknown(ifft_data) || $isunknown(ifft_last)) begin
        fail("unknown bits on an output beat");
      end
      if (ifft_last) begin
        lasts++;
        if (beats % 256 != 0) begin
          fail($sformatf("ifft_last on beat %0d", beats));
        end
      end
    end
  end

  // Ports stay closed through the internal core reset, judged once the
  // reset synchronizers have taken the power-up reset
  bit settled = 1'b0;

  initial #(100000) settled = 1'b1;

  always @(posedge rpt_clk) begin
    if (settled && !dut.core_rst_n && rpt_ready) begin
      fail("rpt_ready high while the core is in reset");
    end
  end

  always @(posedge s_axi_aclk) begin
    if (settled && !dut.core_rst_n && (s_axi_awready || s_axi_arready)) begin
      fail("AXI ready high while the core is in reset");
    end
  end

  // ---------------------------------------------------------------------------
  // AXI reads
  // ---------------------------------------------------------------------------

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge s_axi_aclk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    #1;
    s_axi_rready = 1'b0;
  endtask

  // Well-formed traffic and the hunt after a cut set drop nothing
  task automatic check_no_drops(input string when);
    logic [31:0] flags;
    logic [31:0] sets;
    logic [31:0] symbols;
    axi_read(8'h18, flags);
    axi_read(8'h10, sets);
    axi_read(8'h14, symbols);
    $display("%s: SAT_FLAGS %02h, SETS_DROPPED %0d, SYMS_DROPPED %0d", when, flags, sets, symbols);
    if (flags[5:4] !== 2'b00 || sets !== 32'd0 || symbols !== 32'd0) begin
      fail($sformatf("drops reported %s", when));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Estimate sets
  // ---------------------------------------------------------------------------

  // A diagonally dominant channel, the same in every subband
  function automatic logic [31:0] entry(input int beat);
    int row;
    int col;
    int re;
    int im;
    row = (beat % 16) / 4;
    col = beat % 4;
    re  = (row == col) ? 8192 : 600 * (row - col);
    im  = (row == col) ? 0 : 300 * (col + row - 3);
    return {16'(im), 16'(re)};
  endfunction

  task automatic send_set(input int beats = 1024);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge rpt_clk);
      #1;
      rpt_data  = entry(beat);
      rpt_last  = (beat == beats - 1);
      rpt_valid = 1'b1;
      do @(posedge rpt_clk); while (!rpt_ready);
      #1;
      rpt_valid = 1'b0;
      rpt_last  = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Symbols
  // ---------------------------------------------------------------------------

  task automatic send_symbol(input int words = 256);
    for (int word = 0; word < words; word++) begin
      #1;
      sym_data  = {$urandom, $urandom};
      sym_last  = (word == words - 1);
      sym_valid = 1'b1;
      do @(posedge clk); while (!sym_ready);
    end
    #1;
    sym_valid = 1'b0;
    sym_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  int          wait_cycles;

  initial begin
    #(300000);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    rpt_rst_n = 1'b1;
    axi_read(8'h00, value);
    if (value !== 32'h4B54_5003) fail($sformatf("ID %08h", value));

    // Control outputs are known once every reset has acted
    if ($isunknown({sym_ready, ifft_valid, rpt_ready, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp, scan_out})) begin
      fail("unknown control output after reset");
    end

    // The first set after reset frames the link, the second is factorized
    send_set();
    send_set();
    $display("estimate sets sent at %0t ps", $time);

    wait_cycles = 0;
    while (!sym_ready && wait_cycles < 120000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!sym_ready) fail("no coefficient set became active");
    $display("coefficients active after %0d more core cycles", wait_cycles);
    axi_read(8'h08, value);
    $display("STATUS %08h", value);
    axi_read(8'h20, value);
    $display("SET_CYCLES %0d", value);

    // The first symbol frames the framer port
    @(posedge clk);
    send_symbol();
    send_symbol();
    send_symbol();
    wait_cycles = 0;
    while (beats < 512 && wait_cycles < 10000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (200) @(posedge clk);

    axi_read(8'h1C, value);
    $display("output beats %0d, last flags %0d, VECTORS %0d", beats, lasts, value);
    if (beats != 512 || lasts != 2) fail("expected 512 beats in two symbols");
    if (value != 32'(beats)) fail("VECTORS differs from the beats seen");
    axi_read(8'h0C, value);
    if (value != 32'd1) fail($sformatf("SETS_DONE %0d", value));
    check_no_drops("after the first symbols");

    // Core reset in the middle of a set. The rest of the cut set frames the
    // link again, so one more set is enough.
    fork
      send_set();
      begin
        repeat (300) @(posedge rpt_clk);
        @(posedge clk);
        #1000;
        rst_n = 1'b0;
        wait_cycles = 0;
        while (dut.core_rst_n) begin
          @(posedge clk);
          wait_cycles++;
        end
        $display("core reset %0d edges after rst_n fell, with the report link busy", wait_cycles);
        @(posedge clk);
        #1000;
        rst_n = 1'b1;
      end
    join
    send_set();
    beats = 0;
    lasts = 0;
    wait_cycles = 0;
    while (!sym_ready && wait_cycles < 120000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!sym_ready) fail("no coefficient set after the core reset");
    @(posedge clk);
    send_symbol();
    send_symbol();
    send_symbol();
    wait_cycles = 0;
    while (beats < 512 && wait_cycles < 10000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (200) @(posedge clk);
    axi_read(8'h1C, value);
    $display("after the core reset: output beats %0d, VECTORS %0d", beats, value);
    if (beats != 512 || value != 32'd512) fail("expected 512 beats after the core reset");
    axi_read(8'h0C, value);
    if (value != 32'd1) fail($sformatf("SETS_DONE %0d after the core reset", value));
    check_no_drops("after the core reset");

    // A short symbol and a short set are dropped and flagged
    @(posedge clk);
    send_symbol(100);
    repeat (20) @(posedge clk);
    axi_read(8'h18, value);
    if (value[5:4] !== 2'b01) fail($sformatf("SAT_FLAGS %02h after a short symbol", value));
    send_set(100);
    repeat (20) @(posedge clk);
    axi_read(8'h18, value);
    if (value[5:4] !== 2'b11) fail($sformatf("SAT_FLAGS %02h after a short set", value));
    axi_read(8'h14, value);
    if (value != 32'd1) fail($sformatf("SYMS_DROPPED %0d after a short symbol", value));
    axi_read(8'h10, value);
    if (value != 32'd1) fail($sformatf("SETS_DROPPED %0d after a short set", value));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #(64'd6_000_000_000);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
