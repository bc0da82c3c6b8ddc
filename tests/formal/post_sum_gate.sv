module post_sum_gate #(
    parameter bit EVERY_CYCLE = 1'b0,
    parameter bit REACH = 1'b0
) (
    input logic             clk,
    input logic             post_rst,
    input logic             align_rst,
    input logic [3:0][4:0]  shift,
    input logic             result_valid,
    input logic [1:0]       result_subband,
    input logic             result_symbol,
    input logic [3:0][39:0] sum_i,
    input logic [3:0][39:0] sum_q,
    input logic [3:0][11:0] cp_length,
    input logic [3:0][12:0] fft_length,
    input logic [3:0]       enable,
    input logic             apply,
    input logic [3:0][5:0]  read_pointer,
    input logic             read_enable,
    input logic [6:0]       read_address
);

    typedef struct packed {
        logic            active;
        logic            busy;
        logic [3:0][5:0] ready_pointer;
        logic            read_start;
        logic            read_last;
        logic            read_head;
        logic [3:0]      symbol_open;
        logic [3:0][5:0] write_pointer;
    } ports_t;

    typedef struct packed {
        logic        valid;
        logic [1:0]  subband;
        logic [31:0] iq;
        logic        symbol_start;
    } result_t;

    ports_t  original;
    ports_t  mutant;
    result_t original_result;
    result_t mutant_result;

    // the read data of the buffer is left out, its writes are compared below
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] original_read;
    logic [63:0] mutant_read;
    /* verilator lint_on UNUSEDSIGNAL */

    sbf_post u_original_post (
        .clk              (clk),
        .rst              (post_rst),
        .scan_en          (1'b0),
        .shift            (shift),
        .result_valid     (result_valid),
        .result_subband   (result_subband),
        .result_symbol    (result_symbol),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .out_valid        (original_result.valid),
        .out_subband      (original_result.subband),
        .out_iq           (original_result.iq),
        .out_symbol_start (original_result.symbol_start),
        .active           (original.active)
    );

    sbf_align u_original_align (
        .clk            (clk),
        .rst            (align_rst),
        .cp_length      (cp_length),
        .fft_length     (fft_length),
        .enable         (enable),
        .apply          (apply),
        .result_valid   (original_result.valid),
        .result_subband (original_result.subband),
        .result_iq      (original_result.iq),
        .result_start   (original_result.symbol_start),
        .busy           (original.busy),
        .read_pointer   (read_pointer),
        .ready_pointer  (original.ready_pointer),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (original_read),
        .read_start     (original.read_start),
        .read_last      (original.read_last),
        .read_head      (original.read_head),
        .symbol_open    (original.symbol_open),
        .write_pointer  (original.write_pointer)
    );

    sbf_post_mutant u_mutant_post (
        .clk              (clk),
        .rst              (post_rst),
        .scan_en          (1'b0),
        .shift            (shift),
        .result_valid     (result_valid),
        .result_subband   (result_subband),
        .result_symbol    (result_symbol),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .out_valid        (mutant_result.valid),
        .out_subband      (mutant_result.subband),
        .out_iq           (mutant_result.iq),
        .out_symbol_start (mutant_result.symbol_start),
        .active           (mutant.active)
    );

    sbf_align u_mutant_align (
        .clk            (clk),
        .rst            (align_rst),
        .cp_length      (cp_length),
        .fft_length     (fft_length),
        .enable         (enable),
        .apply          (apply),
        .result_valid   (mutant_result.valid),
        .result_subband (mutant_result.subband),
        .result_iq      (mutant_result.iq),
        .result_start   (mutant_result.symbol_start),
        .busy           (mutant.busy),
        .read_pointer   (read_pointer),
        .ready_pointer  (mutant.ready_pointer),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (mutant_read),
        .read_start     (mutant.read_start),
        .read_last      (mutant.read_last),
        .read_head      (mutant.read_head),
        .symbol_open    (mutant.symbol_open),
        .write_pointer  (mutant.write_pointer)
    );

    // the alignment buffer takes the same writes, and the ports agree in every cycle
    always_comb begin
        assert (original == mutant);
        assert (u_original_align.write_enable == u_mutant_align.write_enable);
        assert (u_original_align.write_address == u_mutant_align.write_address);
        assert (u_original_align.write_upper == u_mutant_align.write_upper);
        if (u_original_align.write_enable) begin
            assert (u_original_align.write_value == u_mutant_align.write_value);
        end
        if (EVERY_CYCLE) begin
            assert (original_result == mutant_result);
        end
    end

    // the copies differ only in the sum registers outside a result, and in what follows them
    always_comb begin
        assert (u_original_post.sum_valid == u_mutant_post.sum_valid);
        assert (u_original_post.total_valid == u_mutant_post.total_valid);
        assert (original_result.valid == mutant_result.valid);
        assert (u_original_post.sum_subband == u_mutant_post.sum_subband);
        assert (u_original_post.total_subband == u_mutant_post.total_subband);
        assert (original_result.subband == mutant_result.subband);
        assert (u_original_post.sum_symbol == u_mutant_post.sum_symbol);
        assert (u_original_post.total_symbol == u_mutant_post.total_symbol);
        assert (original_result.symbol_start == mutant_result.symbol_start);
        if (u_original_post.sum_valid) begin
            assert (u_original_post.redundant_sum_i == u_mutant_post.redundant_sum_i);
            assert (u_original_post.redundant_carry_i == u_mutant_post.redundant_carry_i);
            assert (u_original_post.redundant_sum_q == u_mutant_post.redundant_sum_q);
            assert (u_original_post.redundant_carry_q == u_mutant_post.redundant_carry_q);
        end
        if (u_original_post.total_valid) begin
            assert (u_original_post.total_i == u_mutant_post.total_i);
            assert (u_original_post.total_q == u_mutant_post.total_q);
        end
        if (original_result.valid) begin
            assert (original_result.iq == mutant_result.iq);
        end
        assert (u_original_align.result_valid_q == u_mutant_align.result_valid_q);
        assert (u_original_align.result_subband_q == u_mutant_align.result_subband_q);
        assert (u_original_align.result_start_q == u_mutant_align.result_start_q);
        if (u_original_align.result_valid_q) begin
            assert (u_original_align.result_iq_q == u_mutant_align.result_iq_q);
        end
        assert (u_original_align.write_start == u_mutant_align.write_start);
        assert (u_original_align.write_last == u_mutant_align.write_last);
        assert (u_original_align.flag_start == u_mutant_align.flag_start);
        assert (u_original_align.flag_last == u_mutant_align.flag_last);
        assert (u_original_align.write_head == u_mutant_align.write_head);
        assert (u_original_align.flag_head == u_mutant_align.flag_head);
        assert (u_original_align.flag_address == u_mutant_align.flag_address);
    end

    for (genvar k = 0; k < 4; k++) begin : g_subband
        always_comb begin
            assert (u_original_align.g_subband[k].open == u_mutant_align.g_subband[k].open);
            assert (u_original_align.g_subband[k].pointer == u_mutant_align.g_subband[k].pointer);
            assert (u_original_align.g_subband[k].prefix_left == u_mutant_align.g_subband[k].prefix_left);
            assert (u_original_align.g_subband[k].samples_left == u_mutant_align.g_subband[k].samples_left);
            assert (u_original_align.g_subband[k].first == u_mutant_align.g_subband[k].first);
            assert (u_original_align.g_subband[k].kept == u_mutant_align.g_subband[k].kept);
            assert (u_original_align.g_subband[k].skip == u_mutant_align.g_subband[k].skip);
        end
    end

    // a result of the filter reaches the buffer after a reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (REACH && !started) begin
            assume (post_rst && align_rst);
        end
        cover (started && u_original_align.write_enable && u_original_align.write_upper);
    end

endmodule
