// ---------------------------------------------------------------------------
// thp_factor.sv    Factorization engine, QR by Givens rotations
// ---------------------------------------------------------------------------
module thp_factor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        est_set_ready,
    output logic        est_start,
    output logic [1:0]  est_half_done,
    output logic        est0_rd_en,
    output logic [7:0]  est0_rd_addr,
    input  logic [47:0] est0_rd_data,
    output logic        est1_rd_en,
    output logic [7:0]  est1_rd_addr,
    input  logic [47:0] est1_rd_data,

    input  logic        shadow_free,
    input  logic        shadow_bank,
    output logic        set_done,
    output logic [1:0]  rot_wr_en,
    output logic [7:0]  rot_wr_addr,
    output logic [47:0] rot0_wr_data,
    output logic [47:0] rot1_wr_data,
    output logic [1:0]  fb_wr_en,
    output logic [7:0]  fb_wr_addr,
    output logic [47:0] fb_wr_data,

    output logic        engine_busy,
    output logic [31:0] set_cycles,
    output logic        fb_sat,
    output logic        q_sat
);

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------
    localparam int WIDTH      = 20;
    localparam int FRACTION   = 17;
    localparam int ITERATIONS = 16;
    localparam int TAG_WIDTH  = 15;
    localparam int HOLDOFF    = 4;

    typedef enum logic [3:0] {
        IDLE,
        SCAN,
        GAP,
        LOAD,
        LOAD_WAIT,
        FORWARD,
        DIVIDE,
        UNIT,
        REVERSE,
        ROTATE,
        FINISH
    } state_t;

    state_t            state;
    logic              bank;
    logic [5:0]        subband;
    logic [2:0]        word;
    logic [2:0]        holdoff;
    logic [31:0]       cycle_count;

    // ------------------------------------------------------------------------
    // Register file and scoreboard
    // ------------------------------------------------------------------------
    // The words and angles are packed arrays, because each element is
    // written by a process of its own behind its gate, and an unpacked array
    // read by index would be taken for a memory
    logic [31:0][WIDTH-1:0]    regs;
    logic [31:0]               busy;
    logic [15:0][ITERATIONS:0] angles;
    logic [15:0]               angle_busy;

    // ------------------------------------------------------------------------
    // Rotation tables
    // ------------------------------------------------------------------------
    function automatic logic [3:0] level_first(input logic [3:0] level);
        case (level)
            4'd0:    level_first = 4'd0;
            4'd1:    level_first = 4'd4;
            4'd2:    level_first = 4'd6;
            4'd3:    level_first = 4'd7;
            4'd4:    level_first = 4'd10;
            4'd5:    level_first = 4'd11;
            4'd6:    level_first = 4'd12;
            4'd7:    level_first = 4'd14;
            default: level_first = 4'd15;
        endcase
    endfunction

    function automatic logic [1:0] level_last(input logic [3:0] level);
        case (level)
            4'd0:    level_last = 2'd3;
            4'd1:    level_last = 2'd1;
            4'd3:    level_last = 2'd2;
            4'd6:    level_last = 2'd1;
            default: level_last = 2'd0;
        endcase
    endfunction

    function automatic logic [1:0] level_column(input logic [3:0] level);
        case (level)
            4'd0, 4'd1, 4'd2: level_column = 2'd0;
            4'd3, 4'd4, 4'd5: level_column = 2'd1;
            4'd6, 4'd7:       level_column = 2'd2;
            default:          level_column = 2'd3;
        endcase
    endfunction

    function automatic logic level_givens(input logic [3:0] level);
        case (level)
            4'd1, 4'd2, 4'd4, 4'd5, 4'd7: level_givens = 1'b1;
            default:                      level_givens = 1'b0;
        endcase
    endfunction

    // Pivot row p and zeroed row i, {p, i}
    function automatic logic [3:0] level_rows(input logic [3:0] level, input logic [1:0] number);
        case (level)
            4'd1:    level_rows = number[0] ? 4'b10_11 : 4'b00_01;
            4'd2:    level_rows = 4'b00_10;
            4'd4:    level_rows = 4'b01_10;
            4'd5:    level_rows = 4'b01_11;
            4'd7:    level_rows = 4'b10_11;
            default: level_rows = {2'd0, level_column(level) + number};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Operation generator
    // ------------------------------------------------------------------------
    logic        gen_active;
    logic        gen_reverse;
    logic [3:0]  gen_level;
    logic [1:0]  gen_number;
    logic [1:0]  gen_column;
    logic        gen_part;
    logic        gen_vector;

    logic        next_givens;
    logic [1:0]  next_first_column;
    logic [3:0]  next_rows;
    logic [1:0]  next_column;
    logic        next_vectoring;
    logic [3:0]  next_event;
    logic [4:0]  next_loc_x;
    logic [4:0]  next_loc_y;

    assign next_givens       = level_givens(gen_level);
    assign next_first_column = level_column(gen_level);
    assign next_rows         = level_rows(gen_level, gen_number);
    assign next_vectoring    = gen_vector && !gen_reverse;
    assign next_column       = next_vectoring ? next_first_column : gen_column;
    assign next_event        = level_first(gen_level) + {2'd0, gen_number};

    always_comb begin
        if (next_givens) begin
            next_loc_x = {next_rows[3:2], next_column, gen_part};
            next_loc_y = {next_rows[1:0], next_column, gen_part};
        end else begin
            next_loc_x = {next_rows[1:0], next_column, 1'b0};
            next_loc_y = {next_rows[1:0], next_column, 1'b1};
        end
    end

    logic        op_valid;
    logic        op_vectoring;
    logic [3:0]  op_event;
    logic [4:0]  op_loc_x;
    logic [4:0]  op_loc_y;
    logic        issue;
    logic        op_load;
    logic        pass_start;
    logic        pass_reverse;

    assign issue   = op_valid && !busy[op_loc_x] && !busy[op_loc_y] && (op_vectoring || !angle_busy[op_event]);
    assign op_load = gen_active && (!op_valid || issue);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else if (op_load) begin
            op_valid <= 1'b1;
        end else if (issue) begin
            op_valid <= 1'b0;
        end
    end

    logic op_clk;

    thp_clock_gate u_op_gate (
        .clk       (clk),
        .enable    (op_load),
        .scan_en   (scan_en),
        .gated_clk (op_clk)
    );

    always_ff @(posedge op_clk) begin
        op_vectoring <= next_vectoring;
        op_event     <= next_event;
        op_loc_x     <= next_loc_x;
        op_loc_y     <= next_loc_y;
    end

    // Forward levels run 0 to 8, vectoring of every event first, then the
    // rotations of the columns right of the pivot. Reverse levels run 8 to 0
    // over the four columns of the identity.
    logic last_number;
    logic last_part;

    assign last_number = gen_number == level_last(gen_level);
    assign last_part   = !next_givens || gen_part;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_active  <= 1'b0;
            gen_reverse <= 1'b0;
            gen_level   <= 4'd0;
            gen_number  <= 2'd0;
            gen_column  <= 2'd0;
            gen_part    <= 1'b0;
            gen_vector  <= 1'b0;
        end else if (pass_start) begin
            gen_active  <= 1'b1;
            gen_reverse <= pass_reverse;
            gen_level   <= pass_reverse ? 4'd8 : 4'd0;
            gen_number  <= 2'd0;
            gen_column  <= 2'd0;
            gen_part    <= 1'b0;
            gen_vector  <= !pass_reverse;
        end else if (op_load) begin
            if (next_vectoring) begin
                if (!last_number) begin
                    gen_number <= gen_number + 2'd1;
                end else if (next_first_column == 2'd3) begin
                    gen_active <= 1'b0;
                end else begin
                    gen_number <= 2'd0;
                    gen_vector <= 1'b0;
                    gen_column <= next_first_column + 2'd1;
                end
            end else if (!last_part) begin
                gen_part <= 1'b1;
            end else begin
                gen_part <= 1'b0;
                if (gen_column != 2'd3) begin
                    gen_column <= gen_column + 2'd1;
                end else if (!last_number) begin
                    gen_number <= gen_number + 2'd1;
                    gen_column <= gen_reverse ? 2'd0 : next_first_column + 2'd1;
                end else if (gen_reverse) begin
                    gen_number <= 2'd0;
                    gen_column <= 2'd0;
                    if (gen_level == 4'd0) begin
                        gen_active <= 1'b0;
                    end else begin
                        gen_level <= gen_level - 4'd1;
                    end
                end else begin
                    gen_number <= 2'd0;
                    gen_column <= 2'd0;
                    gen_vector <= 1'b1;
                    gen_level  <= gen_level + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC
    // ------------------------------------------------------------------------
    logic [ITERATIONS:0]  issue_angle;
    logic                 done_valid;
    logic [WIDTH-1:0]     done_x;
    logic [WIDTH-1:0]     done_y;
    logic [ITERATIONS:0]  done_angle;
    logic [TAG_WIDTH-1:0] done_tag;
    logic                 done_vectoring;
    logic [3:0]           done_event;
    logic [4:0]           done_loc_x;
    logic [4:0]           done_loc_y;

    // The reverse pass turns back every micro-rotation. The 180 degree
    // pre-rotation is its own inverse and keeps its bit.
    assign issue_angle = gen_reverse ? {angles[op_event][ITERATIONS], ~angles[op_event][ITERATIONS-1:0]}
                                     : angles[op_event];

    thp_cordic #(
        .WIDTH      (WIDTH),
        .GUARD      (2),
        .ITERATIONS (ITERATIONS),
        .TAG_WIDTH  (TAG_WIDTH)
    ) u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (issue),
        .in_vectoring (op_vectoring),
        .in_angle     (issue_angle),
        .in_x         (regs[op_loc_x]),
        .in_y         (regs[op_loc_y]),
        .in_tag       ({op_vectoring, op_event, op_loc_x, op_loc_y}),
        .out_valid    (done_valid),
        .out_x        (done_x),
        .out_y        (done_y),
        .out_angle    (done_angle),
        .out_tag      (done_tag)
    );

    assign done_vectoring = done_tag[14];
    assign done_event     = done_tag[13:10];
    assign done_loc_x     = done_tag[9:5];
    assign done_loc_y     = done_tag[4:0];

    // The scoreboard changes only when an operation enters or leaves the
    // CORDIC. Its gate is open during reset, so that the reset value loads
    // in a simulation that starts with the reset low.
    logic score_clk;

    thp_clock_gate u_score_gate (
        .clk       (clk),
        .enable    (!rst_n || issue || done_valid),
        .scan_en   (scan_en),
        .gated_clk (score_clk)
    );

    always_ff @(posedge score_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= '0;
            angle_busy <= '0;
        end else begin
            for (int r = 0; r < 32; r++) begin
                if (issue && (op_loc_x == 5'(r) || op_loc_y == 5'(r))) begin
                    busy[r] <= 1'b1;
                end else if (done_valid && (done_loc_x == 5'(r) || done_loc_y == 5'(r))) begin
                    busy[r] <= 1'b0;
                end
            end
            for (int e = 0; e < 16; e++) begin
                if (issue && op_vectoring && op_event == 4'(e)) begin
                    angle_busy[e] <= 1'b1;
                end else if (done_valid && done_vectoring && done_event == 4'(e)) begin
                    angle_busy[e] <= 1'b0;
                end
            end
        end
    end

    for (genvar e = 0; e < 16; e++) begin : g_angle
        logic angle_clk;

        thp_clock_gate u_gate (
            .clk       (clk),
            .enable    (done_valid && done_vectoring && done_event == 4'(e)),
            .scan_en   (scan_en),
            .gated_clk (angle_clk)
        );

        always_ff @(posedge angle_clk) begin
            angles[e] <= done_angle;
        end
    end

    logic pass_idle;

    assign pass_idle = !gen_active && !op_valid && busy == '0;

    // ------------------------------------------------------------------------
    // Estimate reads
    // ------------------------------------------------------------------------
    logic              read_en;
    logic [1:0]        half_read;
    logic              read_load;
    logic [2:0]        read_word;
    logic [3:0]        pipe_valid;
    logic [3:0]        pipe_load;
    logic [3:0]        pipe_half;
    logic [2:0]        pipe_word [4];
    logic              est_valid;
    logic              est_load;
    logic [2:0]        est_word;
    logic [47:0]       est_data;
    logic [10:0]       mask;
    logic [3:0]        shift;

    // The next subband's exponent scan runs under the reverse pass
    logic        prefetch;
    logic [3:0]  prefetch_count;
    logic [5:0]  read_subband;

    assign prefetch     = state == REVERSE && !prefetch_count[3] && subband != 6'd63;
    assign read_en      = state == SCAN || state == LOAD || prefetch;
    assign read_load    = state == LOAD;
    assign read_word    = prefetch ? prefetch_count[2:0] : word;
    assign read_subband = prefetch ? subband + 6'd1 : subband;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_count <= 4'd0;
        end else if (state == UNIT) begin
            prefetch_count <= 4'd0;
        end else if (prefetch) begin
            prefetch_count <= prefetch_count + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est0_rd_en    <= 1'b0;
            est1_rd_en    <= 1'b0;
            est_half_done <= 2'b00;
            half_read     <= 2'b00;
            pipe_valid    <= 4'b0000;
            est_valid     <= 1'b0;
        end else begin
            est0_rd_en    <= read_en && !read_subband[5];
            est1_rd_en    <= read_en && read_subband[5];
            half_read     <= 2'b00;
            if (read_load && word == 3'd7 && subband[4:0] == 5'd31) begin
                half_read[subband[5]] <= 1'b1;
            end
            est_half_done <= half_read;
            pipe_valid    <= {pipe_valid[2:0], read_en};
            est_valid     <= pipe_valid[3];
        end
    end

    logic address_clk;
    logic pipe_clk;
    logic est_clk;

    thp_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (read_en),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    thp_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (read_en || pipe_valid[2:0] != 3'b000),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    thp_clock_gate u_est_gate (
        .clk       (clk),
        .enable    (pipe_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (est_clk)
    );

    always_ff @(posedge address_clk) begin
        est0_rd_addr <= {read_subband[4:0], read_word};
        est1_rd_addr <= {read_subband[4:0], read_word};
    end

    always_ff @(posedge pipe_clk) begin
        pipe_load    <= {pipe_load[2:0], read_load};
        pipe_half    <= {pipe_half[2:0], read_subband[5]};
        pipe_word[0] <= read_word;
        pipe_word[1] <= pipe_word[0];
        pipe_word[2] <= pipe_word[1];
        pipe_word[3] <= pipe_word[2];
    end

    always_ff @(posedge est_clk) begin
        est_load <= pipe_load[3];
        est_word <= pipe_word[3];
        est_data <= pipe_half[3] ? est1_rd_data : est0_rd_data;
    end

    // Normalization: the widest component decides one left shift for all
    logic [10:0] word_mask;

    always_comb begin
        word_mask = '0;
        for (int c = 0; c < 4; c++) begin
            word_mask = word_mask | (est_data[12*c +: 11] ^ est_data[12*c+1 +: 11]);
        end
    end

    logic mask_clear;
    logic mask_clk;

    assign mask_clear = (state == SCAN && word == 3'd0) || (prefetch && prefetch_count == 4'd0);

    thp_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_clear || (est_valid && !est_load)),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (mask_clear) begin
            mask <= '0;
        end else begin
            mask <= mask | word_mask;
        end
    end

    always_ff @(posedge clk) begin
        shift <= 4'd11;
        for (int p = 0; p < 11; p++) begin
            if (mask[p]) begin
                shift <= 4'(10 - p);
            end
        end
    end

    logic [WIDTH-1:0] load_value [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [11:0]      shifted;
            logic [WIDTH-1:0] widened;
            shifted = est_data[12*c +: 12] << shift;
            widened = {{(WIDTH-1-FRACTION){shifted[11]}}, shifted, {(FRACTION-11){1'b0}}};
            load_value[c] = c[0] ? -widened : widened;
        end
    end

    // ------------------------------------------------------------------------
    // Division
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        DIV_LOAD,
        DIV_STEP,
        DIV_END
    } div_phase_t;

    div_phase_t        div_phase;
    logic [2:0]        coef;
    logic [3:0]        div_step;
    logic [24:0]       divisor1;
    logic [24:0]       divisor2;
    logic [24:0]       divisor3;
    logic [24:0]       partial_re;
    logic [24:0]       partial_im;
    logic [17:0]       quotient_re;
    logic [17:0]       quotient_im;
    logic              negative_re;
    logic              negative_im;
    logic              pivot_zero;
    logic [31:0]       previous;
    logic [3:0]        coef_rows;
    logic [WIDTH-1:0]  numerator_re;
    logic [WIDTH-1:0]  numerator_im;
    logic [WIDTH-1:0]  denominator;

    // {k, j} of b(k,j) in packing order
    always_comb begin
        case (coef)
            3'd0:    coef_rows = 4'b01_00;
            3'd1:    coef_rows = 4'b10_00;
            3'd2:    coef_rows = 4'b10_01;
            3'd3:    coef_rows = 4'b11_00;
            3'd4:    coef_rows = 4'b11_01;
            default: coef_rows = 4'b11_10;
        endcase
    end

    assign numerator_re = regs[{coef_rows[1:0], coef_rows[3:2], 1'b0}];
    assign numerator_im = regs[{coef_rows[1:0], coef_rows[3:2], 1'b1}];
    assign denominator  = regs[{coef_rows[3:2], coef_rows[3:2], 1'b0}];

    function automatic logic [24:0] magnitude(input logic [WIDTH-1:0] value);
        logic [WIDTH-1:0] positive;
        positive  = value[WIDTH-1] ? -value : value;
        magnitude = 25'(positive);
    endfunction

    // Radix-4 restoring step: {digit, next partial remainder}
    function automatic logic [26:0] divide_step(input logic [24:0] partial, input logic [24:0] one,
                                                input logic [24:0] two, input logic [24:0] three);
        logic [1:0]  digit;
        logic [22:0] remainder;
        if (partial >= three) begin
            digit     = 2'd3;
            remainder = 23'(partial - three);
        end else if (partial >= two) begin
            digit     = 2'd2;
            remainder = 23'(partial - two);
        end else if (partial >= one) begin
            digit     = 2'd1;
            remainder = 23'(partial - one);
        end else begin
            digit     = 2'd0;
            remainder = 23'(partial);
        end
        divide_step = {digit, remainder, 2'b00};
    endfunction

    // Rounds the 2^-13 quotient to s3.12 and saturates. A zero pivot gives 0.
    function automatic logic [16:0] divide_result(input logic [17:0] quotient, input logic negative,
                                                  input logic zero);
        logic        overflow;
        logic [15:0] rounded;
        logic [15:0] value;
        logic        saturated;
        rounded  = {1'b0, quotient[15:1]} + 16'(quotient[0]);
        overflow = quotient[17] || quotient[16];
        if (zero) begin
            value     = 16'd0;
            saturated = 1'b1;
        end else if (negative) begin
            value     = overflow ? 16'h8000 : -rounded;
            saturated = overflow;
        end else if (overflow || rounded[15]) begin
            value     = 16'h7FFF;
            saturated = 1'b1;
        end else begin
            value     = rounded;
            saturated = 1'b0;
        end
        divide_result = {saturated, value};
    endfunction

    logic [16:0] result_re;
    logic [16:0] result_im;
    logic [31:0] coefficient;

    assign result_re   = divide_result(quotient_re, negative_re, pivot_zero);
    assign result_im   = divide_result(quotient_im, negative_im, pivot_zero);
    assign coefficient = {result_im[15:0], result_re[15:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_phase <= DIV_LOAD;
            coef      <= 3'd0;
            div_step  <= 4'd0;
        end else if (state != DIVIDE) begin
            div_phase <= DIV_LOAD;
            coef      <= 3'd0;
            div_step  <= 4'd0;
        end else begin
            case (div_phase)
                DIV_LOAD: begin
                    div_phase <= DIV_STEP;
                    div_step  <= 4'd0;
                end
                DIV_STEP: begin
                    div_step <= div_step + 4'd1;
                    if (div_step == 4'd8) begin
                        div_phase <= DIV_END;
                    end
                end
                default: begin
                    div_phase <= DIV_LOAD;
                    coef      <= coef + 3'd1;
                end
            endcase
        end
    end

    logic divide_clk;

    thp_clock_gate u_divide_gate (
        .clk       (clk),
        .enable    (state == DIVIDE),
        .scan_en   (scan_en),
        .gated_clk (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        case (div_phase)
            DIV_LOAD: begin
                partial_re  <= magnitude(numerator_re);
                partial_im  <= magnitude(numerator_im);
                negative_re <= numerator_re[WIDTH-1];
                negative_im <= !numerator_im[WIDTH-1] && numerator_im != '0;
                pivot_zero  <= denominator[WIDTH-1] || denominator == '0;
                divisor1    <= {2'b00, denominator, 3'b000};
                divisor2    <= {1'b0, denominator, 4'b0000};
                divisor3    <= {2'b00, denominator, 3'b000} + {1'b0, denominator, 4'b0000};
                quotient_re <= '0;
                quotient_im <= '0;
            end
            DIV_STEP: begin
                {quotient_re[1:0], partial_re} <= divide_step(partial_re, divisor1, divisor2, divisor3);
                {quotient_im[1:0], partial_im} <= divide_step(partial_im, divisor1, divisor2, divisor3);
                quotient_re[17:2]              <= quotient_re[15:0];
                quotient_im[17:2]              <= quotient_im[15:0];
            end
            default: begin
                previous <= coefficient;
            end
        endcase
    end

    logic div_write;
    logic div_last;

    assign div_write = state == DIVIDE && div_phase == DIV_END && coef != 3'd0 && coef != 3'd3;
    assign div_last  = state == DIVIDE && div_phase == DIV_END && coef == 3'd5;

    // ------------------------------------------------------------------------
    // Coefficient writes
    // ------------------------------------------------------------------------
    logic [1:0]  rot_column;
    logic [47:0] rot0_word;
    logic [47:0] rot1_word;
    logic        rot_saturated;

    function automatic logic [12:0] round_q(input logic [WIDTH-1:0] value);
        logic signed [WIDTH-1:0] sum;
        logic [13:0]             rounded;
        sum     = value + WIDTH'(1 << (FRACTION - 12));
        rounded = 14'(sum >>> (FRACTION - 11));
        if (!rounded[13] && rounded[12:11] != 2'b00) begin
            round_q = {1'b1, 12'h7FF};
        end else if (rounded[13] && rounded[12:11] != 2'b11) begin
            round_q = {1'b1, 12'h800};
        end else begin
            round_q = {1'b0, rounded[11:0]};
        end
    endfunction

    always_comb begin
        logic [12:0] q_value [8];
        for (int i = 0; i < 4; i++) begin
            q_value[2*i]   = round_q(regs[{i[1:0], rot_column, 1'b0}]);
            q_value[2*i+1] = round_q(regs[{i[1:0], rot_column, 1'b1}]);
        end
        rot0_word     = {q_value[3][11:0], q_value[2][11:0], q_value[1][11:0], q_value[0][11:0]};
        rot1_word     = {q_value[7][11:0], q_value[6][11:0], q_value[5][11:0], q_value[4][11:0]};
        rot_saturated = 1'b0;
        for (int v = 0; v < 8; v++) begin
            rot_saturated = rot_saturated | q_value[v][12];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_wr_en <= 2'b00;
            fb_wr_en  <= 2'b00;
            fb_sat    <= 1'b0;
            q_sat     <= 1'b0;
        end else begin
            rot_wr_en <= 2'b00;
            fb_wr_en  <= 2'b00;
            fb_sat    <= 1'b0;
            q_sat     <= 1'b0;
            if (state == ROTATE) begin
                rot_wr_en[bank] <= 1'b1;
                q_sat           <= rot_saturated;
            end
            if (div_write) begin
                fb_wr_en[bank] <= 1'b1;
            end
            if (state == DIVIDE && div_phase == DIV_END) begin
                fb_sat <= result_re[16] || result_im[16];
            end
        end
    end

    logic rot_clk;
    logic fb_clk;

    thp_clock_gate u_rot_gate (
        .clk       (clk),
        .enable    (state == ROTATE),
        .scan_en   (scan_en),
        .gated_clk (rot_clk)
    );

    thp_clock_gate u_fb_gate (
        .clk       (clk),
        .enable    (div_write),
        .scan_en   (scan_en),
        .gated_clk (fb_clk)
    );

    always_ff @(posedge rot_clk) begin
        rot_wr_addr  <= {subband, rot_column};
        rot0_wr_data <= rot0_word;
        rot1_wr_data <= rot1_word;
    end

    always_ff @(posedge fb_clk) begin
        case (coef)
            3'd1, 3'd4: begin
                fb_wr_data <= {coefficient[15:0], previous};
            end
            default: begin
                fb_wr_data <= {coefficient, previous[31:16]};
            end
        endcase
        case (coef)
            3'd1:    fb_wr_addr <= {subband, 2'd0};
            3'd2:    fb_wr_addr <= {subband, 2'd1};
            3'd4:    fb_wr_addr <= {subband, 2'd2};
            default: fb_wr_addr <= {subband, 2'd3};
        endcase
    end

    assign rot_column = word[1:0];

    // ------------------------------------------------------------------------
    // Register file writes
    // ------------------------------------------------------------------------
    logic [3:0] load_entry_low;
    logic [3:0] load_entry_high;

    // Entry e of H goes to A = H^H at 4 * (e % 4) + e / 4
    assign load_entry_low  = {est_word[0], 1'b0, est_word[2:1]};
    assign load_entry_high = {est_word[0], 1'b1, est_word[2:1]};

    // One gate for each word, open in the cycles that write it
    for (genvar r = 0; r < 32; r++) begin : g_word
        logic unit_write;
        logic low_write;
        logic high_write;
        logic x_write;
        logic y_write;
        logic word_clk;

        assign unit_write = state == UNIT;
        assign low_write  = est_valid && est_load && load_entry_low == 4'(r / 2);
        assign high_write = est_valid && est_load && load_entry_high == 4'(r / 2);
        assign x_write    = done_valid && done_loc_x == 5'(r);
        assign y_write    = done_valid && done_loc_y == 5'(r);

        thp_clock_gate u_gate (
            .clk       (clk),
            .enable    (unit_write || low_write || high_write || x_write || y_write),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (unit_write) begin
                regs[r] <= (r % 10 == 0) ? WIDTH'(1 << FRACTION) : '0;
            end else if (low_write) begin
                regs[r] <= load_value[r % 2];
            end else if (high_write) begin
                regs[r] <= load_value[2 + r % 2];
            end else if (x_write) begin
                regs[r] <= done_x;
            end else begin
                regs[r] <= done_y;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    logic take;

    assign take         = state == IDLE && holdoff == '0 && est_set_ready && shadow_free;
    assign pass_start   = (state == LOAD_WAIT && est_valid && est_load && est_word == 3'd7) || state == UNIT;
    assign pass_reverse = state == UNIT;

    // The set counter runs only while a set is worked on. Its value in idle
    // is never read, since the take clears it.
    logic count_clk;

    thp_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (!rst_n || take || state != IDLE),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 32'd0;
        end else if (take) begin
            cycle_count <= 32'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            bank        <= 1'b0;
            subband     <= 6'd0;
            word        <= 3'd0;
            holdoff     <= 3'd0;
            set_cycles  <= 32'd0;
            est_start   <= 1'b0;
            set_done    <= 1'b0;
            engine_busy <= 1'b0;
        end else begin
            est_start   <= 1'b0;
            set_done    <= 1'b0;
            if (holdoff != '0) begin
                holdoff <= holdoff - 3'd1;
            end
            case (state)
                IDLE: begin
                    if (take) begin
                        state       <= SCAN;
                        bank        <= shadow_bank;
                        subband     <= 6'd0;
                        word        <= 3'd0;
                        est_start   <= 1'b1;
                        engine_busy <= 1'b1;
                    end
                end
                SCAN: begin
                    word <= word + 3'd1;
                    if (word == 3'd7) begin
                        state <= GAP;
                    end
                end
                GAP: begin
                    state <= LOAD;
                end
                LOAD: begin
                    word <= word + 3'd1;
                    if (word == 3'd7) begin
                        state <= LOAD_WAIT;
                    end
                end
                LOAD_WAIT: begin
                    if (est_valid && est_load && est_word == 3'd7) begin
                        state <= FORWARD;
                    end
                end
                FORWARD: begin
                    if (pass_idle) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (div_last) begin
                        state <= UNIT;
                    end
                end
                UNIT: begin
                    state <= REVERSE;
                end
                REVERSE: begin
                    if (pass_idle) begin
                        state <= ROTATE;
                        word  <= 3'd0;
                    end
                end
                ROTATE: begin
                    word <= word + 3'd1;
                    if (word == 3'd3) begin
                        word    <= 3'd0;
                        subband <= subband + 6'd1;
                        state   <= subband == 6'd63 ? FINISH : LOAD;
                    end
                end
                default: begin
                    state       <= IDLE;
                    set_done    <= 1'b1;
                    engine_busy <= 1'b0;
                    set_cycles  <= cycle_count + 32'd1;
                    holdoff     <= 3'(HOLDOFF);
                end
            endcase
        end
    end

endmodule
