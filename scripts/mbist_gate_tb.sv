// ---------------------------------------------------------------------------
// mbist_gate_tb.sv    Memory test run on the final netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_gate_tb;

  // ---------------------------------------------------------------------------
  // Registers and limits
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_MBIST_CTRL   = 8'h28;
  localparam logic [7:0]  ADDR_MBIST_STATUS = 8'h2C;
  localparam logic [7:0]  ADDR_MBIST_DIAG   = 8'h30;
  localparam logic [31:0] ID_VALUE          = 32'h4B545003;

  localparam real RPT_NS           = 8.0;
  localparam int  SETTLE_CYCLES    = 64;
  localparam int  AXI_LIMIT_CYCLES = 200;
  localparam int  BUSY_MARGIN      = 2000;

  real core_ns       = 7.142;
  int  expect_cycles = 97350;
  int  reset_cycles  = 64;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk    = 1'b0;

  initial begin
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("expect_cycles=%d", expect_cycles));
    forever #(core_ns / 2.0) clk = ~clk;
  end

  // s_axi_aclk rises with every other clk edge
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  initial begin
    #3.3;
    forever #(RPT_NS / 2.0) rpt_clk = ~rpt_clk;
  end

  longint core_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         rpt_rst_n     = 1'b0;
  logic [7:0]   s_axi_awaddr  = 8'd0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata   = 32'd0;
  logic [3:0]   s_axi_wstrb   = 4'd0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_bready  = 1'b0;
  logic [7:0]   s_axi_araddr  = 8'd0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready  = 1'b0;

  wire          sym_ready;
  wire  [127:0] ifft_data;
  wire          ifft_last;
  wire          ifft_valid;
  wire          rpt_ready;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  koloa_thp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_data      (48'd0),
    .sym_last      (1'b0),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .ifft_data     (ifft_data),
    .ifft_last     (ifft_last),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (1'b1),
    .rpt_clk       (rpt_clk),
    .rpt_rst_n     (rpt_rst_n),
    .rpt_data      (32'd0),
    .rpt_valid     (1'b0),
    .rpt_last      (1'b0),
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
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // The busy flop is read only to count the test's cycles, and the verdict
  // comes from the registers. A run's array fault or power-up fill of the
  // arrays is applied in there too.
  mbist_access access ();

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("error  cycle %0d  %s", core_cycle, message);
  endfunction

  task automatic stop(string message);
    error(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Inputs change at a clk falling edge inside the low phase of s_axi_aclk
  task automatic axi_tick();
    @(negedge clk);
    while (s_axi_aclk) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    longint start;
    bit     address_done;
    bit     data_done;
    bit     address_fire;
    bit     data_fire;
    bit     response_fire;
    start         = core_cycle;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    while (!address_done || !data_done) begin
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire    = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_tick();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
      if (core_cycle - start > AXI_LIMIT_CYCLES) begin
        stop($sformatf("write to 0x%02h not taken after %0d cycles", address, AXI_LIMIT_CYCLES));
      end
    end

    s_axi_bready  = 1'b1;
    response_fire = 1'b0;
    while (!response_fire) begin
      response_fire = s_axi_bvalid === 1'b1;
      if (response_fire && s_axi_bresp !== 2'b00) begin
        error($sformatf("write to 0x%02h answered %b", address, s_axi_bresp));
      end
      axi_tick();
      if (core_cycle - start > AXI_LIMIT_CYCLES) begin
        stop($sformatf("no write response for 0x%02h after %0d cycles", address, AXI_LIMIT_CYCLES));
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    longint start;
    bit     address_fire;
    bit     data_fire;
    start         = core_cycle;
    data          = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    address_fire  = 1'b0;
    while (!address_fire) begin
      address_fire = s_axi_arready === 1'b1;
      axi_tick();
      if (core_cycle - start > AXI_LIMIT_CYCLES) begin
        stop($sformatf("read of 0x%02h not taken after %0d cycles", address, AXI_LIMIT_CYCLES));
      end
    end
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    data_fire    = 1'b0;
    while (!data_fire) begin
      data_fire = s_axi_rvalid === 1'b1;
      if (data_fire) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) begin
          error($sformatf("read of 0x%02h answered %b", address, s_axi_rresp));
        end
      end
      axi_tick();
      if (core_cycle - start > AXI_LIMIT_CYCLES) begin
        stop($sformatf("no read data for 0x%02h after %0d cycles", address, AXI_LIMIT_CYCLES));
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Busy cycles
  // ---------------------------------------------------------------------------

  longint busy_cycles = 0;
  bit     counting    = 1'b0;

  // Counted at the falling edge, so each rising edge that the test holds
  // busy through counts once
  always @(negedge clk) begin
    if (counting) begin
      if (access.busy === 1'b1) begin
        busy_cycles++;
      end else if (access.busy !== 1'b0) begin
        stop("busy flop unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activity window
  // ---------------------------------------------------------------------------

  // With +vcd=FILE the bench dumps +vcd_cycles core cycles of the test from
  // its +vcd_from-th busy cycle, for the power of a memory-test run
  initial begin
    string  dump_file;
    longint dump_from   = 0;
    longint dump_cycles = 0;
    if ($value$plusargs("vcd=%s", dump_file)) begin
      void'($value$plusargs("vcd_from=%d", dump_from));
      void'($value$plusargs("vcd_cycles=%d", dump_cycles));
      wait (busy_cycles > dump_from);
      @(posedge clk);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      repeat (dump_cycles) @(posedge clk);
      $dumpoff;
      $dumpflush;
      $display("window %0d core cycles from busy cycle %0d, %.1f ns", dump_cycles, dump_from,
               dump_cycles * core_ns);
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic string status_text(logic [31:0] status);
    return $sformatf("0x%08h (BUSY %b DONE %b REJECTED %b FAIL %b FAIL_MACRO 0x%03h)", status, status[0],
                     status[1], status[2], status[3], status[25:16]);
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] diag;
    longint      start_cycle;
    longint      polls;
    longint      start_to_done;

    // Resets
    // Every reset is low from time 0 with the clocks running. The core reset
    // line has no reset of its own and settles within 30 core cycles of
    // rst_n, so 64 cycles leave a margin.
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    rpt_rst_n     = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    counting = 1'b1;

    // Identity and reset values
    axi_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      error($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    end
    axi_read(ADDR_MBIST_STATUS, status);
    axi_read(ADDR_MBIST_DIAG, diag);
    if (status !== 32'd0 || diag !== 32'd0) begin
      error($sformatf("after reset STATUS %s DIAG 0x%08h, expected zero", status_text(status), diag));
    end
    if (busy_cycles != 0) begin
      error($sformatf("busy for %0d cycles before the start", busy_cycles));
    end

    // Start
    start_cycle = core_cycle;
    axi_write(ADDR_MBIST_CTRL, 32'h0000_0001);
    $display("START written  cycle %0d", core_cycle);

    // Poll
    polls = 0;
    do begin
      axi_read(ADDR_MBIST_STATUS, status);
      polls++;
      if ($isunknown(status)) begin
        stop($sformatf("STATUS reads %s", status_text(status)));
      end
      if (polls == 1 && status[0] !== 1'b1) begin
        error($sformatf("first poll after the start reads %s", status_text(status)));
        break;
      end
      if (core_cycle - start_cycle > expect_cycles + BUSY_MARGIN) begin
        stop($sformatf("BUSY still high after %0d cycles", core_cycle - start_cycle));
      end
    end while (status[0]);
    start_to_done = core_cycle - start_cycle;
    axi_read(ADDR_MBIST_DIAG, diag);

    // Result
    $display("result  status 0x%08h  busy %0d  done %0d  rejected %0d  fail %0d  fail_macro 0x%03h  diag 0x%08h  valid %0d  macro %0d  address %0d  bit %0d  element %0d  busy_cycles %0d",
             status, status[0], status[1], status[2], status[3], status[25:16], diag, diag[31],
             diag[19:16], diag[7:0], diag[13:8], diag[27:24], busy_cycles);
    $display("start write to done read %0d core cycles, %0d polls, %.3f us at %.3f ns", start_to_done, polls,
             start_to_done * core_ns / 1000.0, core_ns);
    if ($isunknown(diag)) begin
      error($sformatf("DIAG reads 0x%08h", diag));
    end
    if (status[1] !== 1'b1) begin
      error($sformatf("DONE low at the end: STATUS %s", status_text(status)));
    end
    if (status[2] !== 1'b0) begin
      error($sformatf("start rejected: STATUS %s", status_text(status)));
    end
    if (status[3] !== 1'b0 || status[25:16] !== 10'd0) begin
      error($sformatf("memory test failed: STATUS %s", status_text(status)));
    end
    if (diag[31] !== 1'b0) begin
      error($sformatf("DIAG valid: 0x%08h (macro %0d, address %0d, bit %0d, element %0d)", diag,
                      diag[19:16], diag[7:0], diag[13:8], diag[27:24]));
    end
    if (busy_cycles != expect_cycles) begin
      error($sformatf("BUSY high for %0d core cycles, expected %0d", busy_cycles, expect_cycles));
    end
    $display("simulated %.0f ns, %0d core cycles", $realtime, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
