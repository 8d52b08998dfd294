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
        $display("BENCH FAIL");
        $finish;
    end

endmodule
