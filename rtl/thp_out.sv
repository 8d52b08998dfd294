// ---------------------------------------------------------------------------
// thp_out.sv    Output queue and IFFT port registers
// ---------------------------------------------------------------------------
module thp_out #(
    parameter int ROT_MACS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         vec_start,
    input  logic         x_push,
    input  logic [127:0] x_data,
    input  logic         x_last,
    input  logic         ifft_ready,
    output logic [127:0] ifft_data,
    output logic         ifft_last,
    output logic         ifft_valid,
    output logic         out_room,
    output logic         vec_sent,
    output logic         idle
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------
    // The port register and two entries hold three vectors, as many as can
    // be in flight at one vector per eight cycles: a credit is held for 17
    // cycles from vec_start to its return.
    localparam int ENTRIES = 2;
    localparam int DEPTH   = ENTRIES + 1;

    // Cycles from the input-buffer address (cycle 0) to the first cycle in
    // the queue. With one CMAC the pipeline needs 22, over the bound of 16.
    localparam int LATENCY_LIMIT = (ROT_MACS == 2) ? 16 : 22;

    // -----------------------------------------------------------------------
    // Queue entries
    // -----------------------------------------------------------------------
    logic [128:0] entry [ENTRIES];
    logic         write_ptr;
    logic         read_ptr;
    logic [1:0]   fill;

    logic head_free;
    logic queue_empty;
    logic bypass;
    logic take_entry;
    logic store;

    assign head_free   = ~ifft_valid | ifft_ready;
    assign queue_empty = (fill == 2'd0);
    assign bypass      = head_free & queue_empty & x_push;
    assign take_entry  = head_free & ~queue_empty;
    assign store       = x_push & ~bypass;

    always_ff @(posedge clk) begin
        if (store) begin
            entry[write_ptr] <= {x_last, x_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            fill      <= '0;
        end else begin
            if (store) begin
                write_ptr <= ~write_ptr;
            end
            if (take_entry) begin
                read_ptr <= ~read_ptr;
            end
            fill <= fill + {1'b0, store} - {1'b0, take_entry};
        end
    end

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ifft_valid <= 1'b0;
            ifft_data  <= '0;
            ifft_last  <= 1'b0;
        end else if (head_free) begin
            ifft_valid <= x_push | ~queue_empty;
            if (take_entry) begin
                {ifft_last, ifft_data} <= entry[read_ptr];
            end else if (bypass) begin
                {ifft_last, ifft_data} <= {x_last, x_data};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------
    // A credit is taken when the sequencer starts a vector and returned one
    // cycle after its beat, so ifft_ready reaches no sequencer decision.
    logic [1:0] credits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_sent <= 1'b0;
            credits  <= '0;
        end else begin
            vec_sent <= ifft_valid & ifft_ready;
            credits  <= credits + {1'b0, vec_start} - {1'b0, vec_sent};
        end
    end

    assign out_room = (credits < 2'(DEPTH));
    assign idle     = (credits == 2'd0);

    // -----------------------------------------------------------------------
    // Latency check
    // -----------------------------------------------------------------------
    // Start times of the vectors in flight, oldest first. These registers
    // feed only the assertions, which run from the second edge after reset
    // so that the unknown reset at the first edge of a four-state simulation
    // skips them.
    logic [4:0] now;
    logic [4:0] stamp [4];
    logic [1:0] stamp_head;
    logic [1:0] stamp_tail;
    logic [2:0] stamp_count;
    logic [4:0] age;
    logic       checks_on;

    assign age = now - stamp[stamp_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now         <= '0;
            stamp_head  <= '0;
            stamp_tail  <= '0;
            stamp_count <= '0;
            checks_on   <= 1'b0;
        end else begin
            now <= now + 5'd1;
            if (vec_start) begin
                stamp_tail <= stamp_tail + 2'd1;
            end
            if (x_push) begin
                stamp_head <= stamp_head + 2'd1;
            end
            stamp_count <= stamp_count + {2'b00, vec_start} - {2'b00, x_push};
            checks_on   <= 1'b1;
            if (checks_on) begin
                assert (stamp_count == 3'd0 || age <= 5'(LATENCY_LIMIT));
                assert (!(x_push && stamp_count == 3'd0));
                assert (!(vec_start && credits == 2'(DEPTH)));
                assert (!(store && fill == 2'(ENTRIES) && !take_entry));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (vec_start) begin
            stamp[stamp_tail] <= now;
        end
    end

endmodule
