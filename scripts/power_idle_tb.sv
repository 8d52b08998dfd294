// ---------------------------------------------------------------------------
// power_idle_tb.sv    Activity of the block with no estimate set arriving
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_idle_tb;

  localparam real CORE_NS = 7.142;
  localparam real RPT_NS  = 8.0;

  // Reset, settling and the dumped window, in core cycles
  localparam int RESET_CYCLES  = 40;
  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 2800;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk = 1'b0;

  // s_axi_aclk rises with every other clk edge
  always #(CORE_NS / 2) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  initial begin
    #3.3;
    forever #(RPT_NS / 2) rpt_clk = ~rpt_clk;
  end

  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic rpt_rst_n = 1'b0;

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

  // Every input port is idle: no symbol, no report beat, no register access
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
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string dump_file = "power_idle.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", dump_file));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    rpt_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // The window starts and ends on a rising core edge
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (WINDOW_CYCLES) @(posedge clk);
    $dumpflush;
    $display("window %0d core cycles, %.1f ns", WINDOW_CYCLES, WINDOW_CYCLES * CORE_NS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
