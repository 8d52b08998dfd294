// ---------------------------------------------------------------------------
// koloa_thp.sv    Four-stream Tomlinson-Harashima precoder, top level
// ---------------------------------------------------------------------------

module koloa_thp #(
  parameter int ROT_MACS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  sym_data,
  input  logic         sym_last,
  input  logic         sym_valid,
  output logic         sym_ready,

  output logic [127:0] ifft_data,
  output logic         ifft_last,
  output logic         ifft_valid,
  input  logic         ifft_ready,

  input  logic         rpt_clk,
  input  logic         rpt_rst_n,
  input  logic [31:0]  rpt_data,
  input  logic         rpt_valid,
  input  logic         rpt_last,
  output logic         rpt_ready,

  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_req_n;
  logic core_rst_n;
  logic core_quiesce;
  logic axi_rst_n;
  logic rpt_sync_rst_n;
  logic axi_idle;
  logic rpt_idle;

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
    .sync_rst_n  (rpt_sync_rst_n)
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

  // ---------------------------------------------------------------------------
  // Unit signals
  // ---------------------------------------------------------------------------

  // Symbol input and sequencer
  logic [1:0]   inbuf_full;
  logic [1:0]   inbuf_release;
  logic         coef_valid;
  logic         sym_dropped;
  logic [1:0]   inbuf_wr_en;
  logic [7:0]   inbuf_wr_addr;
  logic [47:0]  inbuf_wr_data;
  logic [1:0]   inbuf_rd_en;
  logic [7:0]   inbuf_rd_addr;
  logic [47:0]  inbuf0_rd_data;
  logic [47:0]  inbuf1_rd_data;

  // Coefficient reads
  logic [1:0]   fb_rd_en;
  logic [7:0]   fb_rd_addr;
  logic [47:0]  fba_rd_data;
  logic [47:0]  fbb_rd_data;
  logic [1:0]   rot_rd_en;
  logic [7:0]   rot_rd_addr;
  logic [47:0]  rot0a_rd_data;
  logic [47:0]  rot0b_rd_data;
  logic [47:0]  rot1a_rd_data;
  logic [47:0]  rot1b_rd_data;

  // Datapath
  logic         out_room;
  logic         vec_start;
  logic         word_valid;
  logic         word_last;
  logic [47:0]  word_data;
  logic [47:0]  fb_data;
  logic [47:0]  rot0_data;
  logic [47:0]  rot1_data;
  logic [127:0] point;
  logic [31:0]  v_next;
  logic [3:0]   v_valid;
  logic         x_push;
  logic [127:0] x_data;
  logic         x_last;

  // Bank control
  logic         set_done;
  logic         shadow_free;
  logic         shadow_bank;
  logic         active_bank;
  logic         swap_pending;
  logic         set_swapped;

  // Report path and estimate buffers
  logic         fifo_valid;
  logic [32:0]  fifo_data;
  logic         fifo_ready;
  logic         fifo_reset;
  logic         est_en;
  logic         est_set_ready;
  logic         est_start;
  logic [1:0]   est_half_done;
  logic [1:0]   est_wr_en;
  logic [7:0]   est_wr_addr;
  logic [47:0]  est_wr_data;
  logic         est0_rd_en;
  logic [7:0]   est0_rd_addr;
  logic [47:0]  est0_rd_data;
  logic         est1_rd_en;
  logic [7:0]   est1_rd_addr;
  logic [47:0]  est1_rd_data;

  // Coefficient writes
  logic [1:0]   rot_wr_en;
  logic [7:0]   rot_wr_addr;
  logic [47:0]  rot0_wr_data;
  logic [47:0]  rot1_wr_data;
  logic [1:0]   fb_wr_en;
  logic [7:0]   fb_wr_addr;
  logic [47:0]  fb_wr_data;

  // Status and events
  logic         engine_busy;
  logic [31:0]  set_cycles;
  logic         set_dropped;
  logic         vec_sent;
  logic         fb_sat;
  logic         est_sat;
  logic         out_sat;
  logic         q_sat;

  // Memory test
  logic         mbist_start;
  logic         mbist_accept;
  logic         mbist_busy;
  logic         mbist_hold;
  logic         mbist_quiet;
  logic         mbist_done;
  logic         mbist_rejected;
  logic [9:0]   mbist_fail;
  logic         mbist_diag_valid;
  logic [3:0]   mbist_diag_macro;
  logic [7:0]   mbist_diag_address;
  logic [5:0]   mbist_diag_bit;
  logic [3:0]   mbist_diag_element;
  logic         test_on;
  logic [9:0]   test_select;
  logic         test_write;
  logic         test_read;
  logic [7:0]   test_address;
  logic         test_value;
  logic         test_checker;
  logic [479:0] test_words;
  logic         sym_quiet;
  logic         est_quiet;
  logic         seq_idle;
  logic         out_idle;

  // Register handshake
  logic         wr_req;
  logic [7:2]   wr_addr;
  logic [31:0]  wr_data;
  logic [3:0]   wr_strb;
  logic         wr_ack;
  logic         rd_req;
  logic [7:2]   rd_addr;
  logic         rd_ack;
  logic [31:0]  rd_data;

  // ---------------------------------------------------------------------------
  // Symbol path
  // ---------------------------------------------------------------------------

  thp_sym_in u_sym_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .coef_valid    (coef_valid),
    .inbuf_full    (inbuf_full),
    .inbuf_release (inbuf_release),
    .inbuf_wr_en   (inbuf_wr_en),
    .inbuf_wr_addr (inbuf_wr_addr),
    .inbuf_wr_data (inbuf_wr_data),
    .sym_dropped   (sym_dropped),
    .test_start    (mbist_accept),
    .test_hold     (mbist_busy),
    .quiet         (sym_quiet)
  );

  thp_seq #(.ROT_MACS(ROT_MACS)) u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .inbuf_full     (inbuf_full),
    .inbuf_release  (inbuf_release),
    .inbuf_rd_en    (inbuf_rd_en),
    .inbuf_rd_addr  (inbuf_rd_addr),
    .inbuf0_rd_data (inbuf0_rd_data),
    .inbuf1_rd_data (inbuf1_rd_data),
    .fb_rd_en       (fb_rd_en),
    .fb_rd_addr     (fb_rd_addr),
    .fba_rd_data    (fba_rd_data),
    .fbb_rd_data    (fbb_rd_data),
    .rot_rd_en      (rot_rd_en),
    .rot_rd_addr    (rot_rd_addr),
    .rot0a_rd_data  (rot0a_rd_data),
    .rot0b_rd_data  (rot0b_rd_data),
    .rot1a_rd_data  (rot1a_rd_data),
    .rot1b_rd_data  (rot1b_rd_data),
    .out_room       (out_room),
    .vec_start      (vec_start),
    .word_valid     (word_valid),
    .word_last      (word_last),
    .word_data      (word_data),
    .fb_data        (fb_data),
    .rot0_data      (rot0_data),
    .rot1_data      (rot1_data),
    .set_done       (set_done),
    .shadow_free    (shadow_free),
    .shadow_bank    (shadow_bank),
    .coef_valid     (coef_valid),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .set_swapped    (set_swapped),
    .test_clear     (mbist_accept),
    .idle           (seq_idle)
  );

  thp_mapper u_mapper (
    .clk        (clk),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .point      (point)
  );

  thp_cancel u_cancel (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .point      (point),
    .fb_data    (fb_data),
    .v_next     (v_next),
    .v_valid    (v_valid)
  );

  thp_rotate #(.ROT_MACS(ROT_MACS)) u_rotate (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_last  (word_last),
    .rot0_data  (rot0_data),
    .rot1_data  (rot1_data),
    .v_next     (v_next),
    .v_valid    (v_valid),
    .x_push     (x_push),
    .x_data     (x_data),
    .x_last     (x_last),
    .out_sat    (out_sat)
  );

  thp_out #(.ROT_MACS(ROT_MACS)) u_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .vec_start  (vec_start),
    .x_push     (x_push),
    .x_data     (x_data),
    .x_last     (x_last),
    .ifft_ready (ifft_ready),
    .ifft_data  (ifft_data),
    .ifft_last  (ifft_last),
    .ifft_valid (ifft_valid),
    .out_room   (out_room),
    .vec_sent   (vec_sent),
    .idle       (out_idle)
  );

  // ---------------------------------------------------------------------------
  // Report path and engine
  // ---------------------------------------------------------------------------

  thp_rpt_fifo u_rpt_fifo (
    .rpt_clk      (rpt_clk),
    .rpt_rst_n    (rpt_sync_rst_n),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_quiesce (core_quiesce),
    .rpt_idle     (rpt_idle),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .fifo_reset   (fifo_reset)
  );

  thp_est_wr u_est_wr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_reset    (fifo_reset),
    .est_en        (est_en),
    .est_set_ready (est_set_ready),
    .est_start     (est_start),
    .est_half_done (est_half_done),
    .est_wr_en     (est_wr_en),
    .est_wr_addr   (est_wr_addr),
    .est_wr_data   (est_wr_data),
    .set_dropped   (set_dropped),
    .est_sat       (est_sat),
    .scan_en       (scan_en),
    .test_hold     (mbist_hold),
    .quiet         (est_quiet)
  );

  thp_factor u_factor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .est_set_ready (est_set_ready),
    .est_start     (est_start),
    .est_half_done (est_half_done),
    .est0_rd_en    (est0_rd_en),
    .est0_rd_addr  (est0_rd_addr),
    .est0_rd_data  (est0_rd_data),
    .est1_rd_en    (est1_rd_en),
    .est1_rd_addr  (est1_rd_addr),
    .est1_rd_data  (est1_rd_data),
    .shadow_free   (shadow_free),
    .shadow_bank   (shadow_bank),
    .set_done      (set_done),
    .rot_wr_en     (rot_wr_en),
    .rot_wr_addr   (rot_wr_addr),
    .rot0_wr_data  (rot0_wr_data),
    .rot1_wr_data  (rot1_wr_data),
    .fb_wr_en      (fb_wr_en),
    .fb_wr_addr    (fb_wr_addr),
    .fb_wr_data    (fb_wr_data),
    .engine_busy   (engine_busy),
    .set_cycles    (set_cycles),
    .fb_sat        (fb_sat),
    .q_sat         (q_sat)
  );

  // ---------------------------------------------------------------------------
  // Register interface
  // ---------------------------------------------------------------------------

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
  // Memory test
  // ---------------------------------------------------------------------------

  // A start is taken only while nothing is stored or in flight that the test
  // would destroy: no set for the engine, no set half written, no symbol in
  // the input buffers and no vector or coefficient read in flight
  assign mbist_quiet = ~engine_busy & est_quiet & sym_quiet & seq_idle & out_idle;
  assign mbist_hold  = mbist_accept | mbist_busy;

  thp_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .start_req    (mbist_start),
    .quiet        (mbist_quiet),
    .accept       (mbist_accept),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .rejected     (mbist_rejected),
    .fail         (mbist_fail),
    .diag_valid   (mbist_diag_valid),
    .diag_macro   (mbist_diag_macro),
    .diag_address (mbist_diag_address),
    .diag_bit     (mbist_diag_bit),
    .diag_element (mbist_diag_element),
    .test_on      (test_on),
    .test_select  (test_select),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_words   (test_words)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Input buffers
  thp_sram u_inbuf0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (inbuf_wr_en[0]),
    .wr_addr (inbuf_wr_addr),
    .wr_data (inbuf_wr_data),
    .rd_en   (inbuf_rd_en[0]),
    .rd_addr (inbuf_rd_addr),
    .rd_data (inbuf0_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[0]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[47:0])
  );

  thp_sram u_inbuf1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (inbuf_wr_en[1]),
    .wr_addr (inbuf_wr_addr),
    .wr_data (inbuf_wr_data),
    .rd_en   (inbuf_rd_en[1]),
    .rd_addr (inbuf_rd_addr),
    .rd_data (inbuf1_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[1]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[95:48])
  );

  // Estimate buffers
  thp_sram u_est0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (est_wr_en[0]),
    .wr_addr (est_wr_addr),
    .wr_data (est_wr_data),
    .rd_en   (est0_rd_en),
    .rd_addr (est0_rd_addr),
    .rd_data (est0_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[2]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[143:96])
  );

  thp_sram u_est1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (est_wr_en[1]),
    .wr_addr (est_wr_addr),
    .wr_data (est_wr_data),
    .rd_en   (est1_rd_en),
    .rd_addr (est1_rd_addr),
    .rd_data (est1_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[3]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[191:144])
  );

  // Rotation banks
  thp_sram u_rot0a (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (rot_wr_en[0]),
    .wr_addr (rot_wr_addr),
    .wr_data (rot0_wr_data),
    .rd_en   (rot_rd_en[0]),
    .rd_addr (rot_rd_addr),
    .rd_data (rot0a_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[4]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[239:192])
  );

  thp_sram u_rot0b (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (rot_wr_en[1]),
    .wr_addr (rot_wr_addr),
    .wr_data (rot0_wr_data),
    .rd_en   (rot_rd_en[1]),
    .rd_addr (rot_rd_addr),
    .rd_data (rot0b_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[5]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[287:240])
  );

  thp_sram u_rot1a (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (rot_wr_en[0]),
    .wr_addr (rot_wr_addr),
    .wr_data (rot1_wr_data),
    .rd_en   (rot_rd_en[0]),
    .rd_addr (rot_rd_addr),
    .rd_data (rot1a_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[6]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[335:288])
  );

  thp_sram u_rot1b (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (rot_wr_en[1]),
    .wr_addr (rot_wr_addr),
    .wr_data (rot1_wr_data),
    .rd_en   (rot_rd_en[1]),
    .rd_addr (rot_rd_addr),
    .rd_data (rot1b_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[7]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[383:336])
  );

  // Feedback banks
  thp_sram u_fba (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (fb_wr_en[0]),
    .wr_addr (fb_wr_addr),
    .wr_data (fb_wr_data),
    .rd_en   (fb_rd_en[0]),
    .rd_addr (fb_rd_addr),
    .rd_data (fba_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[8]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[431:384])
  );

  thp_sram u_fbb (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (fb_wr_en[1]),
    .wr_addr (fb_wr_addr),
    .wr_data (fb_wr_data),
    .rd_en   (fb_rd_en[1]),
    .rd_addr (fb_rd_addr),
    .rd_data (fbb_rd_data),
    .test_on      (test_on),
    .test_select  (test_select[9]),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_value   (test_value),
    .test_checker (test_checker),
    .test_rd_data (test_words[479:432])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Driven by the chains once they are stitched in the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Spare cells for metal-only changes (Integration Notes, spare cells)
  // ---------------------------------------------------------------------------

  thp_spare_set spare_set (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en)
  );

endmodule
