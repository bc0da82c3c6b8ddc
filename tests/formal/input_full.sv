module input_full #(
    parameter bit ANY_FILL = 1'b0,
    parameter bit REACH = 1'b0
) (
    input logic        clk,
    input logic        rst,
    input logic [2:0]  antenna_id,
    input logic        in_valid,
    input logic [2:0]  in_antenna,
    input logic [23:0] in_iq,
    input logic [3:0]  tim_symbol,
    input logic        swap_start,
    input logic        swap_checking,
    input logic        swap_admitted,
    input logic        pop
);

    typedef struct packed {
        logic        head_valid;
        logic [23:0] head_iq;
        logic [3:0]  head_symbol;
        logic        head_swap;
    } head_t;

    head_t original;
    head_t mutant;

    sbf_input u_original (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .antenna_id    (antenna_id),
        .in_valid      (in_valid),
        .in_antenna    (in_antenna),
        .in_iq         (in_iq),
        .tim_symbol    (tim_symbol),
        .swap_start    (swap_start),
        .swap_checking (swap_checking),
        .swap_admitted (swap_admitted),
        .head_valid    (original.head_valid),
        .head_iq       (original.head_iq),
        .head_symbol   (original.head_symbol),
        .head_swap     (original.head_swap),
        .pop           (pop)
    );

    sbf_input_full_mutant u_mutant (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .antenna_id    (antenna_id),
        .in_valid      (in_valid),
        .in_antenna    (in_antenna),
        .in_iq         (in_iq),
        .tim_symbol    (tim_symbol),
        .swap_start    (swap_start),
        .swap_checking (swap_checking),
        .swap_admitted (swap_admitted),
        .head_valid    (mutant.head_valid),
        .head_iq       (mutant.head_iq),
        .head_symbol   (mutant.head_symbol),
        .head_swap     (mutant.head_swap),
        .pop           (pop)
    );

    // the fifo holds at most 9 samples (schedule chapter), so the partition's own sample never
    // finds all 16 entries taken
    logic [4:0] held;

    assign held = u_original.write_pointer - u_original.read_pointer;

    always_comb begin
        if (!ANY_FILL && in_valid && in_antenna == antenna_id) begin
            assume (held != 5'd16);
        end
        assert (original == mutant);
    end

    // every register of the copies is equal
    always_comb begin
        assert (u_original.write_pointer == u_mutant.write_pointer);
        assert (u_original.read_pointer == u_mutant.read_pointer);
        assert (u_original.waiting == u_mutant.waiting);
        assert (u_original.discard == u_mutant.discard);
        assert (u_original.symbol_pending == u_mutant.symbol_pending);
        assert (u_original.swap_pending == u_mutant.swap_pending);
        for (int e = 0; e < 16; e++) begin
            assert (u_original.entry_swap[e] == u_mutant.entry_swap[e]);
        end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entry
        always_comb begin
            assert (u_original.g_entry[e].iq == u_mutant.g_entry[e].iq);
            assert (u_original.g_entry[e].symbol == u_mutant.g_entry[e].symbol);
        end
    end

    // the assumption still lets a reset, an admitted swap and 15 held samples through
    logic started = 1'b0;
    logic admitted = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (rst) begin
            admitted <= 1'b0;
        end else if (!u_original.discard) begin
            admitted <= 1'b1;
        end
    end

    always_comb begin
        if (REACH && !started) begin
            assume (rst);
        end
        cover (admitted && held == 5'd15 && original.head_valid);
    end

endmodule
