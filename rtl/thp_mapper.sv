// ---------------------------------------------------------------------------
// thp_mapper.sv    4096-QAM indices to constellation points
// ---------------------------------------------------------------------------
module thp_mapper (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         word_valid,
    input  logic [47:0]  word_data,
    output logic [127:0] point
);

    // Only the index is stored. A level 2u - 63 is {~u[5], u[4:0], 1} in
    // seven bits, and its nine fraction bits are zero.
    logic [47:0] index;
    logic        index_clk;

    thp_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index <= word_data;
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            point[32*k +: 16]    = {~index[12*k+11], index[12*k+6 +: 5], 1'b1, 9'h000};
            point[32*k+16 +: 16] = {~index[12*k+5], index[12*k +: 5], 1'b1, 9'h000};
        end
    end

endmodule
