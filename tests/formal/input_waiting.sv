module input_waiting #(
    parameter bit ANY_SWAP_START = 1'b0
) (
    input logic             clk,
    input logic             rst,
    input logic [2:0]       antenna_id,
    input logic             in_valid,
    input logic [2:0]       in_antenna,
    input logic [23:0]      in_iq,
    input logic [3:0]       tim_symbol,
    input logic             swap_start,
    input logic [3:0]       enable,
    input logic [3:0][9:0]  taps,
    input logic [3:0][4:0]  decim,
    input logic             pop
);

    typedef struct packed {
        logic        head_valid;
        logic [23:0] head_iq;
        logic [3:0]  head_symbol;
        logic        head_swap;
    } head_t;

    head_t original;
    head_t mutant;
    logic  swap_checking;
    logic  swap_admitted;

    sbf_admission u_admission (
        .clk      (clk),
        .rst      (rst),
        .start    (swap_start),
        .enable   (enable),
        .taps     (taps),
        .decim    (decim),
        .checking (swap_checking),
        .admitted (swap_admitted)
    );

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

    sbf_input_mutant u_mutant (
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

    // SWAP_EN is cleared by reset and set by a write, so no swap starts in the cycle after a
    // reset, the mixer pops only a head that is there, and the fifo never holds more than 9
    // samples (schedule chapter), so it is never full here. the proof starts from zeros, a
    // state long after a reset.
    logic       reset_q;
    logic [2:0] since_reset = 3'd7;
    logic       keep_head_q;
    logic       head_swap_q;

    always_ff @(posedge clk) begin
        reset_q <= rst;
        keep_head_q <= original.head_valid && !pop && !rst;
        head_swap_q <= original.head_swap;
        if (rst) begin
            since_reset <= 3'd0;
        end else if (since_reset != 3'd7) begin
            since_reset <= since_reset + 3'd1;
        end
    end

    always_comb begin
        if (reset_q && !ANY_SWAP_START) begin
            assume (!swap_start);
        end
        if (pop) begin
            assume (original.head_valid);
        end
        assume (5'(u_original.write_pointer - u_original.read_pointer) < 5'd16);
        assert (original == mutant);
    end

    if (!ANY_SWAP_START) begin : g_state
        // head properties that mixer_subband assumes
        always_comb begin
            assert (!original.head_valid || since_reset >= 3'd3);
            assert (!keep_head_q || (original.head_valid && original.head_swap == head_swap_q));
        end

        // the copies differ only in waiting, in the cycle after a reset, when neither can commit
        always_comb begin
            assert (since_reset != 3'd0 || reset_q);
            assert (since_reset >= 3'd3 || (u_original.write_pointer == u_original.read_pointer && u_original.discard && !swap_admitted));
            assert (since_reset >= 3'd2 || (!u_original.waiting && !swap_checking && !u_original.swap_pending));
            assert (u_original.waiting == u_mutant.waiting || reset_q);
            assert (!reset_q || (!swap_checking && !swap_admitted && u_original.discard && !u_original.swap_pending));
            assert (u_original.write_pointer == u_mutant.write_pointer);
            assert (u_original.read_pointer == u_mutant.read_pointer);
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
    end

endmodule
