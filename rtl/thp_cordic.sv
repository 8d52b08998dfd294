// ---------------------------------------------------------------------------
// thp_cordic.sv    Pipelined CORDIC, vectoring and rotation modes
// ---------------------------------------------------------------------------
module thp_cordic #(
    parameter int WIDTH      = 20,
    parameter int GUARD      = 2,
    parameter int ITERATIONS = 16,
    parameter int TAG_WIDTH  = 15
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    in_valid,
    input  logic                    in_vectoring,
    input  logic [ITERATIONS:0]     in_angle,
    input  logic [WIDTH-1:0]        in_x,
    input  logic [WIDTH-1:0]        in_y,
    input  logic [TAG_WIDTH-1:0]    in_tag,
    output logic                    out_valid,
    output logic [WIDTH-1:0]        out_x,
    output logic [WIDTH-1:0]        out_y,
    output logic [ITERATIONS:0]     out_angle,
    output logic [TAG_WIDTH-1:0]    out_tag
);

    localparam int CW = WIDTH + 1 + GUARD;

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    // Packed arrays, because each stage loads on a gated clock of its own,
    // and an unpacked array written on several clocks would be taken for a
    // memory. x and y are read as signed.
    logic [ITERATIONS:0]                  valid;
    logic [ITERATIONS:0]                  vectoring;
    logic [ITERATIONS:0][ITERATIONS:0]    angle;
    logic [ITERATIONS:0][TAG_WIDTH-1:0]   tag;
    logic [ITERATIONS:0][CW-1:0]          x;
    logic [ITERATIONS:0][CW-1:0]          y;

    // ------------------------------------------------------------------------
    // Pre-rotation by 180 degrees
    // ------------------------------------------------------------------------
    logic                 negate;
    logic signed [CW-1:0] x_wide;
    logic signed [CW-1:0] y_wide;

    assign negate = in_vectoring ? in_x[WIDTH-1] : in_angle[ITERATIONS];
    assign x_wide = {in_x[WIDTH-1], in_x, {GUARD{1'b0}}};
    assign y_wide = {in_y[WIDTH-1], in_y, {GUARD{1'b0}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= in_valid;
        end
    end

    // Each stage's data registers load only behind a valid operation
    logic stage0_clk;

    thp_clock_gate u_stage0_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (stage0_clk)
    );

    always_ff @(posedge stage0_clk) begin
        vectoring[0] <= in_vectoring;
        angle[0]     <= {negate, in_angle[ITERATIONS-1:0]};
        tag[0]       <= in_tag;
        x[0]         <= negate ? -x_wide : x_wide;
        y[0]         <= negate ? -y_wide : y_wide;
    end

    // ------------------------------------------------------------------------
    // Micro-rotations
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
        logic                 up;
        logic signed [CW-1:0] x_shift;
        logic signed [CW-1:0] y_shift;
        logic                 stage_clk;

        assign up      = vectoring[i] ? y[i][CW-1] : angle[i][i];
        assign x_shift = $signed(x[i]) >>> i;
        assign y_shift = $signed(y[i]) >>> i;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[i+1] <= 1'b0;
            end else begin
                valid[i+1] <= valid[i];
            end
        end

        thp_clock_gate u_gate (
            .clk       (clk),
            .enable    (valid[i]),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            vectoring[i+1] <= vectoring[i];
            tag[i+1]       <= tag[i];
            angle[i+1]     <= angle[i];
            angle[i+1][i]  <= up;
            x[i+1]         <= up ? x[i] - y_shift : x[i] + y_shift;
            y[i+1]         <= up ? y[i] + x_shift : y[i] - x_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Gain compensation
    // ------------------------------------------------------------------------
    // 1/K = 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16 - 2^-20, split
    // over two stages. The rounding constant rides in the second half.
    logic signed [CW-1:0] x_last;
    logic signed [CW-1:0] y_last;
    logic signed [CW-1:0] x_high;
    logic signed [CW-1:0] x_low;
    logic signed [CW-1:0] y_high;
    logic signed [CW-1:0] y_low;
    logic [WIDTH-1:0]     x_sum;
    logic [WIDTH-1:0]     y_sum;
    logic                 gain_valid;
    logic [ITERATIONS:0]  gain_angle;
    logic [TAG_WIDTH-1:0] gain_tag;
    logic signed [CW-1:0] round_bit;

    assign x_last    = x[ITERATIONS];
    assign y_last    = y[ITERATIONS];
    assign round_bit = CW'(1) <<< (GUARD - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            gain_valid <= valid[ITERATIONS];
            out_valid  <= gain_valid;
        end
    end

    logic gain_clk;
    logic out_clk;

    thp_clock_gate u_gain_gate (
        .clk       (clk),
        .enable    (valid[ITERATIONS]),
        .scan_en   (scan_en),
        .gated_clk (gain_clk)
    );

    thp_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (gain_valid),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge gain_clk) begin
        gain_angle <= angle[ITERATIONS];
        gain_tag   <= tag[ITERATIONS];
        x_high     <= (x_last >>> 1) + (x_last >>> 3) - (x_last >>> 6) - (x_last >>> 9);
        x_low      <= (x_last >>> 14) + (x_last >>> 16) - (x_last >>> 12) - (x_last >>> 20) + round_bit;
        y_high     <= (y_last >>> 1) + (y_last >>> 3) - (y_last >>> 6) - (y_last >>> 9);
        y_low      <= (y_last >>> 14) + (y_last >>> 16) - (y_last >>> 12) - (y_last >>> 20) + round_bit;
    end

    assign x_sum = WIDTH'((x_high + x_low) >>> GUARD);
    assign y_sum = WIDTH'((y_high + y_low) >>> GUARD);

    always_ff @(posedge out_clk) begin
        out_angle <= gain_angle;
        out_tag   <= gain_tag;
        out_x     <= x_sum;
        out_y     <= y_sum;
    end

endmodule
