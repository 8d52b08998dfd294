// ---------------------------------------------------------------------------
// datapath_tb_ram.sv    Behavioural 256x48 memory with three-cycle reads
// ---------------------------------------------------------------------------
module datapath_tb_ram (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [47:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [47:0] rd_data
);

    logic [47:0] memory [256];
    logic        request;
    logic        fetched;
    logic [7:0]  address;
    logic [47:0] word;

    always_ff @(posedge clk) begin
        if (wr_en) begin
            memory[wr_addr] <= wr_data;
        end
        request <= rd_en;
        address <= rd_addr;
        fetched <= request;
        if (request) begin
            word <= memory[address];
        end
        if (fetched) begin
            rd_data <= word;
        end
        assert (!(wr_en && rd_en));
    end

endmodule
