module sbf_config (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [2:0]       antenna_id,

    // configuration port
    input  logic             cfg_valid,
    input  logic [7:0]       cfg_mask,
    input  logic [8:0]       cfg_addr,
    input  logic [31:0]      cfg_data,

    // swap
    input  logic             tim_swap,
    output logic             swap_start,
    output logic             swap_checking,
    output logic             swap_admitted,
    input  logic             apply_request,
    output logic             apply,
    output logic             hold,

    // active configuration
    output logic [3:0]       enable,
    output logic [3:0][9:0]  taps,
    output logic [3:0][4:0]  decim,
    output logic [3:0][4:0]  shift,
    output logic [3:0][31:0] nco_increment,
    output logic [3:0][6:0]  coef_base,
    output logic [3:0][11:0] cp_length,
    output logic [3:0][12:0] fft_length,
    output logic             bank,

    // shadow coefficient bank
    output logic             coef_write,
    output logic [6:0]       coef_address,
    output logic [63:0]      coef_data,
    output logic [63:0]      coef_mask
);

    // address decode
    logic       write;
    logic       subband_write;
    logic [6:0] register_write [4];
    logic       enable_write;
    logic       swap_enable_write;

    assign write = cfg_valid && cfg_mask[antenna_id];
    assign subband_write = write && (cfg_addr[8:5] == 4'b1000);
    assign enable_write = write && (cfg_addr == 9'h120);
    assign swap_enable_write = write && (cfg_addr == 9'h121);

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int r = 0; r < 7; r++) begin
                register_write[s][r] = subband_write && (cfg_addr[4:3] == 2'(s)) && (cfg_addr[2:0] == 3'(r));
            end
        end
    end

    // shadow registers
    logic [3:0]       shadow_enable;
    logic [3:0][9:0]  shadow_taps;
    logic [3:0][4:0]  shadow_decim;
    logic [3:0][4:0]  shadow_shift;
    logic [3:0][31:0] shadow_nco_increment;
    logic [3:0][6:0]  shadow_coef_base;
    logic [3:0][11:0] shadow_cp_length;
    logic [3:0][12:0] shadow_fft_length;

    sbf_gated_register #(.WIDTH(4)) u_shadow_enable (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (enable_write),
        .data    (cfg_data[3:0]),
        .value   (shadow_enable)
    );

    for (genvar s = 0; s < 4; s++) begin : g_shadow
        sbf_gated_register #(.WIDTH(10)) u_taps (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][0]),
            .data    (cfg_data[9:0]),
            .value   (shadow_taps[s])
        );

        sbf_gated_register #(.WIDTH(5)) u_decim (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][1]),
            .data    (cfg_data[4:0]),
            .value   (shadow_decim[s])
        );

        sbf_gated_register #(.WIDTH(5)) u_shift (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][2]),
            .data    (cfg_data[4:0]),
            .value   (shadow_shift[s])
        );

        sbf_gated_register #(.WIDTH(32)) u_nco_increment (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][3]),
            .data    (cfg_data),
            .value   (shadow_nco_increment[s])
        );

        sbf_gated_register #(.WIDTH(7)) u_coef_base (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][4]),
            .data    (cfg_data[6:0]),
            .value   (shadow_coef_base[s])
        );

        sbf_gated_register #(.WIDTH(12)) u_cp_length (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][5]),
            .data    (cfg_data[11:0]),
            .value   (shadow_cp_length[s])
        );

        sbf_gated_register #(.WIDTH(13)) u_fft_length (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (register_write[s][6]),
            .data    (cfg_data[12:0]),
            .value   (shadow_fft_length[s])
        );
    end

    // active registers, loaded only at apply
    logic            active_clk;
    logic [3:0]      admitted_enable;
    logic [3:0][9:0] admitted_taps;
    logic [3:0][4:0] admitted_decim;

    sbf_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (apply_request),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
        enable <= admitted_enable;
        taps <= admitted_taps;
        decim <= admitted_decim;
        shift <= shadow_shift;
        nco_increment <= shadow_nco_increment;
        coef_base <= shadow_coef_base;
        cp_length <= shadow_cp_length;
        fft_length <= shadow_fft_length;
    end

    // swap enable and admission
    logic swap_enable;

    assign swap_start = tim_swap && swap_enable;

    always_ff @(posedge clk) begin
        if (rst) begin
            swap_enable <= 1'b0;
        end else if (swap_enable_write) begin
            swap_enable <= cfg_data[0];
        end else if (swap_start) begin
            swap_enable <= 1'b0;
        end
    end

    // The check reads a copy of the checked fields taken at the swap, and an admitted check passes
    // that copy on to the active load. A write while an admitted swap drains, or a later swap
    // that fails, then cannot reach the active registers unchecked.
    logic [3:0]      checked_enable;
    logic [3:0][9:0] checked_taps;
    logic [3:0][4:0] checked_decim;
    logic            checking_q;
    logic            admit;

    sbf_gated_register #(.WIDTH(64)) u_checked (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (swap_start),
        .data    ({shadow_enable, shadow_taps, shadow_decim}),
        .value   ({checked_enable, checked_taps, checked_decim})
    );

    sbf_admission u_admission (
        .clk      (clk),
        .rst      (rst),
        .start    (swap_start),
        .enable   (checked_enable),
        .taps     (checked_taps),
        .decim    (checked_decim),
        .checking (swap_checking),
        .admitted (swap_admitted)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            checking_q <= 1'b0;
        end else begin
            checking_q <= swap_checking;
        end
    end

    assign admit = checking_q && !swap_checking && swap_admitted;

    sbf_gated_register #(.WIDTH(64)) u_admitted (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (admit),
        .data    ({checked_enable, checked_taps, checked_decim}),
        .value   ({admitted_enable, admitted_taps, admitted_decim})
    );

    // apply and data-path hold
    always_ff @(posedge clk) begin
        if (rst) begin
            apply <= 1'b0;
            hold <= 1'b1;
            bank <= 1'b0;
        end else begin
            apply <= apply_request;
            if (apply_request) begin
                hold <= 1'b0;
                bank <= !bank;
            end
        end
    end

    // coefficient write into the shadow bank
    logic        coef_upper;
    logic [31:0] coef_value;

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_write <= 1'b0;
        end else begin
            coef_write <= write && !cfg_addr[8];
        end
    end

    always_ff @(posedge clk) begin
        coef_address <= cfg_addr[7:1];
        coef_upper <= cfg_addr[0];
        coef_value <= cfg_data;
    end

    assign coef_data = {coef_value, coef_value};
    assign coef_mask = {{32{coef_upper}}, {32{!coef_upper}}};

endmodule
