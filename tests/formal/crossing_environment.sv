module crossing_environment #(
    parameter bit ANY_CLOCKS = 1'b0,
    parameter bit ANY_RESET = 1'b0,
    parameter int HOLD_CYCLES = 8
) (
    input  logic        clk,
    input  logic        dfe_clk,
    input  logic        rst_n,
    input  logic        dfe_rst_n,
    input  logic [23:0] dfe_iq,
    input  logic [3:0]  dfe_tag,
    input  logic        dfe_valid,
    output logic        main_rst,
    output logic        main_rst_dfe,
    output logic        dfe_rst,
    output logic        dfe_rst_clk,
    output logic        capture_rst,
    output logic        stream_rst,
    output logic [23:0] captured_word,
    output logic [3:0]  captured_tag,
    output logic        captured_valid,
    output logic        active,
    output logic [4:0]  active_cycles,
    output logic [4:0]  released
);

    // resets and capture as sbf_top builds them
    sbf_reset_sync u_main_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst         (main_rst)
    );

    sbf_reset_sync u_main_reset_sync_dfe (
        .clk         (dfe_clk),
        .async_rst_n (rst_n),
        .rst         (main_rst_dfe)
    );

    sbf_reset_sync u_dfe_reset_sync (
        .clk         (dfe_clk),
        .async_rst_n (dfe_rst_n),
        .rst         (dfe_rst)
    );

    sbf_reset_sync u_dfe_reset_sync_clk (
        .clk         (clk),
        .async_rst_n (dfe_rst_n),
        .rst         (dfe_rst_clk)
    );

    always_ff @(posedge dfe_clk) begin
        capture_rst <= main_rst_dfe | dfe_rst;
    end

    always_ff @(posedge clk) begin
        stream_rst <= main_rst | dfe_rst_clk;
    end

    sbf_dfe_capture u_capture (
        .dfe_clk    (dfe_clk),
        .rst        (capture_rst),
        .dfe_iq     (dfe_iq),
        .dfe_tag    (dfe_tag),
        .dfe_valid  (dfe_valid),
        .slot_word  (captured_word),
        .slot_tag   (captured_tag),
        .slot_valid (captured_valid)
    );

    // clk toggles in every step, so a step is half its period, and dfe_clk (614.4 MHz against
    // 1.0 GHz) rises every three or four steps, a period of 1.5 to 2 cycles of clk
    logic       clk_toggle;
    logic       dfe_rise;
    logic [2:0] dfe_age;

    clock_steps u_steps (
        .clk        (clk),
        .dfe_clk    (dfe_clk),
        .clk_toggle (clk_toggle),
        .dfe_rise   (dfe_rise),
        .dfe_age    (dfe_age)
    );

    always_comb begin
        if (!ANY_CLOCKS) begin
            assume (clk_toggle);
        end
        if (dfe_rise) begin
            assume (dfe_age >= 3'd3);
        end
        assume (dfe_age < 3'd4 || dfe_rise);
    end

    // the resets start asserted, and each assertion lasts HOLD_CYCLES cycles of clk. released is
    // cleared at once, so that a reset between two edges of clk is seen too.
    logic started = 1'b0;

    assign active = !rst_n || !dfe_rst_n;

    always_ff @(posedge clk or posedge active) begin
        if (active) begin
            released <= 5'd0;
        end else if (released != 5'd31) begin
            released <= released + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (!active) begin
            active_cycles <= 5'd0;
        end else if (active_cycles != 5'd31) begin
            active_cycles <= active_cycles + 5'd1;
        end
    end

    always_comb begin
        if (!started) begin
            assume (active);
        end
        if (!ANY_RESET && released == 5'd0 && active_cycles < 5'(HOLD_CYCLES)) begin
            assume (active);
        end
    end

endmodule

// slang has no global clock, so this empty copy stands in for clock_steps.v until read_verilog
// replaces it
module clock_steps (
    input  logic       clk,
    input  logic       dfe_clk,
    output logic       clk_toggle,
    output logic       dfe_rise,
    output logic [2:0] dfe_age
);
endmodule
