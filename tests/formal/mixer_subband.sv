module mixer_subband #(
    parameter bit ANY_HEAD = 1'b0
) (
    input logic        clk,
    input logic        rst,
    input logic [3:0]  shadow_enable,
    input logic        head_valid,
    input logic [23:0] head_iq,
    input logic [3:0]  head_symbol,
    input logic        head_swap,
    input logic        filter_busy,
    input logic        align_busy,
    input logic [14:0] sine,
    input logic [14:0] cosine,
    input logic        sine_negative,
    input logic        cosine_negative
);

    logic        pop;
    logic        apply_request;
    logic        step;
    logic [1:0]  step_subband;
    logic        mix_valid;
    logic [1:0]  mix_subband;
    logic [31:0] mix_iq;
    logic        mix_symbol;

    // apply, hold and the active enable as sbf_config makes them
    logic       apply;
    logic       hold;
    logic [3:0] enable;

    always_ff @(posedge clk) begin
        if (apply_request) begin
            enable <= shadow_enable;
        end
        if (rst) begin
            apply <= 1'b0;
            hold <= 1'b1;
        end else begin
            apply <= apply_request;
            if (apply_request) begin
                hold <= 1'b0;
            end
        end
    end

    sbf_mixer u_mixer (
        .clk             (clk),
        .rst             (rst),
        .enable          (enable),
        .head_valid      (head_valid),
        .head_iq         (head_iq),
        .head_symbol     (head_symbol),
        .head_swap       (head_swap),
        .pop             (pop),
        .filter_busy     (filter_busy),
        .align_busy      (align_busy),
        .apply_request   (apply_request),
        .apply           (apply),
        .step            (step),
        .step_subband    (step_subband),
        .sine            (sine),
        .cosine          (cosine),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .mix_valid       (mix_valid),
        .mix_subband     (mix_subband),
        .mix_iq          (mix_iq),
        .mix_symbol      (mix_symbol)
    );

    // environment of the input fifo: nothing in the three cycles after a reset (proved in
    // input_waiting), and a head that holds until it is popped
    logic       started = 1'b0;
    logic [2:0] since_reset;
    logic       head_valid_q;
    logic       head_swap_q;
    logic       keep_head_q;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (rst) begin
            since_reset <= 3'd0;
        end else if (since_reset != 3'd7) begin
            since_reset <= since_reset + 3'd1;
        end
        head_valid_q <= head_valid;
        head_swap_q <= head_swap;
        keep_head_q <= head_valid && !pop && !rst;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
        if (!ANY_HEAD) begin
            if (head_valid) begin
                assume (since_reset >= 3'd3);
            end
            if (started && keep_head_q) begin
                assume (head_valid && head_swap == head_swap_q);
            end
        end
    end

    // outside the filter's reset, a subband other than 0 on the port comes only with a valid
    // sample of an enabled subband, so sbf_filter's 'mix_valid & enable[s]' adds nothing
    always_comb begin
        if (!rst && !hold && mix_subband != 2'd0) begin
            assert (mix_valid && enable[mix_subband]);
        end
        cover (!rst && !hold && mix_valid && mix_subband == 2'd2);
    end

    // stage k of the pipeline may hold a subband of the time before a reset for k cycles after it
    if (!ANY_HEAD) begin : g_state
        always_comb begin
            if (started) begin
                assert (u_mixer.loaded || u_mixer.remaining == 4'd0);
                assert ((u_mixer.remaining & ~enable) == 4'd0);
                assert (!apply_request || !(u_mixer.loaded || u_mixer.valid1 || u_mixer.valid2 || u_mixer.valid3 || mix_valid));
                assert (hold || since_reset >= 3'd4);
                assert (u_mixer.subband1 == 2'd0 || u_mixer.valid1 || since_reset < 3'd1);
                assert (u_mixer.subband2 == 2'd0 || u_mixer.valid2 || since_reset < 3'd2);
                assert (u_mixer.subband3 == 2'd0 || u_mixer.valid3 || since_reset < 3'd3);
                assert (mix_subband == 2'd0 || mix_valid || since_reset < 3'd4);
                assert (!u_mixer.valid1 || enable[u_mixer.subband1]);
                assert (!u_mixer.valid2 || enable[u_mixer.subband2]);
                assert (!u_mixer.valid3 || enable[u_mixer.subband3]);
                assert (!mix_valid || enable[mix_subband]);
            end
        end
    end

endmodule
