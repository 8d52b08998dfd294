// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of the stitched scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS    = 8;
  localparam int    MAX_SHIFT = 8192;
  localparam real   PERIOD_NS = 40.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clock = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         reset_n = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // Shift mode drives all three clock ports from one tester clock
  koloa_thp dut (
    .clk           (clock),
    .rst_n         (reset_n),
    .sym_data      (48'd0),
    .sym_last      (1'b0),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .ifft_data     (ifft_data),
    .ifft_last     (ifft_last),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (1'b0),
    .rpt_clk       (clock),
    .rpt_rst_n     (reset_n),
    .rpt_data      (32'd0),
    .rpt_valid     (1'b0),
    .rpt_last      (1'b0),
    .rpt_ready     (rpt_ready),
    .s_axi_aclk    (clock),
    .s_axi_aresetn (reset_n),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int shifts;

  // ---------------------------------------------------------------------------
  // Pattern and capture
  // ---------------------------------------------------------------------------

  // applied[c][k] is the bit on scan_in[c] ahead of rising edge k, and
  // seen[c][k] the value on scan_out[c] after that edge
  logic applied [CHAINS][MAX_SHIFT];
  logic seen    [CHAINS][MAX_SHIFT];

  // A chain of length L passes the bit taken at edge k to scan_out after
  // edge k + L - 1. Every bit from the first full chain on must match.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int edge_index = delay - 1; edge_index < shifts; edge_index++) begin
      if (seen[chain][edge_index] !== applied[chain][edge_index - delay + 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Delay at which scan_out follows scan_in, or 0 if none does
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < shifts - 32; delay++) begin
      if (mismatches(chain, delay) == 0) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int failures = 0;
  int seed = 1;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("BENCH FAIL: no +length%0d given", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Two full chains of random bits, with margin
    shifts = 2 * longest + 64;
    if (shifts > MAX_SHIFT) begin
      $display("BENCH FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // The clock starts low, so that every clock gate latches its test
    // enable before the first edge
    #(PERIOD_NS);
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][edge_index] = $urandom_range(1, 0);
        scan_in[chain] = applied[chain][edge_index];
      end
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
      end
      #(PERIOD_NS / 4) clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int actual;
      wrong = mismatches(chain, length[chain]);
      if (wrong == 0) begin
        $display("chain %0d  length %5d  shifted out after %5d edges  pass",
                 chain, length[chain], length[chain]);
      end else begin
        actual = measured_length(chain);
        failures++;
        if (actual > 0) begin
          $display("chain %0d  length %5d  shifted out after %5d edges  FAIL",
                   chain, length[chain], actual);
        end else begin
          $display("chain %0d  length %5d  %0d of %0d bits wrong, no delay matches  FAIL",
                   chain, length[chain], wrong, shifts - length[chain] + 1);
        end
      end
    end

    $display("%0d edges shifted, %0d of %0d chains failed", shifts, failures, CHAINS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
