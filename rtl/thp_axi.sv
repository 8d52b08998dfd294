// ---------------------------------------------------------------------------
// thp_axi.sv    AXI4-Lite slave of the register file
// ---------------------------------------------------------------------------

module thp_axi (
  input  logic        clk,
  input  logic        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_quiesce,
  output logic        axi_idle,

  output logic        wr_req,
  output logic [7:2]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_ack,
  output logic        rd_req,
  output logic [7:2]  rd_addr,
  input  logic        rd_ack,
  input  logic [31:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        aw_valid_q;
  logic        w_valid_q;
  logic        ar_valid_q;
  logic [7:2]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [7:2]  ar_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= s_axi_awvalid;
      w_valid_q  <= s_axi_wvalid;
      ar_valid_q <= s_axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_addr_q <= s_axi_awaddr[7:2];
    w_data_q  <= s_axi_wdata;
    w_strb_q  <= s_axi_wstrb;
    ar_addr_q <= s_axi_araddr[7:2];
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // The ready outputs open for one cycle only, after both valids have been
  // seen in the input registers, so a held valid always completes the
  // handshake. The valids sampled at that edge confirm it.
  logic write_open_q;
  logic write_taken_q;
  logic write_start;

  assign write_start = aw_valid_q
                     & w_valid_q
                     & ~core_quiesce
                     & ~write_open_q
                     & ~write_taken_q
                     & ~wr_req
                     & ~s_axi_bvalid
                     & ~wr_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open_q  <= 1'b0;
      write_taken_q <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      write_open_q  <= write_start;
      write_taken_q <= write_open_q;

      if (wr_req && wr_ack) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_open_q;
  assign s_axi_wready  = write_open_q;
  assign s_axi_bresp   = 2'b00;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic read_open_q;
  logic read_taken_q;
  logic read_start;

  assign read_start = ar_valid_q
                    & ~core_quiesce
                    & ~read_open_q
                    & ~read_taken_q
                    & ~rd_req
                    & ~s_axi_rvalid
                    & ~rd_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open_q  <= 1'b0;
      read_taken_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_open_q  <= read_start;
      read_taken_q <= read_open_q;

      if (rd_req && rd_ack) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken_q) begin
      rd_addr <= ar_addr_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (rd_req && rd_ack) begin
      s_axi_rdata <= rd_data;
    end
  end

  assign s_axi_arready = read_open_q;
  assign s_axi_rresp   = 2'b00;

  // ---------------------------------------------------------------------------
  // Requests to the register file
  // ---------------------------------------------------------------------------

  // The requests are cleared by the AXI reset synchronously, and the payload
  // has no reset, so every change that the register file can sample comes
  // from an axi_clk edge on a timed path. An asynchronous clear would reach
  // core_clk through an untimed clear arc and could split a write across the
  // register file's flops.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      if (write_taken_q && aw_valid_q && w_valid_q) begin
        wr_req <= 1'b1;
      end else if (wr_ack) begin
        wr_req <= 1'b0;
      end

      if (read_taken_q && ar_valid_q) begin
        rd_req <= 1'b1;
      end else if (rd_ack) begin
        rd_req <= 1'b0;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    if (write_taken_q) begin
      wr_addr <= aw_addr_q;
      wr_data <= w_data_q;
      wr_strb <= w_strb_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle answer to the reset controller
  // ---------------------------------------------------------------------------

  // Idle is only reported once the quiesce level has been sampled here, so
  // a stale idle from before the request cannot reach the controller.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_idle <= 1'b1;
    end else begin
      axi_idle <= core_quiesce
                & ~write_open_q
                & ~write_taken_q
                & ~wr_req
                & ~wr_ack
                & ~read_open_q
                & ~read_taken_q
                & ~rd_req
                & ~rd_ack;
    end
  end

endmodule
