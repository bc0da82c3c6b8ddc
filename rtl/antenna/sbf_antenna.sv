module sbf_antenna (
    input  logic        clk,
    input  logic        rst,
    input  logic [2:0]  ant_id,

    input  logic [23:0] in_iq,
    input  logic [2:0]  in_antenna,
    input  logic        in_valid,

    input  logic        cfg_valid,
    input  logic [7:0]  cfg_mask,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_data,

    input  logic [3:0]  tim_symbol,
    input  logic        tim_swap,

    output logic [63:0] out_data,
    output logic [1:0]  out_subband,
    output logic        out_symbol_start,
    output logic        out_last,
    output logic        out_head,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [3:0]  out_pending,

    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    // port registers
    // rst is registered like the other ports, so the partition leaves reset one cycle after
    // the port falls and takes a write presented in that cycle. the output unit also clears
    // out_valid from the port itself, so that it falls while rst is high.
    logic        reset;
    logic [2:0]  ant_id_q;
    logic [23:0] in_iq_q;
    logic [2:0]  in_antenna_q;
    logic        in_valid_q;
    logic        cfg_valid_q;
    logic [7:0]  cfg_mask_q;
    logic [8:0]  cfg_addr_q;
    logic [31:0] cfg_data_q;
    logic [3:0]  tim_symbol_q;
    logic        tim_swap_q;
    logic        out_ready_q;

    always_ff @(posedge clk) begin
        reset <= rst;
        ant_id_q <= ant_id;
        in_iq_q <= in_iq;
        in_antenna_q <= in_antenna;
        in_valid_q <= in_valid;
        cfg_valid_q <= cfg_valid;
        cfg_mask_q <= cfg_mask;
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
        tim_symbol_q <= tim_symbol;
        tim_swap_q <= tim_swap;
        out_ready_q <= out_ready;
    end

    // scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    // configuration
    logic             swap_start;
    logic             swap_checking;
    logic             swap_admitted;
    logic             apply_request;
    logic             apply;
    logic             hold;
    logic [3:0]       enable;
    logic [3:0][9:0]  taps;
    logic [3:0][4:0]  decim;
    logic [3:0][4:0]  shift;
    logic [3:0][31:0] nco_increment;
    logic [3:0][6:0]  coef_base;
    logic [3:0][11:0] cp_length;
    logic [3:0][12:0] fft_length;
    logic             bank;
    logic             coef_write;
    logic [6:0]       coef_address;
    logic [63:0]      coef_data;
    logic [63:0]      coef_mask;

    sbf_config u_config (
        .clk           (clk),
        .rst           (reset),
        .scan_en       (scan_en),
        .antenna_id    (ant_id_q),
        .cfg_valid     (cfg_valid_q),
        .cfg_mask      (cfg_mask_q),
        .cfg_addr      (cfg_addr_q),
        .cfg_data      (cfg_data_q),
        .tim_swap      (tim_swap_q),
        .swap_start    (swap_start),
        .swap_checking (swap_checking),
        .swap_admitted (swap_admitted),
        .apply_request (apply_request),
        .apply         (apply),
        .hold          (hold),
        .enable        (enable),
        .taps          (taps),
        .decim         (decim),
        .shift         (shift),
        .nco_increment (nco_increment),
        .coef_base     (coef_base),
        .cp_length     (cp_length),
        .fft_length    (fft_length),
        .bank          (bank),
        .coef_write    (coef_write),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .coef_mask     (coef_mask)
    );

    // input fifo
    logic        head_valid;
    logic [23:0] head_iq;
    logic [3:0]  head_symbol;
    logic        head_swap;
    logic        pop;

    sbf_input u_input (
        .clk           (clk),
        .rst           (reset),
        .scan_en       (scan_en),
        .antenna_id    (ant_id_q),
        .in_valid      (in_valid_q),
        .in_antenna    (in_antenna_q),
        .in_iq         (in_iq_q),
        .tim_symbol    (tim_symbol_q),
        .swap_start    (swap_start),
        .swap_checking (swap_checking),
        .swap_admitted (swap_admitted),
        .head_valid    (head_valid),
        .head_iq       (head_iq),
        .head_symbol   (head_symbol),
        .head_swap     (head_swap),
        .pop           (pop)
    );

    // nco and mixer
    logic        step;
    logic [1:0]  step_subband;
    logic [14:0] sine;
    logic [14:0] cosine;
    logic        sine_negative;
    logic        cosine_negative;
    logic        filter_busy;
    logic        align_busy;
    logic        mix_valid;
    logic [1:0]  mix_subband;
    logic [31:0] mix_iq;
    logic        mix_symbol;

    sbf_nco u_nco (
        .clk             (clk),
        .apply           (apply),
        .increment       (nco_increment),
        .step            (step),
        .step_subband    (step_subband),
        .sine            (sine),
        .cosine          (cosine),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative)
    );

    sbf_mixer u_mixer (
        .clk             (clk),
        .rst             (reset),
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

    // filter engine
    logic        result_valid;
    logic [1:0]  result_subband;
    logic [31:0] result_iq;
    logic        result_start;

    sbf_filter u_filter (
        .clk              (clk),
        .rst              (reset || hold),
        .scan_en          (scan_en),
        .apply            (apply),
        .enable           (enable),
        .taps             (taps),
        .decim            (decim),
        .shift            (shift),
        .coef_base        (coef_base),
        .bank             (bank),
        .mix_valid        (mix_valid),
        .mix_subband      (mix_subband),
        .mix_iq           (mix_iq),
        .mix_symbol       (mix_symbol),
        .coef_write       (coef_write),
        .coef_address     (coef_address),
        .coef_data        (coef_data),
        .coef_mask        (coef_mask),
        .busy             (filter_busy),
        .out_valid        (result_valid),
        .out_subband      (result_subband),
        .out_iq           (result_iq),
        .out_symbol_start (result_start)
    );

    // alignment buffer and output
    logic [3:0][5:0] read_pointer;
    logic [3:0][5:0] ready_pointer;
    logic            read_enable;
    logic [6:0]      read_address;
    logic [63:0]     read_data;
    logic            read_start;
    logic            read_last;
    logic            read_head;
    logic [3:0]      symbol_open;
    logic [3:0][5:0] write_pointer;

    sbf_align u_align (
        .clk            (clk),
        .rst            (reset),
        .cp_length      (cp_length),
        .fft_length     (fft_length),
        .enable         (enable),
        .apply          (apply),
        .result_valid   (result_valid),
        .result_subband (result_subband),
        .result_iq      (result_iq),
        .result_start   (result_start),
        .busy           (align_busy),
        .read_pointer   (read_pointer),
        .ready_pointer  (ready_pointer),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .read_start     (read_start),
        .read_last      (read_last),
        .read_head      (read_head),
        .symbol_open    (symbol_open),
        .write_pointer  (write_pointer)
    );

    sbf_output u_output (
        .clk              (clk),
        .rst              (reset),
        .port_rst         (rst),
        .ready            (out_ready_q),
        .ready_pointer    (ready_pointer),
        .read_pointer     (read_pointer),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_data        (read_data),
        .read_start       (read_start),
        .read_last        (read_last),
        .read_head        (read_head),
        .symbol_open      (symbol_open),
        .write_pointer    (write_pointer),
        .out_data         (out_data),
        .out_subband      (out_subband),
        .out_symbol_start (out_symbol_start),
        .out_last         (out_last),
        .out_head         (out_head),
        .out_valid        (out_valid),
        .out_pending      (out_pending)
    );

endmodule
