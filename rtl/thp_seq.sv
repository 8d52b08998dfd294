// ---------------------------------------------------------------------------
// thp_seq.sv    Vector slots, coefficient reads and bank swap
// ---------------------------------------------------------------------------
module thp_seq #(
    parameter int ROT_MACS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  inbuf_full,
    output logic [1:0]  inbuf_release,
    output logic [1:0]  inbuf_rd_en,
    output logic [7:0]  inbuf_rd_addr,
    input  logic [47:0] inbuf0_rd_data,
    input  logic [47:0] inbuf1_rd_data,

    output logic [1:0]  fb_rd_en,
    output logic [7:0]  fb_rd_addr,
    input  logic [47:0] fba_rd_data,
    input  logic [47:0] fbb_rd_data,

    output logic [1:0]  rot_rd_en,
    output logic [7:0]  rot_rd_addr,
    input  logic [47:0] rot0a_rd_data,
    input  logic [47:0] rot0b_rd_data,
    input  logic [47:0] rot1a_rd_data,
    input  logic [47:0] rot1b_rd_data,

    input  logic        out_room,
    output logic        vec_start,
    output logic        word_valid,
    output logic        word_last,
    output logic [47:0] word_data,
    output logic [47:0] fb_data,
    output logic [47:0] rot0_data,
    output logic [47:0] rot1_data,

    input  logic        set_done,
    output logic        shadow_free,
    output logic        shadow_bank,
    output logic        coef_valid,
    output logic        active_bank,
    output logic        swap_pending,
    output logic        set_swapped,

    input  logic        test_clear,
    output logic        idle
);

    // -----------------------------------------------------------------------
    // Slot timing
    // -----------------------------------------------------------------------
    // Phase 0 of a slot is cycle -1 of its vector, the cycle in which the
    // input-buffer read is requested. Every read of a vector falls inside
    // its own slot.
    localparam int SLOT       = 16 / ROT_MACS;
    localparam int ROT_STEP   = SLOT / 4;
    localparam int WORD_PHASE = 3;

    localparam logic [3:0] LAST_PHASE = 4'(SLOT - 1);

    // -----------------------------------------------------------------------
    // Bank state
    // -----------------------------------------------------------------------
    logic [1:0] bank_valid;
    logic [1:0] drain;

    // The checks wait for one edge after reset, so that the unknown reset
    // at the first edge of a four-state simulation skips them.
    logic       checks_on;
    logic       swap_now;
    logic       shadow_busy;

    // -----------------------------------------------------------------------
    // Vector start
    // -----------------------------------------------------------------------
    logic       running;
    logic [3:0] phase;
    logic [7:0] next_index;
    logic [7:0] vec_index;
    logic       vec_bank;
    logic       symbol_bank;
    logic       read_buffer;

    logic       slot_end;
    logic       first;
    logic       bank_ready;
    logic       start;
    logic       start_bank;

    assign slot_end   = ~running | (phase == LAST_PHASE);
    assign first      = (next_index == 8'd0);
    assign swap_now   = swap_pending & first;
    assign bank_ready = ~first | bank_valid[active_bank] | swap_now;
    assign start      = slot_end & inbuf_full[read_buffer] & out_room & bank_ready;
    assign start_bank = first ? (active_bank ^ swap_now) : symbol_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            phase       <= '0;
            next_index  <= '0;
            vec_index   <= '0;
            vec_bank    <= 1'b0;
            symbol_bank <= 1'b0;
            read_buffer <= 1'b0;
        end else if (start) begin
            running    <= 1'b1;
            phase      <= '0;
            next_index <= next_index + 8'd1;
            vec_index  <= next_index;
            vec_bank   <= start_bank;
            if (first) begin
                symbol_bank <= start_bank;
            end
            if (next_index == 8'd255) begin
                read_buffer <= ~read_buffer;
            end
        end else if (slot_end) begin
            running <= 1'b0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Read requests
    // -----------------------------------------------------------------------
    // Requests are registered on their way to the macros. Feedback words are
    // read in the order 2, 0, 1, 3 to match the order of the products.
    logic       next_running;
    logic [3:0] next_phase;
    logic [7:0] next_vec_index;
    logic       next_vec_bank;
    logic       fb_issue;
    logic [1:0] fb_word;
    logic       rot_issue;
    logic [1:0] rot_word;

    assign next_running   = start | (running & (phase != LAST_PHASE));
    assign next_phase     = start ? 4'd0 : phase + 4'd1;
    assign next_vec_index = start ? next_index : vec_index;
    assign next_vec_bank  = start ? start_bank : vec_bank;

    always_comb begin
        fb_issue = next_running;
        case (next_phase)
            4'd0:    fb_word = 2'd2;
            4'd1:    fb_word = 2'd0;
            4'd2:    fb_word = 2'd1;
            4'd4:    fb_word = 2'd3;
            default: begin
                fb_word  = 2'd0;
                fb_issue = 1'b0;
            end
        endcase
    end

    always_comb begin
        rot_issue = 1'b0;
        rot_word  = 2'd0;
        for (int k = 0; k < 4; k++) begin
            if (next_running && next_phase == 4'(1 + ROT_STEP * k)) begin
                rot_issue = 1'b1;
                rot_word  = 2'(k);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inbuf_rd_en   <= '0;
            inbuf_rd_addr <= '0;
            fb_rd_en      <= '0;
            fb_rd_addr    <= '0;
            rot_rd_en     <= '0;
            rot_rd_addr   <= '0;
            inbuf_release <= '0;
            vec_start     <= 1'b0;
            word_valid    <= 1'b0;
            word_last     <= 1'b0;
        end else begin
            inbuf_rd_en   <= {start & read_buffer, start & ~read_buffer};
            inbuf_rd_addr <= next_vec_index;
            fb_rd_en      <= {fb_issue & next_vec_bank, fb_issue & ~next_vec_bank};
            fb_rd_addr    <= {next_vec_index[7:2], fb_word};
            rot_rd_en     <= {rot_issue & next_vec_bank, rot_issue & ~next_vec_bank};
            rot_rd_addr   <= {next_vec_index[7:2], rot_word};
            inbuf_release <= inbuf_rd_en & {2{inbuf_rd_addr == 8'd255}};
            vec_start     <= start;
            word_valid    <= next_running & (next_phase == 4'(WORD_PHASE));
            word_last     <= next_running & (next_phase == 4'(WORD_PHASE)) & (next_vec_index == 8'd255);
        end
    end

    // -----------------------------------------------------------------------
    // Read data selects
    // -----------------------------------------------------------------------
    // A select follows the macro whose read completes, three cycles after
    // the request, and holds until the next one does.
    logic [1:0] inbuf_pending;
    logic [1:0] inbuf_source;
    logic [1:0] fb_pending;
    logic [1:0] fb_source;
    logic [1:0] rot_pending;
    logic [1:0] rot_source;
    logic       inbuf_select;
    logic       fb_select;
    logic       rot_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inbuf_pending <= '0;
            inbuf_source  <= '0;
            fb_pending    <= '0;
            fb_source     <= '0;
            rot_pending   <= '0;
            rot_source    <= '0;
            inbuf_select  <= 1'b0;
            fb_select     <= 1'b0;
            rot_select    <= 1'b0;
        end else begin
            inbuf_pending <= {inbuf_pending[0], |inbuf_rd_en};
            inbuf_source  <= {inbuf_source[0], inbuf_rd_en[1]};
            fb_pending    <= {fb_pending[0], |fb_rd_en};
            fb_source     <= {fb_source[0], fb_rd_en[1]};
            rot_pending   <= {rot_pending[0], |rot_rd_en};
            rot_source    <= {rot_source[0], rot_rd_en[1]};
            if (inbuf_pending[1]) begin
                inbuf_select <= inbuf_source[1];
            end
            if (fb_pending[1]) begin
                fb_select <= fb_source[1];
            end
            if (rot_pending[1]) begin
                rot_select <= rot_source[1];
            end
        end
    end

    assign word_data = inbuf_select ? inbuf1_rd_data : inbuf0_rd_data;
    assign fb_data   = fb_select ? fbb_rd_data : fba_rd_data;
    assign rot0_data = rot_select ? rot0b_rd_data : rot0a_rd_data;
    assign rot1_data = rot_select ? rot1b_rd_data : rot1a_rd_data;

    // -----------------------------------------------------------------------
    // Bank swap
    // -----------------------------------------------------------------------
    // A finished set swaps in when no symbol is in progress, which is also
    // how the first set after reset becomes active.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank  <= 1'b0;
            bank_valid   <= '0;
            swap_pending <= 1'b0;
            set_swapped  <= 1'b0;
        end else begin
            set_swapped <= swap_now & ~test_clear;
            // The memory test leaves both banks invalid, as a reset does
            if (test_clear) begin
                bank_valid   <= '0;
                swap_pending <= 1'b0;
            end else if (swap_now) begin
                active_bank  <= ~active_bank;
                bank_valid   <= active_bank ? 2'b01 : 2'b10;
                swap_pending <= 1'b0;
            end else if (set_done) begin
                swap_pending <= 1'b1;
            end
        end
    end

    assign coef_valid  = |bank_valid;

    // No vector in flight and no read outstanding
    assign idle = ~running & ~(|inbuf_rd_en) & ~(|fb_rd_en) & ~(|rot_rd_en)
                & ~(|inbuf_pending) & ~(|fb_pending) & ~(|rot_pending);
    assign shadow_bank = ~active_bank;

    // -----------------------------------------------------------------------
    // Shadow release
    // -----------------------------------------------------------------------
    // The shadow goes to the engine four cycles after its last read request,
    // one cycle after that read has completed.
    assign shadow_busy = (running & (vec_bank != active_bank))
                       | (|(fb_rd_en & {~active_bank, active_bank}))
                       | (|(rot_rd_en & {~active_bank, active_bank}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain       <= 2'd3;
            shadow_free <= 1'b0;
            checks_on   <= 1'b0;
        end else begin
            if (shadow_busy | swap_now) begin
                drain <= 2'd0;
            end else if (drain != 2'd3) begin
                drain <= drain + 2'd1;
            end
            shadow_free <= (drain == 2'd3) & ~shadow_busy & ~swap_now & ~swap_pending & ~set_done;
            checks_on   <= 1'b1;
            if (checks_on) begin
                assert (!(set_done && swap_pending));
                assert (!(start && running && phase != LAST_PHASE));
            end
        end
    end

endmodule
