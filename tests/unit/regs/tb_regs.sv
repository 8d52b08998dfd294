// ---------------------------------------------------------------------------
// tb_regs.sv    Unit testbench of the register interface and resets
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_regs;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam int CORE_HALF = 3571;
  localparam int AXI_HALF  = 7142;

  logic clk        = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk    = 1'b0;
  int   rpt_half   = 4000;
  bit   rpt_stop   = 1'b0;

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
    forever begin
      #(rpt_half);
      if (!rpt_stop) begin
        rpt_clk = ~rpt_clk;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ports and nets
  // ---------------------------------------------------------------------------

  logic        rst_n         = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        rpt_rst_n     = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;

  logic [7:0]  s_axi_awaddr  = 8'h00;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [7:0]  s_axi_araddr  = 8'h00;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  logic        core_rst_req_n;
  logic        axi_rst_n;
  logic        rpt_side_rst_n;
  logic        core_quiesce;
  logic        core_rst_n;
  logic        axi_idle;
  logic        rpt_idle;

  logic        wr_req;
  logic [7:2]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_ack;
  logic        rd_req;
  logic [7:2]  rd_addr;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        est_en;

  logic        coef_valid    = 1'b0;
  logic        active_bank   = 1'b0;
  logic        swap_pending  = 1'b0;
  logic        engine_busy   = 1'b0;
  logic        est_set_ready = 1'b0;
  logic [31:0] set_cycles    = 32'h0;
  logic        set_swapped   = 1'b0;
  logic        set_dropped   = 1'b0;
  logic        sym_dropped   = 1'b0;
  logic        vec_sent      = 1'b0;
  logic        fb_sat        = 1'b0;
  logic        est_sat       = 1'b0;
  logic        out_sat       = 1'b0;
  logic        q_sat         = 1'b0;

  logic        mbist_start;
  logic        mbist_busy         = 1'b0;
  logic        mbist_done         = 1'b0;
  logic        mbist_rejected     = 1'b0;
  logic [9:0]  mbist_fail         = 10'h0;
  logic        mbist_diag_valid   = 1'b0;
  logic [3:0]  mbist_diag_macro   = 4'h0;
  logic [7:0]  mbist_diag_address = 8'h0;
  logic [5:0]  mbist_diag_bit     = 6'h0;
  logic [3:0]  mbist_diag_element = 4'h0;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  thp_reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_req_n)
  );

  thp_reset_sync u_axi_rst_sync (
    .clk         (s_axi_aclk),
    .async_rst_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_n)
  );

  thp_reset_sync u_rpt_rst_sync (
    .clk         (rpt_clk),
    .async_rst_n (rpt_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rpt_side_rst_n)
  );

  thp_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .core_rst_req_n (core_rst_req_n),
    .axi_idle       (axi_idle),
    .rpt_idle       (rpt_idle),
    .test_mode      (test_mode),
    .core_quiesce   (core_quiesce),
    .core_rst_n     (core_rst_n)
  );

  thp_axi u_axi (
    .clk           (s_axi_aclk),
    .rst_n         (axi_rst_n),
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
    .core_quiesce  (core_quiesce),
    .axi_idle      (axi_idle),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ack        (wr_ack),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data)
  );

  thp_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ack        (wr_ack),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .est_en        (est_en),
    .coef_valid    (coef_valid),
    .active_bank   (active_bank),
    .swap_pending  (swap_pending),
    .engine_busy   (engine_busy),
    .est_set_ready (est_set_ready),
    .set_cycles    (set_cycles),
    .set_swapped   (set_swapped),
    .set_dropped   (set_dropped),
    .sym_dropped   (sym_dropped),
    .vec_sent      (vec_sent),
    .fb_sat        (fb_sat),
    .est_sat       (est_sat),
    .out_sat       (out_sat),
    .q_sat         (q_sat),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_rejected     (mbist_rejected),
    .mbist_fail         (mbist_fail),
    .mbist_diag_valid   (mbist_diag_valid),
    .mbist_diag_macro   (mbist_diag_macro),
    .mbist_diag_address (mbist_diag_address),
    .mbist_diag_bit     (mbist_diag_bit),
    .mbist_diag_element (mbist_diag_element)
  );

  // ---------------------------------------------------------------------------
  // Report side stand-in
  // ---------------------------------------------------------------------------

  // Quiesce taken into the report clock and answered as the report FIFO
  // does: the ready register falls and the idle register rises at the same
  // edge, and idle is taken back into core_clk.
  logic quiesce_rpt;
  logic idle_rpt_q;
  logic report_open;

  thp_sync #(.WIDTH(1), .USE_RESET(1'b1), .RESET_VALUE(1'b1)) u_quiesce_to_rpt (
    .clk   (rpt_clk),
    .rst_n (rpt_side_rst_n),
    .d     (core_quiesce),
    .q     (quiesce_rpt)
  );

  always_ff @(posedge rpt_clk or negedge rpt_side_rst_n) begin
    if (!rpt_side_rst_n) begin
      report_open <= 1'b0;
      idle_rpt_q  <= 1'b1;
    end else begin
      report_open <= ~quiesce_rpt;
      idle_rpt_q  <= quiesce_rpt;
    end
  end

  thp_sync #(.WIDTH(1), .USE_RESET(1'b0)) u_idle_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (idle_rpt_q),
    .q     (rpt_idle)
  );


  // ---------------------------------------------------------------------------
  // Scoreboard tasks
  // ---------------------------------------------------------------------------

  int errors = 0;
  bit monitors_on = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $time, what);
  endtask

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got %08h, want %08h", what, got, want));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Protocol monitors
  // ---------------------------------------------------------------------------

  logic        bvalid_prev   = 1'b0;
  logic        bready_prev   = 1'b0;
  logic        rvalid_prev   = 1'b0;
  logic        rready_prev   = 1'b0;
  logic [31:0] rdata_prev    = 32'h0;
  logic        quiesce_prev  = 1'b0;
  logic        axi_rst_prev  = 1'b0;

  always @(posedge s_axi_aclk) begin
    if (monitors_on) begin
      if (s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00) begin
        fail("response is not OKAY");
      end
      if (axi_rst_n && axi_rst_prev && bvalid_prev && !bready_prev && !s_axi_bvalid) begin
        fail("bvalid dropped without handshake");
      end
      if (axi_rst_n && axi_rst_prev && rvalid_prev && !rready_prev && !s_axi_rvalid) begin
        fail("rvalid dropped without handshake");
      end
      if (axi_rst_n && axi_rst_prev && rvalid_prev && !rready_prev && s_axi_rdata !== rdata_prev) begin
        fail("rdata changed while rvalid waited");
      end
      if ((s_axi_awready || s_axi_arready) && quiesce_prev) begin
        fail("ready open after quiesce was sampled");
      end
      if ((s_axi_awready || s_axi_arready) && !test_mode && !core_rst_n) begin
        fail("ready open while the core is in reset");
      end
      if ((s_axi_awready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) && !axi_rst_n) begin
        fail("AXI output active while the AXI domain is in reset");
      end
    end
    bvalid_prev  <= s_axi_bvalid;
    bready_prev  <= s_axi_bready;
    rvalid_prev  <= s_axi_rvalid;
    rready_prev  <= s_axi_rready;
    rdata_prev   <= s_axi_rdata;
    quiesce_prev <= core_quiesce;
    axi_rst_prev <= axi_rst_n;
  end

  // Requests and the report side must be closed through the whole core reset
  always @(posedge clk) begin
    if (monitors_on && !test_mode && !core_rst_n) begin
      if (wr_req || rd_req) begin
        fail("register request pending while the core is in reset");
      end
    end
  end

  always @(posedge rpt_clk) begin
    if (monitors_on && !test_mode && !core_rst_n && report_open) begin
      fail("report side open while the core is in reset");
    end
  end

  // Register file writes as the core sees them
  int core_writes = 0;

  always @(posedge clk) begin
    if (core_rst_n && wr_req && !wr_ack) begin
      core_writes++;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  int valid_delay_max = 3;
  int ready_delay_max = 3;

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    fork
      begin
        repeat ($urandom_range(0, valid_delay_max)) @(posedge s_axi_aclk);
        #1;
        s_axi_awaddr  = addr;
        s_axi_awvalid = 1'b1;
        do @(posedge s_axi_aclk); while (!s_axi_awready);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 8'($urandom);
      end
      begin
        repeat ($urandom_range(0, valid_delay_max)) @(posedge s_axi_aclk);
        #1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
        s_axi_wvalid = 1'b1;
        do @(posedge s_axi_aclk); while (!s_axi_wready);
        #1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom;
      end
    join
    repeat ($urandom_range(0, ready_delay_max)) @(posedge s_axi_aclk);
    #1;
    s_axi_bready = 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_bvalid);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    repeat ($urandom_range(0, valid_delay_max)) @(posedge s_axi_aclk);
    #1;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 8'($urandom);
    repeat ($urandom_range(0, ready_delay_max)) @(posedge s_axi_aclk);
    #1;
    s_axi_rready = 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] value;
    axi_read(addr, value);
    check32($sformatf("read %02h", addr), value, want);
  endtask

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------

  task automatic pulse_events(input int count, input bit swapped, input bit set_drop, input bit sym_drop, input bit sent);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      set_swapped = swapped;
      set_dropped = set_drop;
      sym_dropped = sym_drop;
      vec_sent    = sent;
      @(posedge clk);
      #1;
      set_swapped = 1'b0;
      set_dropped = 1'b0;
      sym_dropped = 1'b0;
      vec_sent    = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset tasks
  // ---------------------------------------------------------------------------

  task automatic wait_core_running();
    while (!(core_rst_n && !core_quiesce)) @(posedge clk);
    repeat (2) @(posedge s_axi_aclk);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(1000);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(1000);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int low_cycles, input int master_lag = 0);
    @(posedge s_axi_aclk);
    #1;
    s_axi_aresetn = 1'b0;
    repeat (master_lag) @(posedge s_axi_aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    repeat (low_cycles - master_lag) @(posedge s_axi_aclk);
    #1;
    s_axi_aresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CTRL         = 8'h04;
  localparam logic [7:0] STATUS       = 8'h08;
  localparam logic [7:0] SETS_DONE    = 8'h0C;
  localparam logic [7:0] SETS_DROPPED = 8'h10;
  localparam logic [7:0] SYMS_DROPPED = 8'h14;
  localparam logic [7:0] SAT_FLAGS    = 8'h18;
  localparam logic [7:0] VECTORS      = 8'h1C;
  localparam logic [7:0] SET_CYCLES   = 8'h20;
  localparam logic [7:0] SCRATCH      = 8'h24;
  localparam logic [7:0] MBIST_CTRL   = 8'h28;
  localparam logic [7:0] MBIST_STATUS = 8'h2C;
  localparam logic [7:0] MBIST_DIAG   = 8'h30;

  task automatic check_reset_values();
    read_check(ID, 32'h4B54_5003);
    read_check(CTRL, 32'h0000_0001);
    read_check(SETS_DONE, 32'h0);
    read_check(SETS_DROPPED, 32'h0);
    read_check(SYMS_DROPPED, 32'h0);
    read_check(SAT_FLAGS, 32'h0);
    read_check(VECTORS, 32'h0);
    read_check(SCRATCH, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Drop flags
  // ---------------------------------------------------------------------------

  task automatic flags_check(input string what, input logic [31:0] want);
    logic [31:0] value;
    axi_read(SAT_FLAGS, value);
    check32($sformatf("SAT_FLAGS %s", what), value, want);
  endtask

  // Events in the bit order of SAT_FLAGS
  task automatic set_events(input logic [5:0] events);
    {set_dropped, sym_dropped, q_sat, out_sat, est_sat, fb_sat} = events;
  endtask

  task automatic pulse_flags(input logic [5:0] events);
    @(posedge clk);
    #1;
    set_events(events);
    @(posedge clk);
    #1;
    set_events(6'b000000);
  endtask

  // Events held for the core edge that takes a register access (lead 0) or
  // for the edge before it (lead 1). Lead 1 counts on the request reaching
  // the register file one AXI edge after the address handshake, and the
  // bench fails if it does not.
  task automatic write_with_events(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input logic [5:0] events, input int lead);
    bit due_before;
    bit due_after;

    fork
      axi_write(addr, data, strb);
      begin
        if (lead == 0) begin
          @(posedge wr_req);
        end else begin
          do @(posedge s_axi_aclk); while (!(s_axi_awvalid && s_axi_awready));
          @(posedge clk);
        end
        #1;
        due_before = wr_req && !wr_ack;
        set_events(events);
        @(posedge clk);
        #1;
        set_events(6'b000000);
        due_after = wr_req && !wr_ack;
        if (lead == 0 ? !due_before : (due_before || !due_after)) begin
          fail($sformatf("events missed the core edge of lead %0d to the write", lead));
        end
      end
    join
  endtask

  task automatic read_with_events(input logic [7:0] addr, input logic [5:0] events, input int lead,
                                  output logic [31:0] value);
    bit due_before;
    bit due_after;

    fork
      axi_read(addr, value);
      begin
        if (lead == 0) begin
          @(posedge rd_req);
        end else begin
          do @(posedge s_axi_aclk); while (!(s_axi_arvalid && s_axi_arready));
          @(posedge clk);
        end
        #1;
        due_before = rd_req && !rd_ack;
        set_events(events);
        @(posedge clk);
        #1;
        set_events(6'b000000);
        due_after = rd_req && !rd_ack;
        if (lead == 0 ? !due_before : (due_before || !due_after)) begin
          fail($sformatf("events missed the core edge of lead %0d to the read", lead));
        end
      end
    join
  endtask

  task automatic counts_check(input string what, input logic [31:0] sets, input logic [31:0] syms);
    logic [31:0] value;
    axi_read(SETS_DROPPED, value);
    check32($sformatf("SETS_DROPPED %s", what), value, sets);
    axi_read(SYMS_DROPPED, value);
    check32($sformatf("SYMS_DROPPED %s", what), value, syms);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_map();
    check_reset_values();
    read_check(STATUS, 32'h0);
    read_check(SET_CYCLES, 32'h0);

    // Byte lanes
    axi_write(SCRATCH, 32'h1234_5678, 4'hF);
    read_check(SCRATCH, 32'h1234_5678);
    axi_write(SCRATCH, 32'hAABB_CCDD, 4'b0101);
    read_check(SCRATCH, 32'h12BB_56DD);
    axi_write(SCRATCH, 32'hEEFF_0011, 4'b1010);
    read_check(SCRATCH, 32'hEEBB_00DD);
    axi_write(SCRATCH, 32'h0000_0000, 4'b0000);
    read_check(SCRATCH, 32'hEEBB_00DD);

    // Read-only and unmapped offsets
    axi_write(ID, 32'hFFFF_FFFF, 4'hF);
    read_check(ID, 32'h4B54_5003);
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_write(SET_CYCLES, 32'hFFFF_FFFF, 4'hF);
    read_check(SET_CYCLES, 32'h0);
    for (int offset = 52; offset < 256; offset += 4) begin
      axi_write(8'(offset), 32'hFFFF_FFFF, 4'hF);
    end
    for (int offset = 52; offset < 256; offset += 28) begin
      read_check(8'(offset), 32'h0);
    end
    read_check(8'h26, 32'hEEBB_00DD);
    read_check(SCRATCH, 32'hEEBB_00DD);
    read_check(CTRL, 32'h1);

    // CTRL
    axi_write(CTRL, 32'h0000_0000, 4'hE);
    read_check(CTRL, 32'h1);
    if (est_en !== 1'b1) fail("est_en changed without lane 0");
    axi_write(CTRL, 32'hFFFF_FFFE, 4'hF);
    read_check(CTRL, 32'h0);
    if (est_en !== 1'b0) fail("est_en not cleared");
    axi_write(CTRL, 32'h0000_0001, 4'h1);
    read_check(CTRL, 32'h1);
    if (est_en !== 1'b1) fail("est_en not set");

    // Status and set cycles
    @(posedge clk);
    #1;
    coef_valid    = 1'b1;
    swap_pending  = 1'b1;
    est_set_ready = 1'b1;
    set_cycles    = 32'hDEAD_0123;
    read_check(STATUS, 32'h15);
    read_check(SET_CYCLES, 32'hDEAD_0123);
    #1;
    coef_valid    = 1'b0;
    active_bank   = 1'b1;
    swap_pending  = 1'b0;
    engine_busy   = 1'b1;
    est_set_ready = 1'b0;
    read_check(STATUS, 32'h0A);
  endtask

  task automatic test_counters();
    pulse_events(5, 1'b1, 1'b0, 1'b0, 1'b1);
    pulse_events(3, 1'b0, 1'b1, 1'b1, 1'b1);
    read_check(SETS_DONE, 32'd5);
    read_check(SETS_DROPPED, 32'd3);
    read_check(SYMS_DROPPED, 32'd3);
    read_check(VECTORS, 32'd8);
    flags_check("after counted drops", 32'h30);

    // Clear needs lane 0 and bit 1, and CTRL reads back without it
    axi_write(CTRL, 32'h0000_0002, 4'h2);
    read_check(SETS_DONE, 32'd5);
    axi_write(CTRL, 32'h0000_0003, 4'h1);
    read_check(CTRL, 32'h1);
    read_check(SETS_DONE, 32'd0);
    read_check(SETS_DROPPED, 32'd0);
    read_check(SYMS_DROPPED, 32'd0);
    read_check(VECTORS, 32'd0);
    flags_check("after a clear of counted drops", 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    flags_check("after a clear of the drop flags", 32'h00);

    // Saturation and wrap at 16 bits
    pulse_events(65534, 1'b1, 1'b1, 1'b0, 1'b0);
    pulse_events(1, 1'b0, 1'b0, 1'b1, 1'b1);
    read_check(SETS_DONE, 32'hFFFE);
    read_check(SETS_DROPPED, 32'hFFFE);
    pulse_events(3, 1'b1, 1'b1, 1'b0, 1'b0);
    read_check(SETS_DONE, 32'h0001);
    read_check(SETS_DROPPED, 32'hFFFF);
    read_check(SYMS_DROPPED, 32'h0001);
    read_check(VECTORS, 32'h0001);
  endtask

  // An event in the cycle of the clear is lost, a flag in the cycle of its
  // clear stays set
  task automatic test_same_cycle();
    axi_write(CTRL, 32'h3, 4'h1);
    pulse_events(2, 1'b1, 1'b1, 1'b1, 1'b1);
    fork
      axi_write(CTRL, 32'h3, 4'h1);
      begin
        @(posedge wr_req);
        #1;
        vec_sent = 1'b1;
        set_swapped = 1'b1;
        @(posedge clk);
        #1;
        vec_sent = 1'b0;
        set_swapped = 1'b0;
      end
    join
    read_check(VECTORS, 32'd0);
    read_check(SETS_DONE, 32'd0);

    @(posedge clk);
    #1;
    fb_sat  = 1'b1;
    est_sat = 1'b1;
    out_sat = 1'b1;
    q_sat   = 1'b1;
    @(posedge clk);
    #1;
    fb_sat  = 1'b0;
    est_sat = 1'b0;
    out_sat = 1'b0;
    q_sat   = 1'b0;
    read_check(SAT_FLAGS, 32'h3F);
    axi_write(SAT_FLAGS, 32'h5, 4'hE);
    read_check(SAT_FLAGS, 32'h3F);
    axi_write(SAT_FLAGS, 32'h5, 4'h1);
    read_check(SAT_FLAGS, 32'h3A);
    fork
      axi_write(SAT_FLAGS, 32'hF, 4'h1);
      begin
        @(posedge wr_req);
        #1;
        out_sat = 1'b1;
        @(posedge clk);
        #1;
        out_sat = 1'b0;
      end
    join
    read_check(SAT_FLAGS, 32'h34);
    axi_write(SAT_FLAGS, 32'h4, 4'h1);
    read_check(SAT_FLAGS, 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    read_check(SAT_FLAGS, 32'h0);
  endtask

  // SYM_DROP and SET_DROP of register map 0x02
  task automatic test_drop_flags();
    logic [31:0] value;
    logic [3:0]  strobes[5] = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};

    axi_write(CTRL, 32'h3, 4'h1);
    axi_write(SAT_FLAGS, 32'h3F, 4'h1);
    flags_check("at start", 32'h00);

    // Each pulse sets its own bit, which holds
    pulse_flags(6'b010000);
    flags_check("after sym_dropped", 32'h10);
    counts_check("after sym_dropped", 32'd0, 32'd1);
    repeat (40) @(posedge clk);
    flags_check("SYM_DROP held", 32'h10);
    axi_write(SAT_FLAGS, 32'h10, 4'h1);
    flags_check("SYM_DROP cleared", 32'h00);
    pulse_flags(6'b100000);
    flags_check("after set_dropped", 32'h20);
    counts_check("after set_dropped", 32'd1, 32'd1);
    repeat (40) @(posedge clk);
    flags_check("SET_DROP held", 32'h20);
    pulse_flags(6'b010000);
    flags_check("after both drops", 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);

    // Other events set neither drop flag
    pulse_events(4, 1'b1, 1'b0, 1'b0, 1'b1);
    pulse_flags(6'b001111);
    flags_check("after the saturation events", 32'h0F);
    pulse_flags(6'b110000);
    flags_check("with every flag set", 32'h3F);

    // Only a write of 1 in byte lane 0 clears
    foreach (strobes[i]) begin
      axi_write(SAT_FLAGS, 32'hFFFF_FFFF, strobes[i]);
      flags_check($sformatf("after a write with WSTRB %h", strobes[i]), 32'h3F);
    end
    axi_write(SAT_FLAGS, 32'h0000_0000, 4'hF);
    flags_check("after a write of 0", 32'h3F);
    axi_write(SAT_FLAGS, 32'hFFFF_FFC0, 4'hF);
    flags_check("after a write of 0 to bits 5:0", 32'h3F);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      axi_write(SAT_FLAGS, 32'h1 << bit_index, 4'h1);
      flags_check($sformatf("after a clear of bit %0d", bit_index), (32'h3E << bit_index) & 32'h3F);
    end

    // Bits 3:0 and 5:4 apart
    pulse_flags(6'b111111);
    axi_write(SAT_FLAGS, 32'h0F, 4'hF);
    flags_check("after a clear of bits 3:0", 32'h30);
    pulse_flags(6'b001111);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    flags_check("after a clear of bits 5:4", 32'h0F);
    axi_write(SAT_FLAGS, 32'h20, 4'h1);
    flags_check("after a clear of SET_DROP alone", 32'h0F);
    pulse_flags(6'b010000);
    axi_write(SAT_FLAGS, 32'h2F, 4'h1);
    flags_check("after a clear of all but SYM_DROP", 32'h10);
    axi_write(SAT_FLAGS, 32'h10, 4'h1);

    // A drop in the cycle of its clearing write keeps the flag, one a cycle
    // earlier is cleared
    pulse_flags(6'b110000);
    write_with_events(SAT_FLAGS, 32'h30, 4'h1, 6'b010000, 0);
    flags_check("after sym_dropped at its clear", 32'h10);
    pulse_flags(6'b110000);
    write_with_events(SAT_FLAGS, 32'h30, 4'h1, 6'b100000, 0);
    flags_check("after set_dropped at its clear", 32'h20);
    write_with_events(SAT_FLAGS, 32'h30, 4'h1, 6'b110000, 0);
    flags_check("after both drops at their clear", 32'h30);
    write_with_events(SAT_FLAGS, 32'h30, 4'h1, 6'b110000, 1);
    flags_check("after drops a cycle before their clear", 32'h00);
    write_with_events(SAT_FLAGS, 32'h10, 4'h1, 6'b100000, 0);
    flags_check("after set_dropped at a clear of SYM_DROP", 32'h20);
    axi_write(SAT_FLAGS, 32'h20, 4'h1);

    // A flag reads 1 from the cycle after its drop
    read_with_events(SAT_FLAGS, 6'b110000, 1, value);
    check32("SAT_FLAGS read a cycle after the drops", value, 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    read_with_events(SAT_FLAGS, 6'b110000, 0, value);
    check32("SAT_FLAGS read in the cycle of the drops", value, 32'h00);
    flags_check("after the drops beside a read", 32'h30);

    // Writes of CTRL leave the flags
    counts_check("before a counter clear", 32'd11, 32'd12);
    axi_write(CTRL, 32'h3, 4'h1);
    counts_check("after a counter clear", 32'd0, 32'd0);
    flags_check("after a counter clear", 32'h30);
    axi_write(CTRL, 32'h0, 4'h1);
    axi_write(CTRL, 32'h1, 4'h1);
    flags_check("after writes of EST_EN", 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    write_with_events(CTRL, 32'h3, 4'h1, 6'b110000, 0);
    counts_check("after drops at a counter clear", 32'd0, 32'd0);
    flags_check("after drops at a counter clear", 32'h30);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);

    // Counters at 0xFFFF still pass the drops to the flags, and a count
    // standing there sets nothing
    pulse_events(65535, 1'b0, 1'b1, 1'b1, 1'b0);
    counts_check("saturated", 32'hFFFF, 32'hFFFF);
    axi_write(SAT_FLAGS, 32'h30, 4'h1);
    repeat (40) @(posedge clk);
    flags_check("cleared beside saturated counters", 32'h00);
    pulse_flags(6'b010000);
    flags_check("after sym_dropped at saturation", 32'h10);
    pulse_flags(6'b100000);
    flags_check("after set_dropped at saturation", 32'h30);
    counts_check("still saturated", 32'hFFFF, 32'hFFFF);
    write_with_events(SAT_FLAGS, 32'h30, 4'h1, 6'b110000, 0);
    flags_check("after drops at their clear at saturation", 32'h30);
    axi_write(CTRL, 32'h3, 4'h1);

    // AXI reset leaves the flags, core reset clears them
    pulse_flags(6'b001111);
    flags_check("before the resets", 32'h3F);
    axi_reset(16);
    flags_check("after an AXI reset", 32'h3F);
    core_reset(2);
    wait_core_running();
    flags_check("after a core reset", 32'h00);
    check_reset_values();
  endtask

  // A read handed over at the same edge as a write sees the write. A read
  // whose address was taken an edge before the write's sees the old value.
  task automatic test_write_read_order();
    logic [31:0] value;

    for (int lead = -2; lead <= 2; lead++) begin
      axi_write(SCRATCH, 32'h0000_0000, 4'hF);
      @(posedge s_axi_aclk);
      #1;
      fork
        begin
          if (lead > 0) repeat (lead) @(posedge s_axi_aclk);
          #1;
          s_axi_awaddr  = SCRATCH;
          s_axi_awvalid = 1'b1;
          s_axi_wdata   = 32'h600D_0000 + 32'(lead + 2);
          s_axi_wstrb   = 4'hF;
          s_axi_wvalid  = 1'b1;
          do @(posedge s_axi_aclk); while (!s_axi_awready);
          #1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          s_axi_bready  = 1'b1;
          do @(posedge s_axi_aclk); while (!s_axi_bvalid);
          #1;
          s_axi_bready = 1'b0;
        end
        begin
          if (lead < 0) repeat (-lead) @(posedge s_axi_aclk);
          #1;
          s_axi_araddr  = SCRATCH;
          s_axi_arvalid = 1'b1;
          do @(posedge s_axi_aclk); while (!s_axi_arready);
          #1;
          s_axi_arvalid = 1'b0;
          s_axi_rready  = 1'b1;
          do @(posedge s_axi_aclk); while (!s_axi_rvalid);
          value = s_axi_rdata;
          #1;
          s_axi_rready = 1'b0;
        end
      join
      // lead > 0: the write valids come later than the read's
      if (lead > 0) begin
        check32($sformatf("read before write, lead %0d", lead), value, 32'h0);
      end else begin
        check32($sformatf("read with write, lead %0d", lead), value, 32'h600D_0000 + 32'(lead + 2));
      end
    end
  endtask

  // Handshake timing, counted in AXI edges from the first edge that samples
  // the valids high
  task automatic test_latency();
    int edge_count;
    int aw_edge;
    int b_edge;
    int ar_edge;
    int r_edge;

    aw_edge = 0;
    b_edge  = 0;
    ar_edge = 0;
    r_edge  = 0;
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr  = SCRATCH;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h1A7E_0001;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = SCRATCH;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge s_axi_aclk);
      if (s_axi_awvalid && s_axi_awready) aw_edge = edge_count;
      if (s_axi_arvalid && s_axi_arready) ar_edge = edge_count;
      if (s_axi_bvalid) b_edge = edge_count;
      if (s_axi_rvalid) begin
        r_edge = edge_count;
        check32("read beside a write", s_axi_rdata, 32'h1A7E_0001);
      end
      #1;
      if (aw_edge != 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_edge != 0) s_axi_arvalid = 1'b0;
      if (b_edge != 0) s_axi_bready = 1'b0;
      if (r_edge != 0) s_axi_rready = 1'b0;
    end
    $display("latency: AW/W handshake at edge %0d, B at %0d, AR at %0d, R at %0d", aw_edge, b_edge, ar_edge, r_edge);
    if (aw_edge != 3 || b_edge != 6 || ar_edge != 3 || r_edge != 7) begin
      fail("handshake timing differs from the interface figures");
    end
  endtask

  // AXI reset in every cycle of a write and of a read
  task automatic test_axi_reset_in_write();
    localparam logic [31:0] OLD_VALUE = 32'h5A5A_5A59;
    localparam logic [31:0] NEW_VALUE = 32'hA5A5_A5A6;
    logic [31:0] value;
    int writes_before;
    bit done;
    bit done_before = 1'b0;

    // A master whose own reset acts up to two cycles late can still
    // complete a handshake after s_axi_aresetn has fallen
    pulse_events(3, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int trial = 0; trial <= 38; trial++) begin
      int cut;
      int lag;
      cut = trial % 13;
      lag = trial / 13;
      axi_write(SCRATCH, OLD_VALUE, 4'hF);
      writes_before = core_writes;
      @(posedge s_axi_aclk);
      #1;
      s_axi_awaddr  = SCRATCH;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = NEW_VALUE;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
      for (int cycle = 0; cycle < cut; cycle++) begin
        @(posedge s_axi_aclk);
        if (s_axi_awready) begin
          #1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
      end
      axi_reset(16, lag);
      repeat (3) @(posedge s_axi_aclk);
      done = (core_writes != writes_before);
      axi_read(SCRATCH, value);
      if (value !== OLD_VALUE && value !== NEW_VALUE) begin
        fail($sformatf("AXI reset at cycle %0d left SCRATCH %08h", cut, value));
      end
      if ((value === NEW_VALUE) != done) begin
        fail($sformatf("AXI reset at cycle %0d: SCRATCH %08h against %0d core writes", cut, value, core_writes - writes_before));
      end
      if (cut > 0 && done_before && !done) begin
        fail($sformatf("AXI reset at cycle %0d dropped a write that an earlier cut kept", cut));
      end
      done_before = done;
      $display("axi reset cut %0d, master lag %0d: write %s", cut, lag, done ? "done" : "dropped");
      read_check(CTRL, 32'h1);
      read_check(SETS_DONE, 32'd3);
    end

    for (int cut = 0; cut <= 8; cut++) begin
      @(posedge s_axi_aclk);
      #1;
      s_axi_araddr  = SCRATCH;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
      for (int cycle = 0; cycle < cut; cycle++) begin
        @(posedge s_axi_aclk);
        if (s_axi_arready) begin
          #1;
          s_axi_arvalid = 1'b0;
        end
      end
      axi_reset(16);
      // Access in the first cycle after the reset ends
      axi_write(SCRATCH, 32'(cut), 4'hF);
      read_check(SCRATCH, 32'(cut));
    end
  endtask

  // Core reset in every cycle of a write, and mid-traffic. A write taken
  // before the quiesce is done and then cleared, one held off by the closed
  // ports is taken after the release.
  time aw_taken_at = 0;
  time core_released_at = 0;

  always @(posedge s_axi_aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_taken_at = $time;
    end
  end

  always @(posedge core_rst_n) begin
    core_released_at = $time;
  end

  task automatic test_core_reset_in_write();
    logic [31:0] value;
    logic [31:0] want;

    for (int cut = 0; cut <= 14; cut++) begin
      fork
        axi_write(SCRATCH, 32'hC0DE_0000 + 32'(cut), 4'hF);
        begin
          repeat (cut) @(posedge clk);
          core_reset(4);
        end
      join
      wait_core_running();
      want = (aw_taken_at > core_released_at) ? 32'hC0DE_0000 + 32'(cut) : 32'h0;
      read_check(SCRATCH, want);
      $display("core reset cut %0d: write %s", cut, want != 0 ? "taken after the reset" : "done before the reset");
      read_check(CTRL, 32'h1);
      read_check(VECTORS, 32'h0);
    end

    for (int round = 0; round < 6; round++) begin
      fork
        begin
          for (int access = 0; access < 12; access++) begin
            if ($urandom_range(0, 1) == 1) begin
              axi_write(SCRATCH, $urandom, 4'hF);
            end else begin
              axi_read(8'($urandom_range(0, 10) * 4), value);
            end
          end
        end
        begin
          repeat ($urandom_range(10, 120)) @(posedge clk);
          core_reset($urandom_range(2, 40));
        end
      join
      wait_core_running();
    end
    core_reset(2);
    wait_core_running();
    check_reset_values();
  endtask

  // Reset controller timing, report side cases and test mode
  int slow_halves[4] = '{9000, 13000, 16500, 21000};

  task automatic test_sequence();
    int edges;
    int low_edges;
    int release_edges;

    // Long request: count edges from rst_n low to core reset, and from
    // rst_n high to core release and to quiesce low
    @(posedge clk);
    #(1000);
    rst_n = 1'b0;
    edges = 0;
    while (core_rst_n) begin
      @(posedge clk);
      edges++;
    end
    low_edges = edges;
    repeat (60) @(posedge clk);
    #(1000);
    rst_n = 1'b1;
    edges = 0;
    while (!core_rst_n) begin
      @(posedge clk);
      edges++;
    end
    release_edges = edges;
    while (core_quiesce) begin
      @(posedge clk);
      edges++;
    end
    $display("sequence: reset after %0d edges, release after %0d, quiesce low after %0d", low_edges, release_edges, edges);
    wait_core_running();

    // A two-cycle pulse gives a whole sequence
    core_reset(2);
    edges = 0;
    while (core_rst_n && edges < 100) begin
      @(posedge clk);
      edges++;
    end
    if (core_rst_n) fail("two-cycle rst_n pulse gave no core reset");
    edges = 0;
    while (!core_rst_n) begin
      @(posedge clk);
      edges++;
    end
    if (edges < 8) fail($sformatf("core reset held only %0d cycles", edges));
    $display("two-cycle pulse: core reset held %0d cycles", edges);
    wait_core_running();

    // Report side in reset counts as idle
    rpt_rst_n = 1'b0;
    core_reset(30);
    wait_core_running();
    rpt_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Slow report clock, released near the request
    rpt_half = 10500;
    for (int shift = 0; shift < 12; shift++) begin
      fork
        core_reset(3);
        begin
          rpt_rst_n = 1'b0;
          repeat (shift) @(posedge clk);
          rpt_rst_n = 1'b1;
        end
      join
      wait_core_running();
      repeat (shift) @(posedge clk);
    end
    rpt_half = 4000;

    // Report clock at the slowest relation for which the reset comes at a
    // fixed edge (18 ns), and below it, where only the forced reset is fixed
    foreach (slow_halves[i]) begin
      rpt_half = slow_halves[i];
      for (int shift = 0; shift < 7; shift++) begin
        repeat (shift) @(posedge clk);
        #(1000 * shift);
        @(posedge clk);
        #(1000);
        rst_n = 1'b0;
        edges = 0;
        while (core_rst_n) begin
          @(posedge clk);
          edges++;
        end
        #(1000);
        rst_n = 1'b1;
        if (rpt_half <= 9000 && edges != 20) begin
          fail($sformatf("report clock %0d ps: core reset after %0d edges", 2 * rpt_half, edges));
        end
        if (edges > 31) begin
          fail($sformatf("report clock %0d ps: core reset after %0d edges", 2 * rpt_half, edges));
        end
        wait_core_running();
        // Let the report side reopen, so that its answer has to make the
        // whole round trip next time
        repeat (100) @(posedge clk);
      end
      $display("report clock %0d ps: last core reset after %0d edges", 2 * rpt_half, edges);
    end
    rpt_half = 4000;

    // Back-to-back requests, the second right after the ports reopen
    for (int gap = 0; gap < 6; gap++) begin
      core_reset(2);
      while (!(core_rst_n && !core_quiesce)) @(posedge clk);
      repeat (gap) @(posedge clk);
      core_reset(2);
      wait_core_running();
    end

    // A stopped report clock cannot hold the core reset off
    rpt_stop = 1'b1;
    @(posedge clk);
    #(1000);
    rst_n = 1'b0;
    edges = 0;
    while (core_rst_n && edges < 200) begin
      @(posedge clk);
      edges++;
    end
    if (core_rst_n) fail("no core reset with the report clock stopped");
    $display("stopped report clock: core reset after %0d edges", edges);
    #(1000);
    rst_n = 1'b1;
    wait_core_running();
    rpt_stop = 1'b0;
    repeat (10) @(posedge clk);

    // All three resets together at their minimum lengths
    fork
      core_reset(2);
      axi_reset(16);
      begin
        rpt_rst_n = 1'b0;
        repeat (3) @(posedge rpt_clk);
        rpt_rst_n = 1'b1;
      end
    join
    wait_core_running();
    check_reset_values();

    // Test mode passes the port reset straight through
    test_mode = 1'b1;
    #(1000);
    rst_n = 1'b0;
    #(100);
    if (core_rst_n !== 1'b0) fail("test mode does not pass rst_n low");
    #(20000);
    rst_n = 1'b1;
    #(100);
    if (core_rst_n !== 1'b1) fail("test mode does not pass rst_n high");
    repeat (40) @(posedge clk);
    test_mode = 1'b0;
    core_reset(2);
    wait_core_running();
    check_reset_values();
  endtask

  // Memory test registers: the start pulse and the status and diagnosis fields
  int mbist_pulses = 0;
  int mbist_late   = 0;
  bit mbist_start_before = 1'b0;
  bit mbist_due = 1'b0;

  always @(posedge clk) begin
    if (mbist_start) begin
      mbist_pulses++;
      if (!mbist_due) mbist_late++;
      if (mbist_start_before) fail("mbist_start high for more than one cycle");
    end
    mbist_start_before = mbist_start;
    mbist_due = core_rst_n && wr_req && !wr_ack && wr_addr == MBIST_CTRL[7:2] && wr_strb[0] && wr_data[0];
  end

  task automatic expect_pulses(input int count, input string what);
    repeat (4) @(posedge clk);
    if (mbist_pulses != count || mbist_late != 0) begin
      fail($sformatf("%0d start pulses after %s, %0d expected (%0d not one cycle after their write)", mbist_pulses,
                     what, count, mbist_late));
    end
  endtask

  task automatic test_mbist();
    read_check(MBIST_CTRL, 32'h0);
    read_check(MBIST_STATUS, 32'h0);
    read_check(MBIST_DIAG, 32'h0);

    // START needs bit 0 in lane 0
    mbist_pulses = 0;
    axi_write(MBIST_CTRL, 32'h0000_0001, 4'h1);
    expect_pulses(1, "a write of 1");
    axi_write(MBIST_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_pulses(1, "a write without lane 0");
    axi_write(MBIST_CTRL, 32'hFFFF_FFFE, 4'hF);
    expect_pulses(1, "a write of 0 to bit 0");
    axi_write(MBIST_STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_write(MBIST_DIAG, 32'hFFFF_FFFF, 4'hF);
    axi_write(SCRATCH, 32'h0000_0001, 4'h1);
    expect_pulses(1, "writes to other registers");
    axi_write(MBIST_CTRL, 32'hFFFF_FFFF, 4'hF);
    read_check(MBIST_CTRL, 32'h0);
    expect_pulses(2, "a write of ones");
    read_check(MBIST_STATUS, 32'h0);
    read_check(MBIST_DIAG, 32'h0);

    // Status fields
    mbist_busy = 1'b1;
    read_check(MBIST_STATUS, 32'h0000_0001);
    mbist_busy = 1'b0;
    mbist_done = 1'b1;
    read_check(MBIST_STATUS, 32'h0000_0002);
    mbist_done = 1'b0;
    mbist_rejected = 1'b1;
    read_check(MBIST_STATUS, 32'h0000_0004);
    mbist_rejected = 1'b0;
    for (int macro = 0; macro < 10; macro++) begin
      mbist_fail = 10'(1 << macro);
      read_check(MBIST_STATUS, 32'h0000_0008 | (32'h1 << (16 + macro)));
    end
    mbist_fail = 10'h3FF;
    mbist_done = 1'b1;
    read_check(MBIST_STATUS, 32'h03FF_000A);
    mbist_fail = 10'h0;
    mbist_done = 1'b0;

    // Diagnosis fields
    mbist_diag_valid   = 1'b1;
    read_check(MBIST_DIAG, 32'h8000_0000);
    mbist_diag_valid   = 1'b0;
    mbist_diag_address = 8'hA5;
    read_check(MBIST_DIAG, 32'h0000_00A5);
    mbist_diag_address = 8'h0;
    mbist_diag_bit     = 6'h2F;
    read_check(MBIST_DIAG, 32'h0000_2F00);
    mbist_diag_bit     = 6'h0;
    mbist_diag_macro   = 4'h9;
    read_check(MBIST_DIAG, 32'h0009_0000);
    mbist_diag_macro   = 4'h0;
    mbist_diag_element = 4'hC;
    read_check(MBIST_DIAG, 32'h0C00_0000);
    {mbist_diag_valid, mbist_diag_element, mbist_diag_macro, mbist_diag_bit, mbist_diag_address} = '1;
    read_check(MBIST_DIAG, 32'h8F0F_3FFF);
    {mbist_diag_valid, mbist_diag_element, mbist_diag_macro, mbist_diag_bit, mbist_diag_address} = '0;
    read_check(MBIST_DIAG, 32'h0);

  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    #(200000);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    rpt_rst_n = 1'b1;
    wait_core_running();
    monitors_on = 1'b1;

    test_map();
    test_mbist();
    test_counters();
    test_same_cycle();
    test_drop_flags();
    test_write_read_order();
    test_latency();
    test_axi_reset_in_write();
    test_core_reset_in_write();
    test_sequence();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50_000_000_000);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
