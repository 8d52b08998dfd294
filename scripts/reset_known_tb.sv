// ---------------------------------------------------------------------------
// reset_known_tb.sv    Every output known after minimum-length resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_known_tb;

  localparam real CORE_NS = 7.142;
  localparam real AXI_NS  = 2 * CORE_NS;
  localparam real RPT_NS  = 8.0;

  // ---------------------------------------------------------------------------
  // Reset lengths and check start
  // ---------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES = 2;
  localparam int AXI_RESET_CYCLES  = 16;
  localparam int RPT_RESET_CYCLES  = 2;

  // At power-up the report reset must also cover the 30 core cycles in
  // which the core side of the report FIFO is still undefined
  localparam int POWER_UP_CORE_CYCLES = 30;

  // The core sequence releases its reset at core edge 31 after rst_n rises
  // and drops quiesce at edge 32, so nothing is judged before edge 32. Each
  // domain also needs the two stages of its own reset synchronizer.
  localparam int CORE_SEQUENCE_EDGES = 32;
  localparam int SYNC_EDGES          = 2;

  localparam int RUN_CORE_CYCLES = 400;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk = 1'b0;
  real  rpt_phase_ns = 3.3;

  // s_axi_aclk rises with every other clk edge
  always #(CORE_NS / 2) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  initial begin
    void'($value$plusargs("rpt_phase_ns=%f", rpt_phase_ns));
    #(rpt_phase_ns);
    forever #(RPT_NS / 2) rpt_clk = ~rpt_clk;
  end

  logic rst_n = 1'bx;
  logic s_axi_aresetn = 1'bx;
  logic rpt_rst_n = 1'bx;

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
    .ifft_ready    (1'b0),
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
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Edge counts from each reset release
  // ---------------------------------------------------------------------------

  int core_edges = -1;
  int axi_edges  = -1;
  int rpt_edges  = -1;
  int core_after_release = -1;

  always @(posedge clk) if (rst_n === 1'b1 && core_edges >= 0) core_edges++;
  always @(posedge s_axi_aclk) if (s_axi_aresetn === 1'b1 && axi_edges >= 0) axi_edges++;
  always @(posedge rpt_clk) if (rpt_rst_n === 1'b1 && rpt_edges >= 0) rpt_edges++;

  // A domain is judged once its own synchronizer and the core sequence are
  // both through
  function automatic bit judged(int own_edges);
    return own_edges >= SYNC_EDGES && core_edges >= CORE_SEQUENCE_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs under check
  // ---------------------------------------------------------------------------

  // Every output port, grouped by the clock that it leaves on. Scan chains 0
  // to 5 shift on clk, chain 6 on rpt_clk and chain 7 on s_axi_aclk. A vector
  // port counts as unknown when any of its bits is.
  localparam int CORE_OUTPUTS = 10;
  localparam int AXI_OUTPUTS  = 9;
  localparam int OUTPUTS      = CORE_OUTPUTS + AXI_OUTPUTS + 2;

  string names [OUTPUTS] = '{
    "sym_ready", "ifft_valid", "ifft_last", "ifft_data",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid", "scan_out[7]",
    "rpt_ready", "scan_out[6]"
  };

  int unknown_after [OUTPUTS];
  int last_unknown [OUTPUTS];
  int last_sample [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_after[index] = 0;
      last_unknown[index] = -1000;
      last_sample[index] = -1000;
    end
  end

  // Outputs are sampled half a cycle after the rising edge of their clock
  function automatic void sample(int index, logic [127:0] value, int own_edges);
    last_sample[index] = own_edges;
    if ($isunknown(value)) begin
      last_unknown[index] = own_edges;
      if (judged(own_edges)) begin
        unknown_after[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    sample(0, sym_ready, core_edges);
    sample(1, ifft_valid, core_edges);
    sample(2, ifft_last, core_edges);
    sample(3, ifft_data, core_edges);
    for (int chain = 0; chain < 6; chain++) begin
      sample(4 + chain, scan_out[chain], core_edges);
    end
  end

  always @(negedge s_axi_aclk) begin
    sample(10, s_axi_awready, axi_edges);
    sample(11, s_axi_wready, axi_edges);
    sample(12, s_axi_bresp, axi_edges);
    sample(13, s_axi_bvalid, axi_edges);
    sample(14, s_axi_arready, axi_edges);
    sample(15, s_axi_rdata, axi_edges);
    sample(16, s_axi_rresp, axi_edges);
    sample(17, s_axi_rvalid, axi_edges);
    sample(18, scan_out[7], axi_edges);
  end

  always @(negedge rpt_clk) begin
    sample(19, rpt_ready, rpt_edges);
    sample(20, scan_out[6], rpt_edges);
  end

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic string clock_of(int index);
    if (index < CORE_OUTPUTS) return "clk";
    if (index < CORE_OUTPUTS + AXI_OUTPUTS) return "s_axi_aclk";
    return "rpt_clk";
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each reset is asserted at a falling edge of its own clock and held low
  // for its minimum number of rising edges, the report reset for its
  // power-up minimum
  initial begin
    real core_reset_start;
    int  rpt_cycles;
    repeat (3) @(negedge clk);
    core_reset_start = $realtime;
    rpt_cycles = 0;
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        core_edges = 0;
      end
      begin
        @(negedge s_axi_aclk) s_axi_aresetn = 1'b0;
        repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
        @(negedge s_axi_aclk) s_axi_aresetn = 1'b1;
        axi_edges = 0;
      end
      begin
        @(negedge rpt_clk) rpt_rst_n = 1'b0;
        while (rpt_cycles < RPT_RESET_CYCLES
               || $realtime < core_reset_start + POWER_UP_CORE_CYCLES * CORE_NS) begin
          @(posedge rpt_clk);
          rpt_cycles++;
        end
        @(negedge rpt_clk) rpt_rst_n = 1'b1;
        rpt_edges = 0;
      end
    join
    $display("resets released at %0.3f ns: rst_n %0d, s_axi_aresetn %0d, rpt_rst_n %0d cycles",
             $realtime, CORE_RESET_CYCLES, AXI_RESET_CYCLES, rpt_cycles);
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    int failures;
    wait (core_edges >= 0 && axi_edges >= 0 && rpt_edges >= 0);
    repeat (RUN_CORE_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;

    failures = 0;
    $display("judged from own edge %0d and core edge %0d after release, to core edge %0d",
             SYNC_EDGES, CORE_SEQUENCE_EDGES, core_edges);
    for (int index = 0; index < OUTPUTS; index++) begin
      string known;
      if (last_unknown[index] == -1000) begin
        known = "always";
      end else if (last_unknown[index] < 0) begin
        known = "in reset";
      end else if (last_unknown[index] == last_sample[index]) begin
        known = "never";
      end else begin
        known = $sformatf("edge %0d", last_unknown[index] + 1);
      end
      $display("output %s  clock %s  known from %s  unknown samples judged %4d  %s",
               padded(names[index], 14), padded(clock_of(index), 10), padded(known, 9),
               unknown_after[index], unknown_after[index] == 0 ? "pass" : "FAIL");
      if (unknown_after[index] != 0) begin
        failures++;
      end
    end

    $display("%0d of %0d outputs unknown after reset", failures, OUTPUTS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
