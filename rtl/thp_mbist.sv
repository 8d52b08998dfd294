// ---------------------------------------------------------------------------
// thp_mbist.sv    March memory test of the ten SRAMs
// ---------------------------------------------------------------------------

module thp_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         start_req,
  input  logic         quiet,
  output logic         accept,
  output logic         busy,

  output logic         done,
  output logic         rejected,
  output logic [9:0]   fail,
  output logic         diag_valid,
  output logic [3:0]   diag_macro,
  output logic [7:0]   diag_address,
  output logic [5:0]   diag_bit,
  output logic [3:0]   diag_element,

  output logic         test_on,
  output logic [9:0]   test_select,
  output logic         test_write,
  output logic         test_read,
  output logic [7:0]   test_address,
  output logic         test_value,
  output logic         test_checker,
  input  logic [479:0] test_words
);

  // ---------------------------------------------------------------------------
  // Elements
  // ---------------------------------------------------------------------------

  // Elements 0 to 5 are March C- on the solid background, 6 to 11 the same
  // on the checkerboard, 12 the word element
  localparam logic [3:0] LAST_MARCH = 4'd11;
  localparam logic [3:0] WORD       = 4'd12;
  localparam logic [3:0] LAST_MACRO = 4'd9;
  localparam logic [2:0] DRAIN      = 3'd6;

  // The select must stay on the macro until its last read has been compared,
  // so each macro ends with a drain.

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic gate_enable;
  logic test_clk;

  assign accept      = start_req & ~busy & quiet & ~test_mode;
  assign gate_enable = ~rst_n | start_req | busy;

  thp_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------------------

  logic [3:0] macro_q;
  logic [3:0] element_q;
  logic [7:0] address_q;
  logic [4:0] step_q;
  logic       draining_q;
  logic [2:0] drain_q;

  logic [3:0] base;
  logic       checkerboard;
  logic       descending;
  logic [4:0] last_step;
  logic       op_write;
  logic       op_read;
  logic       op_data;
  logic       op_checker;
  logic       end_of_address;
  logic       end_of_element;

  assign checkerboard    = (element_q > 4'd5) & (element_q != WORD);
  assign base       = checkerboard ? element_q - 4'd6 : element_q;
  assign descending = (element_q != WORD) & (base == 4'd3 || base == 4'd4);

  // Operations of the current step
  always_comb begin
    op_write   = 1'b0;
    op_read    = 1'b0;
    op_data    = 1'b0;
    op_checker = checkerboard;
    last_step  = 5'd1;

    if (element_q == WORD) begin
      last_step  = 5'd17;
      op_write   = ~step_q[0];
      op_read    = step_q[0];
      op_checker = step_q[1];
      case (step_q[4:1])
        4'd2, 4'd3, 4'd5, 4'd6: op_data = 1'b1;
        default:                op_data = 1'b0;
      endcase
    end else begin
      case (base)
        4'd0: begin
          last_step = 5'd0;
          op_write  = 1'b1;
        end
        4'd1, 4'd3: begin
          op_read  = (step_q == 5'd0);
          op_write = (step_q == 5'd1);
          op_data  = (step_q == 5'd1);
        end
        4'd2, 4'd4: begin
          op_read  = (step_q == 5'd0);
          op_write = (step_q == 5'd1);
          op_data  = (step_q == 5'd0);
        end
        default: begin
          last_step = 5'd0;
          op_read   = 1'b1;
        end
      endcase
    end
  end

  assign end_of_address = (step_q == last_step);
  assign end_of_element = end_of_address & (address_q == (descending ? 8'd0 : 8'd255));

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      macro_q     <= 4'd0;
      element_q   <= 4'd0;
      address_q   <= 8'd0;
      step_q      <= 5'd0;
      draining_q  <= 1'b0;
      drain_q     <= 3'd0;
      test_on     <= 1'b0;
      test_select <= 10'd0;
    end else if (accept) begin
      busy        <= 1'b1;
      macro_q     <= 4'd0;
      element_q   <= 4'd0;
      address_q   <= 8'd0;
      step_q      <= 5'd0;
      draining_q  <= 1'b0;
      drain_q     <= 3'd0;
      test_on     <= 1'b1;
      test_select <= 10'd1;
    end else if (busy && draining_q) begin
      drain_q <= drain_q + 3'd1;
      if (drain_q == DRAIN) begin
        draining_q <= 1'b0;
        drain_q    <= 3'd0;
        if (macro_q == LAST_MACRO) begin
          busy        <= 1'b0;
          test_on     <= 1'b0;
          test_select <= 10'd0;
        end else begin
          macro_q     <= macro_q + 4'd1;
          test_select <= {test_select[8:0], 1'b0};
        end
      end
    end else if (busy) begin
      step_q <= end_of_address ? 5'd0 : step_q + 5'd1;
      if (end_of_element) begin
        element_q  <= (element_q == WORD) ? 4'd0 : element_q + 4'd1;
        draining_q <= (element_q == WORD);
        // Elements 3 and 4 run down the addresses
        address_q  <= (element_q == 4'd2 || element_q == 4'd3 || element_q == 4'd8 || element_q == 4'd9)
                      ? 8'd255 : 8'd0;
      end else if (end_of_address) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // On the checkerboard the data of a March element flips with the address.
  // A read drives the complement of its expected word onto the data pins,
  // so that a write enable stuck high cannot return the expected word.
  logic issue;
  logic value;
  logic expected_value;

  assign issue = busy & ~draining_q;
  assign value = op_data ^ (checkerboard & address_q[0]);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_write   <= 1'b0;
      test_read    <= 1'b0;
      test_address <= 8'd0;
      test_value   <= 1'b0;
      test_checker <= 1'b0;
    end else begin
      test_write   <= issue & op_write;
      test_read    <= issue & op_read;
      test_address <= address_q;
      test_value   <= value ^ op_read;
      test_checker <= op_checker;
    end
  end

  always_ff @(posedge test_clk) begin
    expected_value <= value;
  end

  // ---------------------------------------------------------------------------
  // Expected data
  // ---------------------------------------------------------------------------

  // Read data reaches the compare four cycles after the request register:
  // wrapper request, macro, read capture and the collected word
  logic [3:0] read_pipe;
  logic [3:0] element_pipe [4];
  logic [7:0] address_pipe [4];
  logic [3:0] value_pipe;
  logic [3:0] checker_pipe;
  logic [3:0] request_element;

  always_ff @(posedge test_clk) begin
    request_element <= element_q;
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[2:0], test_read};
    end
  end

  always_ff @(posedge test_clk) begin
    value_pipe      <= {value_pipe[2:0], expected_value};
    checker_pipe    <= {checker_pipe[2:0], test_checker};
    element_pipe[0] <= request_element;
    address_pipe[0] <= test_address;
    for (int stage = 1; stage < 4; stage++) begin
      element_pipe[stage] <= element_pipe[stage-1];
      address_pipe[stage] <= address_pipe[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Only the selected wrapper passes its read data, so the words are ORed
  logic [47:0] collected;
  logic [47:0] word_q;
  logic [47:0] expected;
  logic [47:0] mismatch;
  logic [5:0]  first_bit;

  always_comb begin
    collected = 48'd0;
    for (int macro = 0; macro < 10; macro++) begin
      collected = collected | test_words[48*macro+:48];
    end
  end

  always_ff @(posedge test_clk) begin
    word_q <= collected;
  end

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_expected
    assign expected[bit_index] = value_pipe[3] ^ (checker_pipe[3] & bit_index[0]);
  end

  assign mismatch = word_q ^ expected;

  always_comb begin
    first_bit = 6'd0;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      if (mismatch[bit_index]) begin
        first_bit = 6'(bit_index);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic failing;

  assign failing = read_pipe[3] & (|mismatch);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      rejected     <= 1'b0;
      fail         <= 10'd0;
      diag_valid   <= 1'b0;
      diag_macro   <= 4'd0;
      diag_address <= 8'd0;
      diag_bit     <= 6'd0;
      diag_element <= 4'd0;
    end else if (accept) begin
      done         <= 1'b0;
      rejected     <= 1'b0;
      fail         <= 10'd0;
      diag_valid   <= 1'b0;
      diag_macro   <= 4'd0;
      diag_address <= 8'd0;
      diag_bit     <= 6'd0;
      diag_element <= 4'd0;
    end else begin
      if (start_req && !busy) begin
        rejected <= 1'b1;
      end
      if (busy && draining_q && drain_q == DRAIN && macro_q == LAST_MACRO) begin
        done <= 1'b1;
      end
      if (failing) begin
        fail[macro_q] <= 1'b1;
        if (!diag_valid) begin
          diag_valid   <= 1'b1;
          diag_macro   <= macro_q;
          diag_address <= address_pipe[3];
          diag_bit     <= first_bit;
          diag_element <= element_pipe[3];
        end
      end
    end
  end

endmodule
