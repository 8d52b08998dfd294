// ---------------------------------------------------------------------------
// pattern_tb.sv    Scan patterns applied to the final netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pattern_tb;

  import pattern_setup::*;

  // ---------------------------------------------------------------------------
  // Tester cycle
  // ---------------------------------------------------------------------------

  localparam realtime STROBE_NS  = 25.0;
  localparam realtime RISE_NS    = 30.0;
  localparam realtime FALL_NS    = 35.0;
  localparam realtime PERIOD_NS  = 40.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                core_clock   = 1'b0;
  logic                axi_clock    = 1'b0;
  logic                report_clock = 1'b0;
  logic                reset_n      = 1'b1;
  logic                scan_en      = 1'b0;
  logic                test_mode    = 1'b1;
  logic [CHAINS-1:0]   chain_in     = '0;
  wire  [CHAINS-1:0]   chain_out;
  logic [PI_COUNT-1:0] pi           = '0;
  wire  [PO_COUNT-1:0] po;

  pattern_dut dut (.*);

  pattern_cells cells ();

  // ---------------------------------------------------------------------------
  // Counts and messages
  // ---------------------------------------------------------------------------

  int    vectors;
  int    observed = 0;
  int    report_limit = 50;
  int    patterns_expected;
  int    patterns_applied = 0;
  int    serial_patterns = 0;
  longint cycles = 0;
  longint bits_compared = 0;
  longint load_bits_checked = 0;
  longint mismatches = 0;
  longint load_mismatches = 0;

  function automatic logic bit_of(byte character);
    case (character)
      "0":     return 1'b0;
      "1":     return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  function automatic string shown(logic value);
    return $sformatf("%b", value);
  endfunction

  function automatic byte record_char(logic value);
    return (value === 1'b0) ? "0" : (value === 1'b1) ? "1" : "X";
  endfunction

  task automatic cell_mismatch(int pattern, int chain, int flop, logic expected, logic seen, string how);
    mismatches++;
    if (mismatches <= report_limit) begin
      $display("mismatch  pattern %0d  chain %0d  cell %0d  %s  expected %s  seen %s  (%s)",
               pattern, chain, flop, cell_name(chain, flop), shown(expected), shown(seen), how);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reading the vectors
  // ---------------------------------------------------------------------------

  function automatic string word();
    string text;
    if ($fscanf(vectors, "%s", text) != 1) begin
      $display("BENCH FAIL: vectors end early after %0d patterns", patterns_applied);
      $finish;
    end
    return text;
  endfunction

  function automatic int number();
    int value;
    if ($sscanf(word(), "%d", value) != 1) begin
      $display("BENCH FAIL: number expected in the vectors");
      $finish;
    end
    return value;
  endfunction

  function automatic void chain_strings(output string values [CHAINS], input int width);
    for (int chain = 0; chain < CHAINS; chain++) begin
      values[chain] = word();
      if (values[chain].len() != ((width > 0) ? width : LENGTH[chain])) begin
        $display("BENCH FAIL: chain %0d string of %0d characters in the vectors",
                 chain, values[chain].len());
        $finish;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Procedures
  // ---------------------------------------------------------------------------

  task automatic pulse(logic core, logic report);
    #(RISE_NS - STROBE_NS);
    core_clock   = core;
    axi_clock    = core;
    report_clock = report;
    #(FALL_NS - RISE_NS);
    core_clock   = 1'b0;
    axi_clock    = 1'b0;
    report_clock = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // The state left by the previous procedure is strobed in cycle 0, ahead
  // of the first shift edge
  task automatic shift(int unload_pattern, string scan_data [CHAINS], string expected [CHAINS]);
    string seen [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = expected[chain].substr(0, LENGTH[chain] - 1);
    end
    scan_en = 1'b1;
    pi      = '0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = bit_of(scan_data[chain][cycle]);
      end
      #(STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          seen[chain][LENGTH[chain] - 1 - cycle] = record_char(chain_out[chain]);
        end
        if (expected[chain][cycle] != "X") begin
          bits_compared++;
          if (chain_out[chain] !== bit_of(expected[chain][cycle])) begin
            cell_mismatch(unload_pattern, chain, LENGTH[chain] - 1 - cycle,
                          bit_of(expected[chain][cycle]), chain_out[chain], "scan_out");
          end
        end
      end
      pulse(1'b1, 1'b1);
      cycles++;
    end
    if (observed != 0 && unload_pattern >= 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fdisplay(observed, "seen %0d unload %0d %s", unload_pattern, chain, seen[chain]);
      end
    end
  endtask

  // A direct load forces each flop's data node through one shift edge, so
  // the clock gates and the tree deliver it as in a serial load. The release
  // hands the node back to the scan mux, which a deposit would not.
  task automatic force_state(string state [CHAINS]);
    scan_en  = 1'b1;
    pi       = '0;
    chain_in = '0;
    #(STROBE_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      cells.force_chain(chain, state[chain]);
    end
    pulse(1'b1, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      cells.release_chain(chain);
    end
    cycles++;
  endtask

  task automatic compare_state(int pattern, string expected [CHAINS], string how);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [LONGEST-1:0] state;
      state = cells.read_chain(chain);
      if (observed != 0 && how != "load") begin
        string seen;
        seen = expected[chain];
        for (int flop = 0; flop < LENGTH[chain]; flop++) begin
          seen[flop] = record_char(state[flop]);
        end
        $fdisplay(observed, "seen %0d unload %0d %s", pattern, chain, seen);
      end
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        if (expected[chain][flop] == "X") begin
          continue;
        end
        if (how == "load") begin
          load_bits_checked++;
        end else begin
          bits_compared++;
        end
        if (state[flop] !== bit_of(expected[chain][flop])) begin
          if (how == "load") begin
            load_mismatches++;
          end
          cell_mismatch(pattern, chain, flop, bit_of(expected[chain][flop]), state[flop], how);
        end
      end
    end
  endtask

  task automatic compare_outputs(int pattern, string expected);
    if (expected == "-") begin
      return;
    end
    if (observed != 0) begin
      string seen;
      seen = expected;
      for (int index = 0; index < PO_COUNT; index++) begin
        seen[index] = record_char(po[index]);
      end
      $fdisplay(observed, "seen %0d po %s", pattern, seen);
    end
    for (int index = 0; index < PO_COUNT; index++) begin
      if (expected[index] == "X") begin
        continue;
      end
      bits_compared++;
      if (po[index] !== bit_of(expected[index])) begin
        mismatches++;
        if (mismatches <= report_limit) begin
          $display("mismatch  pattern %0d  output %s  expected %s  seen %s", pattern, PO_NAME[index],
                   shown(bit_of(expected[index])), shown(po[index]));
        end
      end
    end
  endtask

  task automatic capture(int pattern, string procedure, string inputs, string expected);
    if (procedure == "flush") begin
      patterns_applied++;
      return;
    end
    scan_en  = 1'b0;
    chain_in = '0;
    if (inputs != "-") begin
      for (int index = 0; index < PI_COUNT; index++) begin
        pi[index] = bit_of(inputs[index]);
      end
    end
    #(STROBE_NS);
    compare_outputs(pattern, expected);
    case (procedure)
      "capture_core":   pulse(1'b1, 1'b0);
      "capture_report": pulse(1'b0, 1'b1);
      "reset": begin
        pulse(1'b0, 1'b0);
        reset_n = 1'b0;
        #(PERIOD_NS);
        reset_n = 1'b1;
        #(PERIOD_NS);
        cycles += 2;
      end
      default: begin
        $display("BENCH FAIL: unknown procedure %s", procedure);
        $finish;
      end
    endcase
    cycles++;
    patterns_applied++;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string   path;
    string   observed_path;
    string   operation;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors given");
      $finish;
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    if ($value$plusargs("observed=%s", observed_path)) begin
      observed = $fopen(observed_path, "w");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $display("BENCH FAIL: %s not readable", path);
      $finish;
    end
    if (word() != "bench" || number() != CHAINS || number() != LONGEST) begin
      $display("BENCH FAIL: %s was written for other bench files", path);
      $finish;
    end
    patterns_expected = number();

    // Test setup: one cycle with scan_en low and the clocks at rest
    #(PERIOD_NS);
    cycles++;

    forever begin
      operation = word();
      if (operation == "done") begin
        break;
      end
      case (operation)
        "shift": begin
          string scan_data [CHAINS];
          string expected  [CHAINS];
          int    unload_pattern;
          unload_pattern = number();
          if (number() >= 0) begin
            serial_patterns++;
          end
          chain_strings(scan_data, LONGEST);
          chain_strings(expected, LONGEST);
          shift(unload_pattern, scan_data, expected);
        end
        "force": begin
          string state [CHAINS];
          void'(number());
          chain_strings(state, 0);
          force_state(state);
        end
        "load", "read": begin
          string state [CHAINS];
          int    pattern;
          pattern = number();
          chain_strings(state, 0);
          compare_state(pattern, state, (operation == "load") ? "load" : "direct");
        end
        "capture": begin
          int    pattern;
          string procedure;
          string inputs;
          string expected;
          pattern   = number();
          procedure = word();
          inputs    = word();
          expected  = word();
          capture(pattern, procedure, inputs, expected);
        end
        default: begin
          $display("BENCH FAIL: unknown vector line %s", operation);
          $finish;
        end
      endcase
    end
    $fclose(vectors);
    if (observed != 0) begin
      $fclose(observed);
    end

    // ---------------------------------------------------------------------------
    // Summary
    // ---------------------------------------------------------------------------

    $display("patterns applied %0d of %0d (%0d shifted serially), bits compared %0d, mismatches %0d",
             patterns_applied, patterns_expected, serial_patterns, bits_compared, mismatches);
    $display("load bits checked %0d, load mismatches %0d", load_bits_checked, load_mismatches);
    $display("tester cycles %0d, simulated time %0.0f ns", cycles, $realtime);
    if (mismatches > report_limit) begin
      $display("only the first %0d mismatches are listed", report_limit);
    end
    if (patterns_applied == patterns_expected && patterns_applied > 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
