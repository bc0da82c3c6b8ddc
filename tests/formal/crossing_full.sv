module crossing_full #(
    parameter bit ANY_CLOCKS = 1'b0,
    parameter bit ANY_RESET = 1'b0
) (
    input logic        clk,
    input logic        dfe_clk,
    input logic        rst_n,
    input logic        dfe_rst_n,
    input logic [23:0] dfe_iq,
    input logic [3:0]  dfe_tag,
    input logic        dfe_valid
);

    // resets and capture as sbf_top builds them
    logic main_rst;
    logic main_rst_dfe;
    logic dfe_rst;
    logic dfe_rst_clk;
    logic capture_rst;
    logic stream_rst;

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

    logic [23:0] captured_word;
    logic [3:0]  captured_tag;
    logic        captured_valid;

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

    // the two copies of the crossing
    logic        original_valid;
    logic [27:0] original_data;
    logic        mutant_valid;
    logic [27:0] mutant_data;

    sbf_crossing_fifo #(
        .WIDTH (28)
    ) u_original (
        .write_clk   (dfe_clk),
        .write_rst   (capture_rst),
        .scan_en     (1'b0),
        .write_valid (captured_valid),
        .write_data  ({captured_tag, captured_word}),
        .read_clk    (clk),
        .read_rst    (stream_rst),
        .read_valid  (original_valid),
        .read_data   (original_data)
    );

    sbf_crossing_fifo_mutant #(
        .WIDTH (28)
    ) u_mutant (
        .write_clk   (dfe_clk),
        .write_rst   (capture_rst),
        .scan_en     (1'b0),
        .write_valid (captured_valid),
        .write_data  ({captured_tag, captured_word}),
        .read_clk    (clk),
        .read_rst    (stream_rst),
        .read_valid  (mutant_valid),
        .read_data   (mutant_data)
    );

    always_comb begin
        assert (original_valid == mutant_valid);
        assert (original_data == mutant_data);
    end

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

    // the resets start asserted, and each assertion lasts 8 cycles of clk. released is cleared at
    // once, so that a reset between two edges of clk is seen too.
    localparam int HOLD_CYCLES = 8;
    localparam int SETTLE_CYCLES = 16;

    logic       started = 1'b0;
    logic       active;
    logic [4:0] active_cycles;
    logic [4:0] released;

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

    // after 8 cycles in reset the crossing is empty and both sides wait for each other, and 16
    // cycles after the release the pointers seen across keep the fifo from filling
    function automatic logic [3:0] binary(input logic [3:0] gray);
        binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    logic [3:0] write_synced1;
    logic [3:0] write_synced2;
    logic [3:0] read_synced1;
    logic [3:0] read_synced2;

    assign write_synced1 = binary(u_original.u_write_gray_sync.stage1);
    assign write_synced2 = binary(u_original.u_write_gray_sync.stage2);
    assign read_synced1 = binary(u_original.u_read_gray_sync.stage1);
    assign read_synced2 = binary(u_original.u_read_gray_sync.stage2);

    if (!ANY_CLOCKS && !ANY_RESET) begin : g_state
        always_comb begin
            assert (u_original.write_gray == (u_original.write_pointer ^ (u_original.write_pointer >> 1)));
            assert (u_original.read_gray == (u_original.read_pointer ^ (u_original.read_pointer >> 1)));
            if (active_cycles >= 5'(HOLD_CYCLES)) begin
                assert (capture_rst && stream_rst);
                assert (u_original.write_pointer == 4'd0 && u_original.read_pointer == 4'd0);
                assert (u_original.u_write_gray_sync.stage1 == 4'd0 && u_original.u_write_gray_sync.stage2 == 4'd0);
                assert (u_original.u_read_gray_sync.stage1 == 4'd0 && u_original.u_read_gray_sync.stage2 == 4'd0);
                assert (u_original.write_held && u_original.read_held);
                assert (u_original.u_write_held_sync.stage1 && u_original.u_write_held_sync.stage2);
                assert (u_original.u_read_held_sync.stage1 && u_original.u_read_held_sync.stage2);
                assert (u_original.write_wait && u_original.read_wait);
                assert (u_original.read_seen && u_original.write_seen);
                assert (!u_original.read_valid);
            end
            if (released >= 5'(SETTLE_CYCLES)) begin
                assert (!capture_rst && !stream_rst);
                assert (active || !(main_rst || main_rst_dfe || dfe_rst || dfe_rst_clk));
                assert (!u_original.write_held && !u_original.read_held);
                assert (!u_original.u_write_held_sync.stage1 && !u_original.u_write_held_sync.stage2);
                assert (!u_original.u_read_held_sync.stage1 && !u_original.u_read_held_sync.stage2);
                assert (!u_original.write_wait && !u_original.read_wait);
                assert (!u_original.read_seen && !u_original.write_seen);
                assert (4'(u_original.write_pointer - write_synced1) <= 4'd1);
                assert (4'(write_synced1 - write_synced2) <= 4'd1);
                assert (4'(write_synced2 - u_original.read_pointer) <= 4'd1);
                assert (4'(u_original.read_pointer - read_synced1) <= 4'd2);
                assert (4'(read_synced1 - read_synced2) <= 4'd2);
                assert (4'(u_original.write_pointer - read_synced2) <= 4'd6);
            end
        end
    end

    // the copies hold the same state
    always_comb begin
        assert (u_original.write_pointer == u_mutant.write_pointer);
        assert (u_original.write_gray == u_mutant.write_gray);
        assert (u_original.write_held == u_mutant.write_held);
        assert (u_original.write_wait == u_mutant.write_wait);
        assert (u_original.read_seen == u_mutant.read_seen);
        assert (u_original.u_read_gray_sync.stage1 == u_mutant.u_read_gray_sync.stage1);
        assert (u_original.u_read_gray_sync.stage2 == u_mutant.u_read_gray_sync.stage2);
        assert (u_original.u_read_held_sync.stage1 == u_mutant.u_read_held_sync.stage1);
        assert (u_original.u_read_held_sync.stage2 == u_mutant.u_read_held_sync.stage2);
        assert (u_original.read_pointer == u_mutant.read_pointer);
        assert (u_original.read_gray == u_mutant.read_gray);
        assert (u_original.read_held == u_mutant.read_held);
        assert (u_original.read_wait == u_mutant.read_wait);
        assert (u_original.write_seen == u_mutant.write_seen);
        assert (u_original.u_write_gray_sync.stage1 == u_mutant.u_write_gray_sync.stage1);
        assert (u_original.u_write_gray_sync.stage2 == u_mutant.u_write_gray_sync.stage2);
        assert (u_original.u_write_held_sync.stage1 == u_mutant.u_write_held_sync.stage1);
        assert (u_original.u_write_held_sync.stage2 == u_mutant.u_write_held_sync.stage2);
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
        always_comb begin
            assert (u_original.g_entry[i].entry == u_mutant.g_entry[i].entry);
        end
    end

    // a slot crosses once the crossing has settled after the first reset
    always_comb begin
        cover (released >= 5'(SETTLE_CYCLES) && original_valid);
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
