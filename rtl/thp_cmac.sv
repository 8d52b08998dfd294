// ---------------------------------------------------------------------------
// thp_cmac.sv    Complex multiply-accumulate of the rotation array
// ---------------------------------------------------------------------------
module thp_cmac #(
    parameter int ACCS = 2
) (
    input  logic               clk,
    input  logic [23:0]        coef,
    input  logic               v_load,
    input  logic [31:0]        v_in,
    input  logic               acc_load,
    input  logic               acc_first,
    output logic [ACCS*62-1:0] acc_data
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------
    // Four products of s0.11 by s6.9 stay within +-2^29, so 31 bits hold the
    // sum without overflow.
    localparam int WIDTH  = 31;
    localparam int DIGITS = 6;
    localparam int ROWS   = 2 * DIGITS + 2;
    localparam int LEVELS = 6;

    localparam int COUNT [0:LEVELS] = '{14, 10, 7, 5, 4, 3, 2};

    localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(1) << 12;

    function automatic logic [WIDTH-1:0] bias_word();
        logic [WIDTH-1:0] sum;
        sum = '0;
        for (int i = 0; i < DIGITS; i++) begin
            sum = sum - (WIDTH'(2) << (16 + 2 * i));
        end
        return sum;
    endfunction

    // Sign extension of the twelve Booth rows, folded into one constant
    localparam logic [WIDTH-1:0] BIAS = bias_word();

    // -----------------------------------------------------------------------
    // Booth and carry-save functions
    // -----------------------------------------------------------------------
    function automatic logic [3*DIGITS-1:0] booth_encode(input logic [11:0] value);
        logic [DIGITS-1:0] one;
        logic [DIGITS-1:0] two;
        logic [DIGITS-1:0] neg;
        logic              below;
        for (int i = 0; i < DIGITS; i++) begin
            below  = (i == 0) ? 1'b0 : value[2*i-1];
            one[i] = value[2*i] ^ below;
            two[i] = (value[2*i+1] & ~value[2*i] & ~below) | (~value[2*i+1] & value[2*i] & below);
            neg[i] = value[2*i+1];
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

    function automatic logic [11:0] pair_sum(input logic [DIGITS-1:0] first,
                                               input logic [DIGITS-1:0] second);
        logic [11:0] sum;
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
    // Coefficient encoding
    // -----------------------------------------------------------------------
    logic [DIGITS-1:0] one_i;
    logic [DIGITS-1:0] two_i;
    logic [DIGITS-1:0] neg_i;
    logic [DIGITS-1:0] one_q;
    logic [DIGITS-1:0] two_q;
    logic [DIGITS-1:0] neg_q;
    logic [11:0]       correction_re;
    logic [11:0]       correction_im;

    logic [3*DIGITS-1:0] code_i;
    logic [3*DIGITS-1:0] code_q;

    assign code_i = booth_encode(coef[11:0]);
    assign code_q = booth_encode(coef[23:12]);

    always_ff @(posedge clk) begin
        {neg_i, two_i, one_i} <= code_i;
        {neg_q, two_q, one_q} <= code_q;
        correction_re         <= pair_sum(code_i[3*DIGITS-1:2*DIGITS], ~code_q[3*DIGITS-1:2*DIGITS]);
        correction_im         <= pair_sum(code_i[3*DIGITS-1:2*DIGITS], code_q[3*DIGITS-1:2*DIGITS]);
    end

    // -----------------------------------------------------------------------
    // Own copy of v
    // -----------------------------------------------------------------------
    logic [31:0] v_copy;

    always_ff @(posedge clk) begin
        if (v_load) begin
            v_copy <= v_in;
        end
    end

    // -----------------------------------------------------------------------
    // Product and accumulation, first cycle
    // -----------------------------------------------------------------------
    // re = qI vI - qQ vQ, im = qI vQ + qQ vI. The running sum of the same
    // output enters the tree as one more row, so the second cycle is a plain
    // carry-propagate add. The first product of an output starts from 2^12,
    // the rounding half of the final shift by 13.
    logic [WIDTH-1:0] ring_re [ACCS];
    logic [WIDTH-1:0] ring_im [ACCS];
    logic [WIDTH-1:0] running_re;
    logic [WIDTH-1:0] running_im;

    assign running_re = acc_first ? ROUND_HALF : ring_re[ACCS-2];
    assign running_im = acc_first ? ROUND_HALF : ring_im[ACCS-2];

    logic [ROWS*WIDTH-1:0] rows_re;
    logic [ROWS*WIDTH-1:0] rows_im;

    logic [2*WIDTH-2:0] tree_re;
    logic [2*WIDTH-2:0] tree_im;

    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            rows_re[i*WIDTH +: WIDTH]          = booth_row(one_i[i], two_i[i], neg_i[i], v_copy[15:0], 2 * i);
            rows_re[(DIGITS+i)*WIDTH +: WIDTH] = booth_row(one_q[i], two_q[i], ~neg_q[i], v_copy[31:16], 2 * i);
            rows_im[i*WIDTH +: WIDTH]          = booth_row(one_i[i], two_i[i], neg_i[i], v_copy[31:16], 2 * i);
            rows_im[(DIGITS+i)*WIDTH +: WIDTH] = booth_row(one_q[i], two_q[i], neg_q[i], v_copy[15:0], 2 * i);
        end
        rows_re[2*DIGITS*WIDTH +: WIDTH]     = BIAS | WIDTH'(correction_re);
        rows_im[2*DIGITS*WIDTH +: WIDTH]     = BIAS | WIDTH'(correction_im);
        rows_re[(2*DIGITS+1)*WIDTH +: WIDTH] = running_re;
        rows_im[(2*DIGITS+1)*WIDTH +: WIDTH] = running_im;
    end

    assign tree_re = compress(rows_re);
    assign tree_im = compress(rows_im);

    // The carry word of the last tree level always ends in zero.
    logic [WIDTH-1:0] sum_re_q;
    logic [WIDTH-1:1] carry_re_q;
    logic [WIDTH-1:0] sum_im_q;
    logic [WIDTH-1:1] carry_im_q;

    always_ff @(posedge clk) begin
        sum_re_q   <= tree_re[WIDTH-1:0];
        carry_re_q <= tree_re[2*WIDTH-2:WIDTH];
        sum_im_q   <= tree_im[WIDTH-1:0];
        carry_im_q <= tree_im[2*WIDTH-2:WIDTH];
    end

    // -----------------------------------------------------------------------
    // Accumulation, second cycle
    // -----------------------------------------------------------------------
    // The sums form a ring in product order. Products of one vector come in
    // consecutive cycles, so the sum of the same output is always at
    // position ACCS-2 when its next product is formed.
    always_ff @(posedge clk) begin
        if (acc_load) begin
            ring_re[0] <= sum_re_q + {carry_re_q, 1'b0};
            ring_im[0] <= sum_im_q + {carry_im_q, 1'b0};
            for (int a = 1; a < ACCS; a++) begin
                ring_re[a] <= ring_re[a-1];
                ring_im[a] <= ring_im[a-1];
            end
        end
    end

    // After the last product, output a sits at ring position ACCS-1-a
    always_comb begin
        for (int a = 0; a < ACCS; a++) begin
            acc_data[62*a +: 62] = {ring_im[ACCS-1-a], ring_re[ACCS-1-a]};
        end
    end

endmodule
