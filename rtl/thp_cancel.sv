// ---------------------------------------------------------------------------
// thp_cancel.sv    Feedback cancellation with modulo 128
// ---------------------------------------------------------------------------
module thp_cancel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         word_valid,
    input  logic [127:0] point,
    input  logic [47:0]  fb_data,
    output logic [31:0]  v_next,
    output logic [3:0]   v_valid
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------
    // Products are kept modulo 2^28: bits 27:12 are v after the wrap, and the
    // bits below carry into the rounding.
    localparam int WIDTH  = 28;
    localparam int DIGITS = 8;
    localparam int ROWS   = 2 * DIGITS + 1;
    localparam int LEVELS = 6;

    localparam int COUNT [0:LEVELS] = '{17, 12, 8, 6, 4, 3, 2};

    localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(1) << 11;

    function automatic logic [WIDTH-1:0] bias_word();
        logic [WIDTH-1:0] sum;
        sum = '0;
        for (int i = 0; i < DIGITS; i++) begin
            sum = sum - (WIDTH'(2) << (16 + 2 * i));
        end
        return sum;
    endfunction

    // Each Booth row carries its sign bit inverted, so the sign extension of
    // all sixteen rows folds into this one constant.
    localparam logic [WIDTH-1:0] BIAS = bias_word();

    // -----------------------------------------------------------------------
    // Booth and carry-save functions
    // -----------------------------------------------------------------------
    function automatic logic [3*DIGITS-1:0] booth_encode(input logic [15:0] coef);
        logic [DIGITS-1:0] one;
        logic [DIGITS-1:0] two;
        logic [DIGITS-1:0] neg;
        logic              below;
        for (int i = 0; i < DIGITS; i++) begin
            below  = (i == 0) ? 1'b0 : coef[2*i-1];
            one[i] = coef[2*i] ^ below;
            two[i] = (coef[2*i+1] & ~coef[2*i] & ~below) | (~coef[2*i+1] & coef[2*i] & below);
            neg[i] = coef[2*i+1];
        end
        return {neg, two, one};
    endfunction

    function automatic logic [WIDTH-1:0] booth_row(input logic        one,
                                                   input logic        two,
                                                   input logic        neg,
                                                   input logic [15:0] multiplicand,
                                                   input int          shift);
        logic [16:0] magnitude;
        logic [16:0] row;
        magnitude = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
        row       = magnitude ^ {17{neg}};
        row[16]   = ~row[16];
        return WIDTH'(row) << shift;
    endfunction

    function automatic logic [15:0] pair_sum(input logic [DIGITS-1:0] first,
                                               input logic [DIGITS-1:0] second);
        logic [15:0] sum;
        for (int i = 0; i < DIGITS; i++) begin
            sum[2*i]   = first[i] ^ second[i];
            sum[2*i+1] = first[i] & second[i];
        end
        return sum;
    endfunction

    function automatic logic [2*WIDTH-2:0] compress(input logic [ROWS*WIDTH-1:0] rows);
        logic [WIDTH-1:0] level [ROWS];
        logic [WIDTH-1:0] next  [ROWS];
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        for (int i = 0; i < ROWS; i++) begin
            level[i] = rows[i*WIDTH +: WIDTH];
        end
        for (int l = 0; l < LEVELS; l++) begin
            for (int i = 0; i < ROWS; i++) begin
                next[i] = '0;
            end
            for (int g = 0; g < ROWS / 3; g++) begin
                if (3 * g + 2 < COUNT[l]) begin
                    a           = level[3*g];
                    b           = level[3*g+1];
                    c           = level[3*g+2];
                    next[2*g]   = a ^ b ^ c;
                    next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end
            end
            for (int i = 0; i < ROWS; i++) begin
                if (i >= 3 * (COUNT[l] / 3) && i < COUNT[l]) begin
                    next[i-COUNT[l]/3] = level[i];
                end
            end
            level = next;
        end
        return {level[1][WIDTH-1:1], level[0]};
    endfunction

    // -----------------------------------------------------------------------
    // Vector steps
    // -----------------------------------------------------------------------
    // step[n] is high in cycle n+3 of a vector (word_valid marks cycle 2).
    logic [6:0] step;
    logic       use_point;

    // The checks wait for one edge after reset, so that the unknown reset
    // at the first edge of a four-state simulation skips them.
    logic       checks_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step      <= '0;
            use_point <= 1'b0;
            checks_on <= 1'b0;
        end else begin
            step      <= {step[5:0], word_valid};
            use_point <= word_valid | step[0] | step[1];
            checks_on <= 1'b1;
            if (checks_on) begin
                assert (!(word_valid && (|step)));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Datapath clock
    // -----------------------------------------------------------------------
    // Every datapath register below loads only in cycles 2 to 9 of a vector.
    logic data_clk;

    thp_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_valid | (|step)),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    // -----------------------------------------------------------------------
    // Coefficient select and Booth encoding
    // -----------------------------------------------------------------------
    // Order of use: b30, b10, b20, b21, b31, b32 from words 2, 0, 0+1, 1,
    // 2+3, 3. The upper halves of words 2 and 0 are kept for b31 and b20.
    logic [15:0] hold_word0;
    logic [15:0] hold_word2;
    logic [31:0] coef;

    always_ff @(posedge data_clk) begin
        if (word_valid) begin
            hold_word2 <= fb_data[47:32];
        end
        if (step[0]) begin
            hold_word0 <= fb_data[47:32];
        end
    end

    always_comb begin
        if (step[1]) begin
            coef = {fb_data[15:0], hold_word0};
        end else if (step[3]) begin
            coef = {fb_data[15:0], hold_word2};
        end else if (step[2] | step[4]) begin
            coef = fb_data[47:16];
        end else begin
            coef = fb_data[31:0];
        end
    end

    logic [DIGITS-1:0] one_i;
    logic [DIGITS-1:0] two_i;
    logic [DIGITS-1:0] neg_i;
    logic [DIGITS-1:0] one_q;
    logic [DIGITS-1:0] two_q;
    logic [DIGITS-1:0] neg_q;
    logic [15:0]       correction_re;
    logic [15:0]       correction_im;

    logic [3*DIGITS-1:0] code_i;
    logic [3*DIGITS-1:0] code_q;

    assign code_i = booth_encode(coef[15:0]);
    assign code_q = booth_encode(coef[31:16]);

    // The products are subtracted, so the digits of b_I are stored negated
    // and those of b_Q are negated where they form the imaginary part.
    always_ff @(posedge data_clk) begin
        {neg_i, two_i, one_i} <= {~code_i[3*DIGITS-1:2*DIGITS], code_i[2*DIGITS-1:0]};
        {neg_q, two_q, one_q} <= code_q;
        correction_re         <= pair_sum(~code_i[3*DIGITS-1:2*DIGITS], code_q[3*DIGITS-1:2*DIGITS]);
        correction_im         <= pair_sum(~code_i[3*DIGITS-1:2*DIGITS], ~code_q[3*DIGITS-1:2*DIGITS]);
    end

    // -----------------------------------------------------------------------
    // Feedback product, first cycle
    // -----------------------------------------------------------------------
    // -b v in carry-save form: re = -bI vI + bQ vQ, im = -bI vQ - bQ vI.
    logic [31:0] v_mul;
    logic [31:0] multiplicand;

    logic [ROWS*WIDTH-1:0] rows_re;
    logic [ROWS*WIDTH-1:0] rows_im;

    logic [2*WIDTH-2:0] tree_re;
    logic [2*WIDTH-2:0] tree_im;

    assign multiplicand = use_point ? point[31:0] : v_mul;

    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            rows_re[i*WIDTH +: WIDTH]          = booth_row(one_i[i], two_i[i], neg_i[i], multiplicand[15:0], 2 * i);
            rows_re[(DIGITS+i)*WIDTH +: WIDTH] = booth_row(one_q[i], two_q[i], neg_q[i], multiplicand[31:16], 2 * i);
            rows_im[i*WIDTH +: WIDTH]          = booth_row(one_i[i], two_i[i], neg_i[i], multiplicand[31:16], 2 * i);
            rows_im[(DIGITS+i)*WIDTH +: WIDTH] = booth_row(one_q[i], two_q[i], ~neg_q[i], multiplicand[15:0], 2 * i);
        end
        rows_re[2*DIGITS*WIDTH +: WIDTH] = BIAS | WIDTH'(correction_re);
        rows_im[2*DIGITS*WIDTH +: WIDTH] = BIAS | WIDTH'(correction_im);
    end

    assign tree_re = compress(rows_re);
    assign tree_im = compress(rows_im);

    // The carry word of the last tree level always ends in zero.
    logic [WIDTH-1:0] sum_re_q;
    logic [WIDTH-1:1] carry_re_q;
    logic [WIDTH-1:0] sum_im_q;
    logic [WIDTH-1:1] carry_im_q;

    always_ff @(posedge data_clk) begin
        sum_re_q   <= tree_re[WIDTH-1:0];
        carry_re_q <= tree_re[2*WIDTH-2:WIDTH];
        sum_im_q   <= tree_im[WIDTH-1:0];
        carry_im_q <= tree_im[2*WIDTH-2:WIDTH];
    end

    // -----------------------------------------------------------------------
    // Subtraction and modulo, second cycle
    // -----------------------------------------------------------------------
    // Cycle 4: S3 - b30 v0, 5: v1, 6: S2 - b20 v0, 7: v2, 8: + b31 v1, 9: v3.
    // S(k) = s(k) 2^12 + 2^11 carries the rounding of v(k).
    logic [WIDTH-1:0] acc_a_re;
    logic [WIDTH-1:0] acc_a_im;
    logic [WIDTH-1:0] acc_b_re;
    logic [WIDTH-1:0] acc_b_im;
    logic [WIDTH-1:0] start_re;
    logic [WIDTH-1:0] start_im;
    logic [WIDTH-1:0] total_re;
    logic [WIDTH-1:0] total_im;

    always_comb begin
        if (step[1]) begin
            start_re = {point[111:96], 12'h000} | ROUND_HALF;
            start_im = {point[127:112], 12'h000} | ROUND_HALF;
        end else if (step[2]) begin
            start_re = {point[47:32], 12'h000} | ROUND_HALF;
            start_im = {point[63:48], 12'h000} | ROUND_HALF;
        end else if (step[3]) begin
            start_re = {point[79:64], 12'h000} | ROUND_HALF;
            start_im = {point[95:80], 12'h000} | ROUND_HALF;
        end else if (step[4]) begin
            start_re = acc_b_re;
            start_im = acc_b_im;
        end else begin
            start_re = acc_a_re;
            start_im = acc_a_im;
        end
    end

    assign total_re = start_re + sum_re_q + {carry_re_q, 1'b0};
    assign total_im = start_im + sum_im_q + {carry_im_q, 1'b0};

    always_ff @(posedge data_clk) begin
        if (step[1] | step[5]) begin
            acc_a_re <= total_re;
            acc_a_im <= total_im;
        end
        if (step[3]) begin
            acc_b_re <= total_re;
            acc_b_im <= total_im;
        end
        if (step[2] | step[4] | step[6]) begin
            v_mul <= {total_im[WIDTH-1:12], total_re[WIDTH-1:12]};
        end
    end

    // -----------------------------------------------------------------------
    // Stream outputs
    // -----------------------------------------------------------------------
    assign v_next  = step[0] ? point[31:0] : {total_im[WIDTH-1:12], total_re[WIDTH-1:12]};
    assign v_valid = {step[6], step[4], step[2], step[0]};

endmodule
