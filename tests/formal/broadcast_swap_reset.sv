module broadcast_swap_reset #(
    parameter bit ANY_RESET = 1'b0,
    parameter bit REACH = 1'b0
) (
    input logic        clk,
    input logic        stream_rst,
    input logic        power_rst,
    input logic [1:0]  partition_rst,
    input logic        sample_valid,
    input logic [2:0]  sample_antenna,
    input logic [23:0] sample_iq,
    input logic        cfg_valid,
    input logic [7:0]  cfg_mask,
    input logic [8:0]  cfg_addr,
    input logic [31:0] cfg_data,
    input logic [3:0]  tim_symbol,
    input logic        tim_swap,
    input logic [1:0]  apply_request
);

    typedef struct packed {
        logic [3:0]       in_valid;
        logic [3:0][2:0]  in_antenna;
        logic [3:0][23:0] in_iq;
        logic [3:0]       cfg_valid;
        logic [3:0][7:0]  cfg_mask;
        logic [3:0][8:0]  cfg_addr;
        logic [3:0][31:0] cfg_data;
        logic [3:0][3:0]  tim_symbol;
    } column_t;

    column_t    original;
    column_t    mutant;
    logic [3:0] original_swap;
    logic [3:0] mutant_swap;

    sbf_broadcast u_original (
        .clk               (clk),
        .rst               (stream_rst),
        .sample_valid      (sample_valid),
        .sample_antenna    (sample_antenna),
        .sample_iq         (sample_iq),
        .cfg_valid         (cfg_valid),
        .cfg_mask          (cfg_mask),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .tim_symbol        (tim_symbol),
        .tim_swap          (tim_swap),
        .column_in_valid   (original.in_valid),
        .column_in_antenna (original.in_antenna),
        .column_in_iq      (original.in_iq),
        .column_cfg_valid  (original.cfg_valid),
        .column_cfg_mask   (original.cfg_mask),
        .column_cfg_addr   (original.cfg_addr),
        .column_cfg_data   (original.cfg_data),
        .column_tim_symbol (original.tim_symbol),
        .column_tim_swap   (original_swap)
    );

    sbf_broadcast_mutant u_mutant (
        .clk               (clk),
        .rst               (stream_rst),
        .sample_valid      (sample_valid),
        .sample_antenna    (sample_antenna),
        .sample_iq         (sample_iq),
        .cfg_valid         (cfg_valid),
        .cfg_mask          (cfg_mask),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .tim_symbol        (tim_symbol),
        .tim_swap          (tim_swap),
        .column_in_valid   (mutant.in_valid),
        .column_in_antenna (mutant.in_antenna),
        .column_in_iq      (mutant.in_iq),
        .column_cfg_valid  (mutant.cfg_valid),
        .column_cfg_mask   (mutant.cfg_mask),
        .column_cfg_addr   (mutant.cfg_addr),
        .column_cfg_data   (mutant.cfg_data),
        .column_tim_symbol (mutant.tim_symbol),
        .column_tim_swap   (mutant_swap)
    );

    // partitions 0 and 4, the south and north partition of column 0, each reset by a register of
    // the broadcast's reset as in sbf_top, and the north one also by power control
    logic [1:0] ant_rst;
    logic [1:0] reset;
    logic [1:0] original_swap_q;
    logic [1:0] mutant_swap_q;
    logic [1:0] swap_start;

    always_ff @(posedge clk) begin
        if (ANY_RESET) begin
            ant_rst <= partition_rst;
        end else begin
            ant_rst <= {stream_rst | power_rst, stream_rst};
        end
    end

    // port registers and configuration, one copy behind each broadcast
    for (genvar n = 0; n < 2; n++) begin : g_partition
        logic        cfg_valid_q;
        logic [7:0]  cfg_mask_q;
        logic [8:0]  cfg_addr_q;
        logic [31:0] cfg_data_q;

        always_ff @(posedge clk) begin
            reset[n] <= ant_rst[n];
            cfg_valid_q <= original.cfg_valid[0];
            cfg_mask_q <= original.cfg_mask[0];
            cfg_addr_q <= original.cfg_addr[0];
            cfg_data_q <= original.cfg_data[0];
            original_swap_q[n] <= original_swap[0];
            mutant_swap_q[n] <= mutant_swap[0];
        end

        config_pair u_config (
            .clk           (clk),
            .rst           (reset[n]),
            .antenna_id    (3'(4 * n)),
            .cfg_valid     (cfg_valid_q),
            .cfg_mask      (cfg_mask_q),
            .cfg_addr      (cfg_addr_q),
            .cfg_data      (cfg_data_q),
            .original_swap (original_swap_q[n]),
            .mutant_swap   (mutant_swap_q[n]),
            .apply_request (apply_request[n]),
            .swap_start    (swap_start[n])
        );
    end

    always_comb begin
        assert (original == mutant);
    end

    // the mutant's swap leaves the spine in the cycle after a reset, and the partitions are
    // still in reset when it reaches them
    logic stream_rst_q;

    always_ff @(posedge clk) begin
        stream_rst_q <= stream_rst;
    end

    if (!ANY_RESET) begin : g_state
        always_comb begin
            assert (!stream_rst_q || ant_rst == 2'b11);
            assert (u_original.launch_valid == u_mutant.launch_valid);
            assert (u_original.launch_antenna == u_mutant.launch_antenna);
            assert (u_original.launch_iq == u_mutant.launch_iq);
            assert (u_original.spine_in_valid == u_mutant.spine_in_valid);
            assert (u_original.spine_in_antenna == u_mutant.spine_in_antenna);
            assert (u_original.spine_in_iq == u_mutant.spine_in_iq);
            assert (u_original.spine_cfg_valid == u_mutant.spine_cfg_valid);
            assert (u_original.spine_cfg_mask == u_mutant.spine_cfg_mask);
            assert (u_original.spine_cfg_addr == u_mutant.spine_cfg_addr);
            assert (u_original.spine_cfg_data == u_mutant.spine_cfg_data);
            assert (u_original.spine_tim_symbol == u_mutant.spine_tim_symbol);
            assert (u_original.spine_tim_swap == u_mutant.spine_tim_swap || stream_rst_q);
            assert (original_swap == mutant_swap || reset == 2'b11);
        end

        for (genvar n = 0; n < 2; n++) begin : g_partition_state
            always_comb begin
                assert (original_swap_q[n] == mutant_swap_q[n] || !g_partition[n].u_config.u_original.swap_enable);
            end
        end
    end

    // a swap starts after a reset, and the mutant's swap does reach a partition's port
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (REACH && !started) begin
            assume (stream_rst);
        end
        cover (started && swap_start[0]);
        cover (started && original_swap_q != mutant_swap_q);
    end

endmodule

module config_pair (
    input  logic        clk,
    input  logic        rst,
    input  logic [2:0]  antenna_id,
    input  logic        cfg_valid,
    input  logic [7:0]  cfg_mask,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    input  logic        original_swap,
    input  logic        mutant_swap,
    input  logic        apply_request,
    output logic        swap_start
);

    typedef struct packed {
        logic             swap_start;
        logic             swap_checking;
        logic             swap_admitted;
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
    } ports_t;

    ports_t original;
    ports_t mutant;

    sbf_config u_original (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .antenna_id    (antenna_id),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .tim_swap      (original_swap),
        .swap_start    (original.swap_start),
        .swap_checking (original.swap_checking),
        .swap_admitted (original.swap_admitted),
        .apply_request (apply_request),
        .apply         (original.apply),
        .hold          (original.hold),
        .enable        (original.enable),
        .taps          (original.taps),
        .decim         (original.decim),
        .shift         (original.shift),
        .nco_increment (original.nco_increment),
        .coef_base     (original.coef_base),
        .cp_length     (original.cp_length),
        .fft_length    (original.fft_length),
        .bank          (original.bank),
        .coef_write    (original.coef_write),
        .coef_address  (original.coef_address),
        .coef_data     (original.coef_data),
        .coef_mask     (original.coef_mask)
    );

    sbf_config u_mutant (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .antenna_id    (antenna_id),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .tim_swap      (mutant_swap),
        .swap_start    (mutant.swap_start),
        .swap_checking (mutant.swap_checking),
        .swap_admitted (mutant.swap_admitted),
        .apply_request (apply_request),
        .apply         (mutant.apply),
        .hold          (mutant.hold),
        .enable        (mutant.enable),
        .taps          (mutant.taps),
        .decim         (mutant.decim),
        .shift         (mutant.shift),
        .nco_increment (mutant.nco_increment),
        .coef_base     (mutant.coef_base),
        .cp_length     (mutant.cp_length),
        .fft_length    (mutant.fft_length),
        .bank          (mutant.bank),
        .coef_write    (mutant.coef_write),
        .coef_address  (mutant.coef_address),
        .coef_data     (mutant.coef_data),
        .coef_mask     (mutant.coef_mask)
    );

    assign swap_start = original.swap_start;

    always_comb begin
        assert (original == mutant);
    end

    // every register of the two configurations is equal
    always_comb begin
        assert (u_original.swap_enable == u_mutant.swap_enable);
        assert (u_original.shadow_enable == u_mutant.shadow_enable);
        assert (u_original.shadow_taps == u_mutant.shadow_taps);
        assert (u_original.shadow_decim == u_mutant.shadow_decim);
        assert (u_original.shadow_shift == u_mutant.shadow_shift);
        assert (u_original.shadow_nco_increment == u_mutant.shadow_nco_increment);
        assert (u_original.shadow_coef_base == u_mutant.shadow_coef_base);
        assert (u_original.shadow_cp_length == u_mutant.shadow_cp_length);
        assert (u_original.shadow_fft_length == u_mutant.shadow_fft_length);
        assert (u_original.coef_upper == u_mutant.coef_upper);
        assert (u_original.coef_value == u_mutant.coef_value);
        assert (u_original.checked_enable == u_mutant.checked_enable);
        assert (u_original.checked_taps == u_mutant.checked_taps);
        assert (u_original.checked_decim == u_mutant.checked_decim);
        assert (u_original.admitted_enable == u_mutant.admitted_enable);
        assert (u_original.admitted_taps == u_mutant.admitted_taps);
        assert (u_original.admitted_decim == u_mutant.admitted_decim);
        assert (u_original.checking_q == u_mutant.checking_q);
        assert (u_original.u_admission.step == u_mutant.u_admission.step);
        assert (u_original.u_admission.weight_q == u_mutant.u_admission.weight_q);
        assert (u_original.u_admission.factor_q == u_mutant.u_admission.factor_q);
        assert (u_original.u_admission.product_sum == u_mutant.u_admission.product_sum);
        assert (u_original.u_admission.product_carry == u_mutant.u_admission.product_carry);
        assert (u_original.u_admission.load_total == u_mutant.u_admission.load_total);
        assert (u_original.u_admission.taps_total == u_mutant.u_admission.taps_total);
        assert (u_original.u_admission.out_of_range == u_mutant.u_admission.out_of_range);
    end

endmodule
