// ---------------------------------------------------------------------------
// datapath_tb.sv    Datapath unit bench against the model's vectors
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module datapath_tb;

    parameter int ROT_MACS = 2;

    localparam int SETS    = 3;
    localparam int SYMBOLS = 6;
    localparam int SLOT    = 16 / ROT_MACS;
    localparam int TIMEOUT = 120000;

    // -----------------------------------------------------------------------
    // Clock and reset
    // -----------------------------------------------------------------------
    logic clk;
    logic rst_n;
    int   cycle;
    int   beats;

    initial begin
        clk = 1'b0;
        forever begin
            #3.571 clk = ~clk;
        end
    end

    initial begin
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > TIMEOUT) begin
            $error("watchdog: %0d beats after %0d cycles", beats, cycle);
            $finish;
        end
    end

    initial begin
        cycle = 0;
    end

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------
    logic [47:0]  set_words    [SETS*768];
    logic [47:0]  symbol_words [SYMBOLS*256];
    logic [131:0] expected     [SYMBOLS*SETS*256];
    string        folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "tests/cases/datapath";
        end
        $readmemh({folder, "/sets.hex"}, set_words);
        $readmemh({folder, "/symbols.hex"}, symbol_words);
        $readmemh({folder, "/expected.hex"}, expected);
        if (expected[SYMBOLS*SETS*256-1] === 'x || set_words[SETS*768-1] === 'x) begin
            $error("vectors missing in %s", folder);
            $finish;
        end
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------
    logic [1:0]   inbuf_full;
    logic [1:0]   inbuf_release;
    logic [1:0]   inbuf_rd_en;
    logic [7:0]   inbuf_rd_addr;
    logic [47:0]  inbuf_rd_data [2];
    logic [1:0]   inbuf_wr_en;
    logic [7:0]   inbuf_wr_addr;
    logic [47:0]  inbuf_wr_data;

    logic [1:0]   fb_rd_en;
    logic [7:0]   fb_rd_addr;
    logic [47:0]  fb_rd_data [2];
    logic [1:0]   rot_rd_en;
    logic [7:0]   rot_rd_addr;
    logic [47:0]  rot0_rd_data [2];
    logic [47:0]  rot1_rd_data [2];

    logic [1:0]   coef_wr_en;
    logic [7:0]   coef_wr_addr;
    logic [47:0]  rot0_wr_data;
    logic [47:0]  rot1_wr_data;
    logic [47:0]  fb_wr_data;

    logic         out_room;
    logic         vec_start;
    logic         word_valid;
    logic         word_last;
    logic [47:0]  word_data;
    logic [47:0]  fb_data;
    logic [47:0]  rot0_data;
    logic [47:0]  rot1_data;
    logic         set_done;
    logic         shadow_free;
    logic         shadow_bank;
    logic         coef_valid;
    logic         active_bank;
    logic         swap_pending;
    logic         set_swapped;

    logic [127:0] point;
    logic [31:0]  v_next;
    logic [3:0]   v_valid;
    logic         x_push;
    logic [127:0] x_data;
    logic         x_last;
    logic         out_sat;
    logic [127:0] ifft_data;
    logic         ifft_last;
    logic         ifft_valid;
    logic         ifft_ready;
    logic         vec_sent;
    logic         test_clear;
    logic         seq_idle;
    logic         out_idle;

    thp_seq #(.ROT_MACS(ROT_MACS)) u_seq (
        .clk            (clk),
        .rst_n          (rst_n),
        .inbuf_full     (inbuf_full),
        .inbuf_release  (inbuf_release),
        .inbuf_rd_en    (inbuf_rd_en),
        .inbuf_rd_addr  (inbuf_rd_addr),
        .inbuf0_rd_data (inbuf_rd_data[0]),
        .inbuf1_rd_data (inbuf_rd_data[1]),
        .fb_rd_en       (fb_rd_en),
        .fb_rd_addr     (fb_rd_addr),
        .fba_rd_data    (fb_rd_data[0]),
        .fbb_rd_data    (fb_rd_data[1]),
        .rot_rd_en      (rot_rd_en),
        .rot_rd_addr    (rot_rd_addr),
        .rot0a_rd_data  (rot0_rd_data[0]),
        .rot0b_rd_data  (rot0_rd_data[1]),
        .rot1a_rd_data  (rot1_rd_data[0]),
        .rot1b_rd_data  (rot1_rd_data[1]),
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
        .test_clear     (test_clear),
        .idle           (seq_idle)
    );

    thp_mapper u_mapper (
        .clk        (clk),
        .scan_en    (1'b0),
        .word_valid (word_valid),
        .word_data  (word_data),
        .point      (point)
    );

    thp_cancel u_cancel (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .word_valid (word_valid),
        .point      (point),
        .fb_data    (fb_data),
        .v_next     (v_next),
        .v_valid    (v_valid)
    );

    thp_rotate #(.ROT_MACS(ROT_MACS)) u_rotate (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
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
        .rst_n      (rst_n),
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

    for (genvar b = 0; b < 2; b++) begin : g_bank
        datapath_tb_ram u_inbuf (
            .clk     (clk),
            .wr_en   (inbuf_wr_en[b]),
            .wr_addr (inbuf_wr_addr),
            .wr_data (inbuf_wr_data),
            .rd_en   (inbuf_rd_en[b]),
            .rd_addr (inbuf_rd_addr),
            .rd_data (inbuf_rd_data[b])
        );
        datapath_tb_ram u_rot0 (
            .clk     (clk),
            .wr_en   (coef_wr_en[b]),
            .wr_addr (coef_wr_addr),
            .wr_data (rot0_wr_data),
            .rd_en   (rot_rd_en[b]),
            .rd_addr (rot_rd_addr),
            .rd_data (rot0_rd_data[b])
        );
        datapath_tb_ram u_rot1 (
            .clk     (clk),
            .wr_en   (coef_wr_en[b]),
            .wr_addr (coef_wr_addr),
            .wr_data (rot1_wr_data),
            .rd_en   (rot_rd_en[b]),
            .rd_addr (rot_rd_addr),
            .rd_data (rot1_rd_data[b])
        );
        datapath_tb_ram u_fb (
            .clk     (clk),
            .wr_en   (coef_wr_en[b]),
            .wr_addr (coef_wr_addr),
            .wr_data (fb_wr_data),
            .rd_en   (fb_rd_en[b]),
            .rd_addr (fb_rd_addr),
            .rd_data (fb_rd_data[b])
        );
    end

    // -----------------------------------------------------------------------
    // Engine stand-in
    // -----------------------------------------------------------------------
    // Set c is written after a pause of engine_pause[c] cycles. Set 0 meets
    // an idle sequencer and set 1 a symbol in progress.
    int engine_pause [SETS] = '{0, 700, 7600};
    int done_cycle   [SETS];
    int sets_done;
    logic [1:0] writing;

    initial begin
        set_done     = 1'b0;
        coef_wr_en   = '0;
        coef_wr_addr = '0;
        writing      = '0;
        sets_done    = 0;
        @(posedge rst_n);
        for (int c = 0; c < SETS; c++) begin
            repeat (engine_pause[c]) @(posedge clk);
            @(posedge clk);
            while (!shadow_free) begin
                @(posedge clk);
            end
            writing[shadow_bank] <= 1'b1;
            for (int a = 0; a < 256; a++) begin
                coef_wr_en   <= shadow_bank ? 2'b10 : 2'b01;
                coef_wr_addr <= 8'(a);
                rot0_wr_data <= set_words[768*c + a];
                rot1_wr_data <= set_words[768*c + 256 + a];
                fb_wr_data   <= set_words[768*c + 512 + a];
                @(posedge clk);
            end
            coef_wr_en <= '0;
            writing    <= '0;
            set_done   <= 1'b1;
            @(posedge clk);
            set_done   <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (set_done) begin
            done_cycle[sets_done] = cycle;
            sets_done             = sets_done + 1;
        end
        if (|(writing & (rot_rd_en | fb_rd_en))) begin
            $error("read of bank %b while the engine writes it", writing);
        end
        if (|(writing & ~{shadow_bank, ~shadow_bank})) begin
            $error("engine writes the active bank");
        end
    end

    // -----------------------------------------------------------------------
    // Framer stand-in
    // -----------------------------------------------------------------------
    int   framer_pause [SYMBOLS] = '{0, 0, 0, 0, 5000, 0};
    logic [1:0] fill_done;

    initial begin
        inbuf_wr_en = '0;
        fill_done   = '0;
        @(posedge rst_n);
        for (int j = 0; j < SYMBOLS; j++) begin
            repeat (framer_pause[j]) @(posedge clk);
            @(posedge clk);
            while (inbuf_full[j % 2]) begin
                @(posedge clk);
            end
            for (int a = 0; a < 256; a++) begin
                inbuf_wr_en   <= (j % 2 == 1) ? 2'b10 : 2'b01;
                inbuf_wr_addr <= 8'(a);
                inbuf_wr_data <= symbol_words[256*j + a];
                @(posedge clk);
            end
            inbuf_wr_en      <= '0;
            fill_done[j % 2] <= 1'b1;
            @(posedge clk);
            fill_done        <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inbuf_full <= '0;
        end else begin
            inbuf_full <= (inbuf_full | fill_done) & ~inbuf_release;
        end
    end

    // -----------------------------------------------------------------------
    // Symbol starts and swaps
    // -----------------------------------------------------------------------
    // A set finished in cycle t applies to a symbol whose first read is
    // requested in cycle t+2 or later. A swap comes within three cycles of
    // the later of set_done and the last read of the symbol in progress.
    int   symbol_set [SYMBOLS];
    int   symbols_started;
    logic in_symbol;
    logic swap_wanted;
    int   swap_deadline;
    int   idle_swaps;
    int   boundary_swaps;

    initial begin
        symbols_started = 0;
        in_symbol       = 1'b0;
        swap_wanted     = 1'b0;
        swap_deadline   = 0;
        idle_swaps      = 0;
        boundary_swaps  = 0;
    end

    always @(posedge clk) begin
        if (rst_n && set_swapped) begin
            if (in_symbol || swap_deadline == 0) begin
                $error("swap in cycle %0d inside a symbol or without a set", cycle);
            end
            swap_deadline = 0;
        end
        if (swap_deadline != 0 && cycle > swap_deadline) begin
            $error("no swap by cycle %0d", swap_deadline);
            swap_deadline = 0;
        end
        if (set_done) begin
            swap_wanted = 1'b1;
            if (!in_symbol) begin
                swap_deadline = cycle + 3;
                idle_swaps    = idle_swaps + 1;
            end else begin
                boundary_swaps = boundary_swaps + 1;
            end
        end
        if (rst_n && |inbuf_rd_en && inbuf_rd_addr == 8'd0) begin
            int chosen;
            chosen = -1;
            for (int c = 0; c < sets_done; c++) begin
                if (done_cycle[c] + 2 <= cycle) begin
                    chosen = c;
                end
            end
            if (chosen < 0) begin
                $error("symbol %0d started with no set", symbols_started);
            end
            if (symbols_started < SYMBOLS) begin
                symbol_set[symbols_started] = chosen;
            end
            symbols_started = symbols_started + 1;
            in_symbol       = 1'b1;
        end
        if (rst_n && |inbuf_rd_en && inbuf_rd_addr == 8'd255) begin
            in_symbol = 1'b0;
            if (swap_wanted && swap_deadline == 0) begin
                swap_deadline = cycle + 3;
            end
        end
        if (rst_n && set_swapped) begin
            swap_wanted = 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // IFFT stand-in and checks
    // -----------------------------------------------------------------------
    // Symbols 0 and 1 see a ready IFFT for the rate figure. Symbol 2 sees a
    // long stall, the rest random back-pressure.
    // -----------------------------------------------------------------------
    // Idle outputs for the memory test
    // -----------------------------------------------------------------------
    initial begin
        test_clear = 1'b0;
    end

    always @(posedge clk) begin
        if (rst_n && seq_idle && (|inbuf_rd_en || |fb_rd_en || |rot_rd_en)) begin
            $error("sequencer idle with a read requested");
        end
        if (rst_n && out_idle && ifft_valid) begin
            $error("output idle with a beat waiting");
        end
    end

    int errors;
    int sat_seen;
    int sat_expected;
    int first_beat;
    int last_beat;
    int stall;

    initial begin
        stall        = 0;
        beats        = 0;
        errors       = 0;
        sat_seen     = 0;
        sat_expected = 0;
    end

    always @(posedge clk) begin
        if (beats < 512) begin
            ifft_ready <= 1'b1;
        end else if (beats >= 600 && stall < 120) begin
            ifft_ready <= 1'b0;
            stall      <= stall + 1;
        end else if (beats < 768) begin
            ifft_ready <= ($urandom % 8) != 0;
        end else begin
            ifft_ready <= ($urandom % 3) != 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && out_sat) begin
            sat_seen = sat_seen + 1;
        end
        if (rst_n && ifft_valid && ifft_ready) begin
            int symbol;
            int index;
            logic [131:0] want;
            symbol = beats / 256;
            index  = beats % 256;
            want   = expected[(symbol * SETS + symbol_set[symbol]) * 256 + index];
            sat_expected = sat_expected + int'(want[128]);
            if (ifft_data !== want[127:0]) begin
                errors = errors + 1;
                if (errors <= 8) begin
                    $error("symbol %0d subcarrier %0d set %0d: got %h want %h",
                           symbol, index, symbol_set[symbol], ifft_data, want[127:0]);
                end
            end
            if (ifft_last !== (index == 255)) begin
                errors = errors + 1;
                $error("ifft_last wrong at symbol %0d subcarrier %0d", symbol, index);
            end
            if (beats == 256) begin
                first_beat = cycle;
            end
            if (beats == 511) begin
                last_beat = cycle;
            end
            beats = beats + 1;
            if (beats == SYMBOLS * 256) begin
                finish();
            end
        end
    end

    task automatic finish();
        repeat (4) @(posedge clk);
        if (!seq_idle || !out_idle || !coef_valid) begin
            errors = errors + 1;
            $error("after the last beat: sequencer idle %b, output idle %b, coef_valid %b", seq_idle, out_idle,
                   coef_valid);
        end

        // The memory test start invalidates both banks
        test_clear <= 1'b1;
        @(posedge clk);
        test_clear <= 1'b0;
        @(posedge clk);
        #0.1;
        if (coef_valid || swap_pending || set_swapped) begin
            errors = errors + 1;
            $error("after test_clear: coef_valid %b, swap_pending %b, set_swapped %b", coef_valid, swap_pending,
                   set_swapped);
        end
        $display("FIGURE cycles_per_vector %0d", (last_beat - first_beat) / 255);
        $display("sets used by symbols: %0d %0d %0d %0d %0d %0d",
                 symbol_set[0], symbol_set[1], symbol_set[2], symbol_set[3], symbol_set[4], symbol_set[5]);
        if ((last_beat - first_beat) != 255 * SLOT) begin
            errors = errors + 1;
            $error("rate: %0d cycles for 255 vectors, want %0d", last_beat - first_beat, 255 * SLOT);
        end
        if (sat_seen != sat_expected) begin
            errors = errors + 1;
            $error("out_sat pulses %0d, saturated beats %0d", sat_seen, sat_expected);
        end
        $display("swaps: %0d at once, %0d at a symbol boundary", idle_swaps, boundary_swaps);
        if (symbol_set[SYMBOLS-1] != SETS - 1 || idle_swaps == 0 || boundary_swaps == 0) begin
            errors = errors + 1;
            $error("the swaps did not cover both cases");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

endmodule
