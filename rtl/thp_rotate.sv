// ---------------------------------------------------------------------------
// thp_rotate.sv    Rotation array x = Q^H v with rounding
// ---------------------------------------------------------------------------
module thp_rotate #(
    parameter int ROT_MACS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         word_valid,
    input  logic         word_last,
    input  logic [47:0]  rot0_data,
    input  logic [47:0]  rot1_data,
    input  logic [31:0]  v_next,
    input  logic [3:0]   v_valid,
    output logic         x_push,
    output logic [127:0] x_data,
    output logic         x_last,
    output logic         out_sat
);

    // -----------------------------------------------------------------------
    // Schedule
    // -----------------------------------------------------------------------
    // Each CMAC forms PRODUCTS outputs, one product a cycle for each stream.
    // A vector spends SPAN cycles in the first product stage, from cycle 4.
    localparam int PRODUCTS   = 4 / ROT_MACS;
    localparam int SPAN       = 4 * PRODUCTS;
    localparam int STAGES     = SPAN + 3;
    localparam int ACC_WIDTH  = 31;

    // stage[n] is high in cycle n+3 of a vector, timeline[n] in cycle n+2.
    logic [STAGES-1:0] stage;
    logic [STAGES:0]   timeline;

    assign timeline = {stage, word_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= timeline[STAGES-1:0];
        end
    end

    // -----------------------------------------------------------------------
    // Registered controls
    // -----------------------------------------------------------------------
    // Each control is decoded one cycle ahead from timeline, so that the
    // selects of the CMACs come straight from flops.
    logic                  coef_high;
    logic                  coef_rot1;
    logic                  v_take;
    logic [3:0]            v_stream;
    logic                  acc_load;
    logic                  acc_first;

    // The checks wait for one edge after reset, so that the unknown reset
    // at the first edge of a four-state simulation skips them.
    logic                  checks_on;

    logic                  coef_high_next;
    logic                  coef_rot1_next;
    logic                  v_take_next;
    logic [3:0]            v_stream_next;
    logic                  acc_load_next;
    logic                  acc_first_next;

    always_comb begin
        coef_high_next = 1'b0;
        coef_rot1_next = 1'b0;
        v_take_next    = 1'b0;
        v_stream_next  = '0;
        acc_load_next  = 1'b0;
        acc_first_next = 1'b0;
        for (int j = 0; j < SPAN; j++) begin
            if (j % 2 == 1) begin
                coef_high_next = coef_high_next | timeline[j];
            end
            if ((j % 4) / 2 == 1) begin
                coef_rot1_next = coef_rot1_next | timeline[j];
            end
            if (j % PRODUCTS == 0) begin
                v_take_next                 = v_take_next | timeline[j];
                v_stream_next[j / PRODUCTS] = timeline[j];
            end
        end
        for (int j = 1; j < PRODUCTS + 1; j++) begin
            acc_first_next = acc_first_next | timeline[j];
        end
        for (int j = 2; j < SPAN + 2; j++) begin
            acc_load_next = acc_load_next | timeline[j];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_high <= 1'b0;
            v_take    <= 1'b0;
            v_stream  <= '0;
            acc_load  <= 1'b0;
            acc_first <= 1'b0;
            checks_on <= 1'b0;
        end else begin
            coef_high <= coef_high_next;
            v_take    <= v_take_next;
            v_stream  <= v_stream_next;
            acc_load  <= acc_load_next;
            acc_first <= acc_first_next;
            checks_on <= 1'b1;
            if (checks_on) begin
                assert (!(v_take && v_stream[0] && !v_valid[0]));
                assert (!(ROT_MACS == 2 && v_take && (v_stream[3:1] & ~v_valid[3:1]) != 3'b000));
            end
        end
    end

    // Only a single CMAC reads rows 2 and 3 from u_rot1 in turn
    if (ROT_MACS == 1) begin : g_rot1_select
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                coef_rot1 <= 1'b0;
            end else begin
                coef_rot1 <= coef_rot1_next;
            end
        end
    end else begin : g_rot1_fixed
        assign coef_rot1 = 1'b0;
    end

    // -----------------------------------------------------------------------
    // CMAC clocks
    // -----------------------------------------------------------------------
    // The CMAC registers load only while a vector is in stages 0 to SPAN+1.
    logic                gate_enable;
    logic [ROT_MACS-1:0] cmac_clk;

    assign gate_enable = |stage[SPAN+1:0];

    for (genvar m = 0; m < ROT_MACS; m++) begin : g_gate
        thp_clock_gate u_gate (
            .clk       (clk),
            .enable    (gate_enable),
            .scan_en   (scan_en),
            .gated_clk (cmac_clk[m])
        );
    end

    // -----------------------------------------------------------------------
    // Held streams for a single CMAC
    // -----------------------------------------------------------------------
    // With one CMAC, v(1..3) arrive before the CMAC reaches them and wait here.
    logic [31:0] v_source;

    if (ROT_MACS == 1) begin : g_hold
        logic [31:0] v_hold [1:3];

        always_ff @(posedge cmac_clk[0]) begin
            for (int k = 1; k < 4; k++) begin
                if (v_valid[k]) begin
                    v_hold[k] <= v_next;
                end
            end
        end

        always_comb begin
            if (v_stream[1]) begin
                v_source = v_hold[1];
            end else if (v_stream[2]) begin
                v_source = v_hold[2];
            end else if (v_stream[3]) begin
                v_source = v_hold[3];
            end else begin
                v_source = v_next;
            end
        end
    end else begin : g_direct
        assign v_source = v_next;
    end

    // -----------------------------------------------------------------------
    // CMAC array
    // -----------------------------------------------------------------------
    logic [PRODUCTS*62-1:0] acc_data [ROT_MACS];

    for (genvar m = 0; m < ROT_MACS; m++) begin : g_cmac
        logic [47:0] word;
        logic [23:0] coef;

        // Rows 2 and 3 of Q^H come from u_rot1
        assign word = (m == 1 || coef_rot1) ? rot1_data : rot0_data;
        assign coef = coef_high ? word[47:24] : word[23:0];

        thp_cmac #(
            .ACCS (PRODUCTS)
        ) u_cmac (
            .clk       (cmac_clk[m]),
            .coef      (coef),
            .v_load    (v_take),
            .v_in      (v_source),
            .acc_load  (acc_load),
            .acc_first (acc_first),
            .acc_data  (acc_data[m])
        );
    end

    // -----------------------------------------------------------------------
    // Rounding and saturation
    // -----------------------------------------------------------------------
    // The accumulators already hold the rounding half, so bits 28:13 are the
    // result unless bits 30:28 disagree.
    function automatic logic [16:0] saturate(input logic [ACC_WIDTH-14:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            return {1'b0, value[15:0]};
        end else if (value[17]) begin
            return {1'b1, 16'h8000};
        end else begin
            return {1'b1, 16'h7fff};
        end
    endfunction

    logic [7:0] clipped;

    always_comb begin
        for (int m = 0; m < ROT_MACS; m++) begin
            for (int a = 0; a < PRODUCTS; a++) begin
                {clipped[2*(PRODUCTS*m+a)], x_data[32*(PRODUCTS*m+a) +: 16]} =
                    saturate(acc_data[m][62*a+13 +: ACC_WIDTH-13]);
                {clipped[2*(PRODUCTS*m+a)+1], x_data[32*(PRODUCTS*m+a)+16 +: 16]} =
                    saturate(acc_data[m][62*a+ACC_WIDTH+13 +: ACC_WIDTH-13]);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Push and last flag
    // -----------------------------------------------------------------------
    // The last flag moves to a second register before the next vector's
    // word_valid, which comes before this vector's push.
    logic last_early;
    logic last_late;

    assign x_push = stage[SPAN+2];
    assign x_last = last_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_early <= 1'b0;
            last_late  <= 1'b0;
            out_sat    <= 1'b0;
        end else begin
            if (word_valid) begin
                last_early <= word_last;
            end
            if (stage[SPAN-1]) begin
                last_late <= last_early;
            end
            out_sat <= x_push & (|clipped);
        end
    end

endmodule
