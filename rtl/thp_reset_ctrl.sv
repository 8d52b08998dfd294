// ---------------------------------------------------------------------------
// thp_reset_ctrl.sv    Core reset sequencer behind the port quiesce
// ---------------------------------------------------------------------------

module thp_reset_ctrl #(
  parameter int QUIESCE_WAIT = 16,
  parameter int REQUEST_LINE = 28
) (
  input  logic clk,
  input  logic core_rst_req_n,
  input  logic axi_idle,
  input  logic rpt_idle,
  input  logic test_mode,
  output logic core_quiesce,
  output logic core_rst_n
);

  // ---------------------------------------------------------------------------
  // Request delay line
  // ---------------------------------------------------------------------------

  // The line has no reset and settles from the synchronized request alone.
  // Its far end resets the sequencer, which sets its state at power-up and
  // forces the core reset should an idle answer never come (a stopped
  // report clock).
  logic [REQUEST_LINE-1:0] request_line_q;
  logic                    late_rst_n;
  logic                    line_clear;

  always_ff @(posedge clk) begin
    request_line_q <= {request_line_q[REQUEST_LINE-2:0], core_rst_req_n};
  end

  assign late_rst_n = test_mode ? core_rst_req_n : request_line_q[REQUEST_LINE-1];
  assign line_clear = &request_line_q;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_RUN     = 2'b00,
    S_QUIESCE = 2'b01,
    S_RESET   = 2'b11,
    S_RELEASE = 2'b10
  } state_t;

  state_t     state_q;
  logic [4:0] wait_q;
  logic       quiesce_q;
  logic       reset_q_n;

  // The idle answers are trusted only after the wait, because a report
  // answer older than the quiesce level can still be in its synchronizers.
  always_ff @(posedge clk or negedge late_rst_n) begin
    if (!late_rst_n) begin
      state_q   <= S_RESET;
      wait_q    <= 5'd0;
      quiesce_q <= 1'b1;
      reset_q_n <= 1'b0;
    end else begin
      case (state_q)
        S_RUN: begin
          wait_q <= 5'd0;
          if (!core_rst_req_n) begin
            state_q   <= S_QUIESCE;
            quiesce_q <= 1'b1;
          end
        end

        S_QUIESCE: begin
          if (wait_q != 5'(QUIESCE_WAIT - 1)) begin
            wait_q <= wait_q + 5'd1;
          end else if (axi_idle && rpt_idle) begin
            state_q   <= S_RESET;
            reset_q_n <= 1'b0;
          end
        end

        S_RELEASE: begin
          state_q   <= S_RUN;
          quiesce_q <= 1'b0;
        end

        // S_RESET, and an unknown state in simulation. Release only once no
        // low request is left in the line, so the line cannot reset the
        // sequencer again after the ports have reopened. A power-up state of
        // S_RESET with the reset released asserts it first.
        default: begin
          if (line_clear && core_rst_req_n && !reset_q_n) begin
            state_q   <= S_RELEASE;
            reset_q_n <= 1'b1;
          end else begin
            state_q   <= S_RESET;
            quiesce_q <= 1'b1;
            reset_q_n <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign core_quiesce = quiesce_q;
  assign core_rst_n   = test_mode ? core_rst_req_n : reset_q_n;

endmodule
