// ---------------------------------------------------------------------------
// tb_factor.sv    Unit testbench of the factorization engine
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_factor;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #3.571 clk = ~clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        est_set_ready = 1'b0;
    logic        est_start;
    logic [1:0]  est_half_done;
    logic        est0_rd_en;
    logic [7:0]  est0_rd_addr;
    logic [47:0] est0_rd_data;
    logic        est1_rd_en;
    logic [7:0]  est1_rd_addr;
    logic [47:0] est1_rd_data;
    logic        shadow_free = 1'b0;
    logic        shadow_bank = 1'b0;
    logic        set_done;
    logic [1:0]  rot_wr_en;
    logic [7:0]  rot_wr_addr;
    logic [47:0] rot0_wr_data;
    logic [47:0] rot1_wr_data;
    logic [1:0]  fb_wr_en;
    logic [7:0]  fb_wr_addr;
    logic [47:0] fb_wr_data;
    logic        engine_busy;
    logic [31:0] set_cycles;
    logic        fb_sat;
    logic        q_sat;

    thp_factor dut (.*);

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    localparam int EST0 = 0;
    localparam int EST1 = 256;
    localparam int ROT0 = 512;
    localparam int ROT1 = 768;
    localparam int FB   = 1024;
    localparam int FLAG = 1280;

    logic [47:0] vectors0 [1281];
    logic [47:0] vectors1 [1281];
    string       case_dir;

    function automatic logic [47:0] vector(input int set, input int index);
        return set == 0 ? vectors0[index] : vectors1[index];
    endfunction

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases/factor";
        end
        $readmemh({case_dir, "/set0.hex"}, vectors0);
        $readmemh({case_dir, "/set1.hex"}, vectors1);
    end

    // ------------------------------------------------------------------------
    // Estimate buffer read ports
    // ------------------------------------------------------------------------
    logic [47:0] est_mem [2][256];
    logic [1:0]  request [2];
    logic [7:0]  address [2];
    logic [1:0]  released = 2'b00;
    int          errors = 0;

    function automatic void fail(input string message);
        errors++;
        $error("%s", message);
    endfunction

    // The array is read at the second edge and captured at the third, as in
    // the wrapper, so a write after est_half_done cannot reach an earlier read.
    logic [47:0] array_out [2];

    always_ff @(posedge clk) begin
        request[0] <= {request[0][0], est0_rd_en};
        request[1] <= {request[1][0], est1_rd_en};
        address[0] <= est0_rd_addr;
        address[1] <= est1_rd_addr;
        if (request[0][0]) begin
            array_out[0] <= est_mem[0][address[0]];
        end
        if (request[1][0]) begin
            array_out[1] <= est_mem[1][address[1]];
        end
        if (request[0][1]) begin
            est0_rd_data <= array_out[0];
        end
        if (request[1][1]) begin
            est1_rd_data <= array_out[1];
        end
    end

    // ------------------------------------------------------------------------
    // Write capture
    // ------------------------------------------------------------------------
    logic [47:0] rot0_mem [2][256];
    logic [47:0] rot1_mem [2][256];
    logic [47:0] fb_mem   [2][256];
    int          rot_writes [2];
    int          fb_writes  [2];
    int          q_sat_count;
    int          fb_sat_count;
    logic        expected_bank;

    always @(posedge clk) begin
        if (rst_n) begin
            if (rot_wr_en == 2'b11 || fb_wr_en == 2'b11) begin
                fail("both banks written at once");
            end
            for (int b = 0; b < 2; b++) begin
                if (rot_wr_en[b]) begin
                    if (b != int'(expected_bank)) begin
                        fail($sformatf("rotation write to bank %0d, shadow is %0d", b, expected_bank));
                    end
                    rot0_mem[b][rot_wr_addr] <= rot0_wr_data;
                    rot1_mem[b][rot_wr_addr] <= rot1_wr_data;
                    rot_writes[b]++;
                end
                if (fb_wr_en[b]) begin
                    if (b != int'(expected_bank)) begin
                        fail($sformatf("feedback write to bank %0d, shadow is %0d", b, expected_bank));
                    end
                    fb_mem[b][fb_wr_addr] <= fb_wr_data;
                    fb_writes[b]++;
                end
            end
            if (q_sat) begin
                q_sat_count++;
            end
            if (fb_sat) begin
                fb_sat_count++;
            end
            if (est0_rd_en && released[0] || est1_rd_en && released[1]) begin
                fail("estimate half read after its release");
            end
            if (est0_rd_en && est1_rd_en) begin
                fail("both estimate halves read at once");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate probes
    // ------------------------------------------------------------------------
    // Gates 0 to 16 are the CORDIC stages, then come the gain and output
    // stages, the engine's single gates, and the angle and word groups.
    localparam int GAIN       = 17;
    localparam int OUTPUT     = 18;
    localparam int OPERATION  = 19;
    localparam int SCOREBOARD = 20;
    localparam int ANGLE      = 21;
    localparam int WORD       = 37;
    localparam int ADDRESS    = 69;
    localparam int PIPELINE   = 70;
    localparam int ESTIMATE   = 71;
    localparam int MASK       = 72;
    localparam int DIVISION   = 73;
    localparam int ROTATION   = 74;
    localparam int FEEDBACK   = 75;
    localparam int COUNTER    = 76;
    localparam int GATES      = 77;

    logic [GATES-1:0] gate_clock;

    assign gate_clock[0]          = dut.u_cordic.u_stage0_gate.gated_clk;
    assign gate_clock[GAIN]       = dut.u_cordic.u_gain_gate.gated_clk;
    assign gate_clock[OUTPUT]     = dut.u_cordic.u_out_gate.gated_clk;
    assign gate_clock[OPERATION]  = dut.u_op_gate.gated_clk;
    assign gate_clock[SCOREBOARD] = dut.u_score_gate.gated_clk;
    assign gate_clock[ADDRESS]    = dut.u_address_gate.gated_clk;
    assign gate_clock[PIPELINE]   = dut.u_pipe_gate.gated_clk;
    assign gate_clock[ESTIMATE]   = dut.u_est_gate.gated_clk;
    assign gate_clock[MASK]       = dut.u_mask_gate.gated_clk;
    assign gate_clock[DIVISION]   = dut.u_divide_gate.gated_clk;
    assign gate_clock[ROTATION]   = dut.u_rot_gate.gated_clk;
    assign gate_clock[FEEDBACK]   = dut.u_fb_gate.gated_clk;
    assign gate_clock[COUNTER]    = dut.u_count_gate.gated_clk;

    for (genvar s = 0; s < 16; s++) begin : g_stage_probe
        assign gate_clock[1 + s] = dut.u_cordic.g_iteration[s].u_gate.gated_clk;
    end

    for (genvar e = 0; e < 16; e++) begin : g_angle_probe
        assign gate_clock[ANGLE + e] = dut.g_angle[e].u_gate.gated_clk;
    end

    for (genvar r = 0; r < 32; r++) begin : g_word_probe
        assign gate_clock[WORD + r] = dut.g_word[r].u_gate.gated_clk;
    end

    function automatic string gate_name(input int gate);
        if (gate <= 16) begin
            return $sformatf("stage %0d", gate);
        end else if (gate >= ANGLE && gate < WORD) begin
            return $sformatf("angle %0d", gate - ANGLE);
        end else if (gate >= WORD && gate < ADDRESS) begin
            return $sformatf("word %0d", gate - WORD);
        end
        case (gate)
            GAIN:       return "gain";
            OUTPUT:     return "output";
            OPERATION:  return "operation";
            SCOREBOARD: return "scoreboard";
            ADDRESS:    return "estimate address";
            PIPELINE:   return "read pipeline";
            ESTIMATE:   return "estimate word";
            MASK:       return "exponent mask";
            DIVISION:   return "division";
            ROTATION:   return "rotation words";
            FEEDBACK:   return "feedback word";
            default:    return "set counter";
        endcase
    endfunction

    // Openings of each gate in one set
    function automatic int gate_figure(input int gate);
        if (gate <= OPERATION) begin
            return 9728;
        end else if (gate >= ANGLE && gate < WORD) begin
            return 64;
        end
        case (gate)
            SCOREBOARD: return 16064;
            ADDRESS:    return 1024;
            PIPELINE:   return 1406;
            ESTIMATE:   return 1024;
            MASK:       return 576;
            DIVISION:   return 4224;
            ROTATION:   return 256;
            FEEDBACK:   return 256;
            COUNTER:    return 37067;
            default:    return -1;
        endcase
    endfunction

    localparam int WORD_FIGURE = 23552;

    // ------------------------------------------------------------------------
    // Gate trace
    // ------------------------------------------------------------------------
    // The inputs of a cycle are sampled at its falling edge, and the gates
    // one nanosecond after the rising edge that ends it, while an open
    // gate's clock is high.
    localparam int TRACE = 200000;

    typedef struct packed {
        logic        reset;
        logic        issue;
        logic [14:0] tag;
        logic        identity;
        logic        divide;
        logic [1:0]  read;
        logic [7:0]  address;
        logic        rotation_write;
        logic        feedback_write;
        logic        start;
        logic        done;
    } trace_t;

    trace_t           trace     [TRACE];
    logic [GATES-1:0] opened    [TRACE];
    int               traced = 0;

    initial begin
        forever begin
            @(negedge clk);
            if (traced < TRACE) begin
                trace[traced].reset          = !rst_n;
                trace[traced].issue          = dut.u_cordic.in_valid;
                trace[traced].tag            = dut.u_cordic.in_tag;
                trace[traced].identity       = dut.state.name() == "UNIT";
                trace[traced].divide         = dut.state.name() == "DIVIDE";
                trace[traced].read           = {est1_rd_en, est0_rd_en};
                trace[traced].address        = est1_rd_en ? est1_rd_addr : est0_rd_addr;
                trace[traced].rotation_write = rot_wr_en != 2'b00;
                trace[traced].feedback_write = fb_wr_en != 2'b00;
                trace[traced].start          = est_start;
                trace[traced].done           = set_done;
            end
            @(posedge clk);
            #1;
            if (traced < TRACE) begin
                opened[traced] = gate_clock;
                traced++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Operation schedule
    // ------------------------------------------------------------------------
    // Forward events in order: level, column, pivot row (-1 for a phase
    // event) and the row that is made real or zeroed
    localparam int EVENT_LEVEL  [16] = '{0, 0, 0, 0, 1, 1, 2, 3, 3, 3, 4, 5, 6, 6, 7, 8};
    localparam int EVENT_COLUMN [16] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 3};
    localparam int EVENT_PIVOT  [16] = '{-1, -1, -1, -1, 0, 2, 0, -1, -1, -1, 1, 1, -1, -1, 2, -1};
    localparam int EVENT_ROW    [16] = '{0, 1, 2, 3, 1, 3, 2, 1, 2, 3, 2, 3, 2, 3, 3, 3};

    localparam int FORWARD_OPERATIONS = 64;
    localparam int OPERATIONS         = 152;

    // {vectoring, event, x location, y location} of each operation of a subband
    logic [14:0] schedule [OPERATIONS];
    int          scheduled;

    function automatic logic [4:0] location(input int row, input int column, input int part);
        return 5'(8 * row + 2 * column + part);
    endfunction

    function automatic void add_vectoring(input int event_number);
        int row    = EVENT_ROW[event_number];
        int column = EVENT_COLUMN[event_number];
        int pivot  = EVENT_PIVOT[event_number];
        if (pivot < 0) begin
            schedule[scheduled] = {1'b1, 4'(event_number), location(row, column, 0), location(row, column, 1)};
        end else begin
            schedule[scheduled] = {1'b1, 4'(event_number), location(pivot, column, 0), location(row, column, 0)};
        end
        scheduled++;
    endfunction

    function automatic void add_rotations(input int event_number, input int first_column);
        int row   = EVENT_ROW[event_number];
        int pivot = EVENT_PIVOT[event_number];
        for (int column = first_column; column < 4; column++) begin
            if (pivot < 0) begin
                schedule[scheduled] = {1'b0, 4'(event_number), location(row, column, 0), location(row, column, 1)};
                scheduled++;
            end else begin
                for (int part = 0; part < 2; part++) begin
                    schedule[scheduled] = {1'b0, 4'(event_number), location(pivot, column, part),
                                           location(row, column, part)};
                    scheduled++;
                end
            end
        end
    endfunction

    // Forward levels put the vectorings of their events ahead of the
    // rotations right of the pivot. Reverse levels turn all four columns.
    function automatic void build_schedule();
        scheduled = 0;
        for (int level = 0; level < 9; level++) begin
            for (int e = 0; e < 16; e++) begin
                if (EVENT_LEVEL[e] == level) begin
                    add_vectoring(e);
                end
            end
            for (int e = 0; e < 16; e++) begin
                if (EVENT_LEVEL[e] == level) begin
                    add_rotations(e, EVENT_COLUMN[e] + 1);
                end
            end
        end
        for (int level = 8; level >= 0; level--) begin
            for (int e = 0; e < 16; e++) begin
                if (EVENT_LEVEL[e] == level) begin
                    add_rotations(e, 0);
                end
            end
        end
    endfunction

    // Estimate word w holds entries 2w and 2w+1 of H, and entry e goes to
    // the complex value 4 * (e % 4) + e / 4 of A = H^H
    function automatic bit loads_word(input int word, input int register);
        for (int entry = 2 * word; entry < 2 * word + 2; entry++) begin
            if (register / 2 == 4 * (entry % 4) + entry / 4) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Gate checks
    // ------------------------------------------------------------------------
    int  operation [TRACE];
    int  read_kind [TRACE];
    bit  in_set    [TRACE];

    localparam int SCAN_READ = 1;
    localparam int LOAD_READ = 2;

    function automatic bit issued(input int t);
        return t >= 0 && t < traced && trace[t].issue;
    endfunction

    function automatic bit reading(input int t);
        return t >= 0 && t < traced && trace[t].read != 2'b00;
    endfunction

    function automatic bit read_of(input int t, input int kind);
        return t >= 0 && t < traced && read_kind[t] == kind;
    endfunction

    function automatic string gate_state(input logic open);
        if (open === 1'b1) begin
            return "open";
        end else if (open === 1'b0) begin
            return "closed";
        end
        return "unknown";
    endfunction

    function automatic string group_count(input int counts [GATES], input int first, input int number);
        int low  = counts[first];
        int high = counts[first];
        for (int g = first; g < first + number; g++) begin
            low  = counts[g] < low ? counts[g] : low;
            high = counts[g] > high ? counts[g] : high;
        end
        return low == high ? $sformatf("%0d each", low) : $sformatf("%0d to %0d", low, high);
    endfunction

    task automatic check_set_counts(input int set, input int counts [GATES]);
        int words = 0;
        for (int g = WORD; g < ADDRESS; g++) begin
            words += counts[g];
        end
        $display("set %0d gate openings: stages %s, gain %0d, output %0d, operation %0d, scoreboard %0d", set,
                 group_count(counts, 0, 17), counts[GAIN], counts[OUTPUT], counts[OPERATION], counts[SCOREBOARD]);
        $display("set %0d gate openings: angles %s, words %0d, estimate address %0d, read pipeline %0d", set,
                 group_count(counts, ANGLE, 16), words, counts[ADDRESS], counts[PIPELINE]);
        $display("set %0d gate openings: estimate word %0d, exponent mask %0d, division %0d, rotation words %0d",
                 set, counts[ESTIMATE], counts[MASK], counts[DIVISION], counts[ROTATION]);
        $display("set %0d gate openings: feedback word %0d, set counter %0d", set, counts[FEEDBACK],
                 counts[COUNTER]);
        for (int g = 0; g < GATES; g++) begin
            if ((g < WORD || g >= ADDRESS) && counts[g] != gate_figure(g)) begin
                fail($sformatf("set %0d: %s gate opens %0d times, the schedule gives %0d", set, gate_name(g),
                       counts[g], gate_figure(g)));
            end
        end
        if (words != WORD_FIGURE) begin
            fail($sformatf("set %0d: word gates open %0d times, the schedule gives %0d", set, words, WORD_FIGURE));
        end
    endtask

    task automatic check_gates();
        logic [GATES-1:0] expected;
        logic [14:0]      result;
        int               reads [2][256];
        int               issues = 0;
        int               sets = 0;
        int               differ = 0;
        int               reported = 0;
        int               idle = 0;
        int               counts [GATES];
        int               division_start = 0;
        int               divisions = 0;
        bit               active = 1'b0;

        build_schedule();
        if (scheduled != OPERATIONS) begin
            fail($sformatf("schedule of %0d operations", scheduled));
        end

        // Operations by their place in the subband, and reads by kind
        for (int t = 0; t < traced; t++) begin
            operation[t] = -1;
            read_kind[t] = 0;
            if (trace[t].start) begin
                issues = 0;
                foreach (reads[h, a]) begin
                    reads[h][a] = 0;
                end
            end
            if (trace[t].issue) begin
                operation[t] = issues % OPERATIONS;
                if (trace[t].tag !== schedule[operation[t]] && reported < 8) begin
                    $display("cycle %0d: operation %0d of subband %0d is %h, the schedule gives %h", t,
                             operation[t], issues / OPERATIONS, trace[t].tag, schedule[operation[t]]);
                    reported++;
                end
                issues++;
            end
            if (trace[t].read != 2'b00) begin
                int half = int'(trace[t].read[1]);
                reads[half][trace[t].address]++;
                read_kind[t] = reads[half][trace[t].address];
            end
            if (t + 1 < traced && trace[t + 1].start) begin
                active = 1'b1;
            end
            in_set[t] = active;
            if (t + 1 < traced && trace[t + 1].done) begin
                active = 1'b0;
                if (issues != 64 * OPERATIONS) begin
                    fail($sformatf("%0d operations in a set, the schedule gives %0d", issues, 64 * OPERATIONS));
                end
            end
        end
        if (reported != 0) begin
            fail("operations issued out of the schedule");
        end

        // Division runs of 66 cycles, each feedback word loaded in the
        // cycle that finishes its last part
        for (int t = 0; t < traced; t++) begin
            if (trace[t].divide && (t == 0 || !trace[t - 1].divide)) begin
                division_start = t;
            end
            if (trace[t].divide && (t + 1 == traced || !trace[t + 1].divide)) begin
                int    loads = 0;
                bit    misplaced = 1'b0;
                string offsets = "";
                divisions++;
                for (int d = division_start; d <= t && d + 1 < traced; d++) begin
                    if (trace[d + 1].feedback_write) begin
                        int offset = d - division_start;
                        loads++;
                        offsets = {offsets, $sformatf(" %0d", offset)};
                        misplaced |= offset != 21 && offset != 32 && offset != 54 && offset != 65;
                    end
                end
                if (t - division_start + 1 != 66 || loads != 4 || misplaced) begin
                    fail($sformatf("division at cycle %0d runs %0d cycles with feedback loads at%s", division_start,
                                   t - division_start + 1, offsets));
                end
            end
        end
        if (divisions != 128) begin
            fail($sformatf("%0d divisions, the schedule gives 128", divisions));
        end

        // Each gate against the schedule, cycle by cycle
        counts = '{default: 0};
        reported = 0;
        for (int t = 0; t + 1 < traced; t++) begin
            expected = '0;

            // CORDIC pipeline behind each issue
            for (int n = 0; n <= 16; n++) begin
                expected[n] = issued(t - n);
            end
            expected[GAIN]   = issued(t - 17);
            expected[OUTPUT] = issued(t - 18);

            // The next operation loads with each issue but the last of a
            // pass, and the first of a pass in the cycle before its issue
            expected[OPERATION] = issued(t) && operation[t] != FORWARD_OPERATIONS - 1
                                            && operation[t] != OPERATIONS - 1
                               || issued(t + 1) && (operation[t + 1] == 0 || operation[t + 1] == FORWARD_OPERATIONS);
            expected[SCOREBOARD] = trace[t].reset || issued(t) || issued(t - 19);

            // Results write the matrix, and vectorings their event's angle
            if (issued(t - 19)) begin
                result = schedule[operation[t - 19]];
                if (result[14]) begin
                    expected[ANGLE + int'(result[13:10])] = 1'b1;
                end
                expected[WORD + int'(result[9:5])] = 1'b1;
                expected[WORD + int'(result[4:0])] = 1'b1;
            end
            if (trace[t].identity) begin
                expected[WORD +: 32] = '1;
            end
            if (read_of(t - 4, LOAD_READ)) begin
                for (int r = 0; r < 32; r++) begin
                    if (loads_word(int'(trace[t - 4].address[2:0]), r)) begin
                        expected[WORD + r] = 1'b1;
                    end
                end
            end

            // Estimate reads: address, four pipeline stages, read data
            expected[ADDRESS]  = reading(t + 1);
            expected[PIPELINE] = reading(t + 1) || reading(t) || reading(t - 1) || reading(t - 2);
            expected[ESTIMATE] = reading(t - 3);
            expected[MASK]     = read_of(t + 1, SCAN_READ) && trace[t + 1].address[2:0] == 3'd0
                              || read_of(t - 4, SCAN_READ);

            // Coefficients and the set counter
            expected[DIVISION] = trace[t].divide;
            expected[ROTATION] = trace[t + 1].rotation_write;
            expected[FEEDBACK] = trace[t + 1].feedback_write;
            expected[COUNTER]  = trace[t].reset || in_set[t];

            if (opened[t] !== expected) begin
                differ++;
                for (int g = 0; g < GATES; g++) begin
                    if (opened[t][g] !== expected[g] && reported < 12) begin
                        $display("cycle %0d: %s gate %s, the schedule has it %s", t, gate_name(g),
                                 gate_state(opened[t][g]), gate_state(expected[g]));
                        reported++;
                    end
                end
            end
            if (!in_set[t] && !trace[t].reset) begin
                idle++;
            end

            if (in_set[t]) begin
                for (int g = 0; g < GATES; g++) begin
                    counts[g] += int'(opened[t][g] === 1'b1);
                end
                if (!in_set[t + 1]) begin
                    check_set_counts(sets, counts);
                    counts = '{default: 0};
                    sets++;
                end
            end
        end

        $display("gate schedule: %0d cycles compared, %0d of them between sets, %0d differ", traced - 1, idle, differ);
        if (differ != 0) begin
            fail($sformatf("clock gates differ from the schedule in %0d cycles", differ));
        end
        if (sets != 2) begin
            fail($sformatf("gate openings counted for %0d sets", sets));
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic compare_set(input int set, input int bank);
        int mismatches = 0;
        for (int a = 0; a < 256; a++) begin
            if (rot0_mem[bank][a] !== vector(set, ROT0 + a)) begin
                if (mismatches < 8) begin
                    $display("set %0d rot0[%0d] = %h, expected %h", set, a, rot0_mem[bank][a], vector(set, ROT0 + a));
                end
                mismatches++;
            end
            if (rot1_mem[bank][a] !== vector(set, ROT1 + a)) begin
                if (mismatches < 8) begin
                    $display("set %0d rot1[%0d] = %h, expected %h", set, a, rot1_mem[bank][a], vector(set, ROT1 + a));
                end
                mismatches++;
            end
            if (fb_mem[bank][a] !== vector(set, FB + a)) begin
                if (mismatches < 8) begin
                    $display("set %0d fb[%0d] = %h, expected %h", set, a, fb_mem[bank][a], vector(set, FB + a));
                end
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("set %0d: %0d words differ from the model", set, mismatches));
        end
    endtask

    task automatic load_half(input int set, input int half);
        for (int a = 0; a < 256; a++) begin
            est_mem[half][a] = vector(set, (half == 0 ? EST0 : EST1) + a);
        end
    endtask

    int   start_cycle;
    int   done_cycle;
    int   cycle = 0;
    int   set_number = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic run_set(input int set, input int bank);
        q_sat_count  = 0;
        fb_sat_count = 0;
        rot_writes[bank] = 0;
        fb_writes[bank]  = 0;
        expected_bank    = bank[0];
        @(posedge clk iff est_start);
        if (set != 0 && cycle - done_cycle < 5) begin
            fail("set taken within the holdoff after set_done");
        end
        start_cycle = cycle;
        if (!engine_busy) begin
            fail("engine_busy low with est_start");
        end
        est_set_ready <= 1'b0;
        fork
            begin
                @(posedge clk iff est_half_done[0]);
                released[0] = 1'b1;
                @(negedge clk);
                if (set == 0) begin
                    load_half(1, 0);
                end
                @(posedge clk iff est_half_done[1]);
                released[1] = 1'b1;
                @(negedge clk);
                if (set == 0) begin
                    load_half(1, 1);
                end
            end
            begin
                @(posedge clk iff set_done);
                done_cycle = cycle;
            end
        join
        released = 2'b00;
        if (set_cycles != 32'(done_cycle - start_cycle)) begin
            fail($sformatf("set_cycles %0d, measured %0d", set_cycles, done_cycle - start_cycle));
        end
        if (rot_writes[bank] != 256 || fb_writes[bank] != 256) begin
            fail($sformatf("set %0d: %0d rotation and %0d feedback writes", set, rot_writes[bank], fb_writes[bank]));
        end
        if (q_sat_count != int'(vector(set, FLAG)[47:24]) || fb_sat_count != int'(vector(set, FLAG)[23:0])) begin
            fail($sformatf("set %0d: q_sat %0d fb_sat %0d pulses, expected %0d %0d", set, q_sat_count, fb_sat_count,
                   vector(set, FLAG)[47:24], vector(set, FLAG)[23:0]));
        end
        compare_set(set, bank);
        $display("FIGURE set_cycles %0d", set_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        load_half(0, 0);
        load_half(0, 1);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        // a ready set waits for a free shadow bank
        est_set_ready <= 1'b1;
        repeat (30) @(posedge clk);
        if (engine_busy || est_start) begin
            fail("engine started without a free shadow bank");
        end
        // Inputs change after the falling edge, since the latch of a clock
        // gate has closed by the rising edge at which the flops sample them
        @(negedge clk);
        shadow_free <= 1'b1;
        run_set(0, 0);

        // the sequencer swaps at once, and the next set is already waiting
        est_set_ready <= 1'b1;
        @(posedge clk);
        shadow_bank <= 1'b1;
        run_set(1, 1);
        if (engine_busy) begin
            fail("engine_busy high after set_done");
        end
        compare_set(0, 0);

        // idle after the set
        repeat (40) @(posedge clk);
        check_gates();

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        repeat (200000) @(posedge clk);
        fail("watchdog");
        check_gates();
        $display("BENCH FAIL");
        $finish;
    end

endmodule
