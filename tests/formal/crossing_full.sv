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

    localparam int HOLD_CYCLES = 8;

    logic        main_rst;
    logic        main_rst_dfe;
    logic        dfe_rst;
    logic        dfe_rst_clk;
    logic        capture_rst;
    logic        stream_rst;
    logic [23:0] captured_word;
    logic [3:0]  captured_tag;
    logic        captured_valid;
    logic        active;
    logic [4:0]  active_cycles;
    logic [4:0]  released;

    crossing_environment #(
        .ANY_CLOCKS  (ANY_CLOCKS),
        .ANY_RESET   (ANY_RESET),
        .HOLD_CYCLES (HOLD_CYCLES)
    ) u_environment (.*);

    // the two copies of the crossing
    logic        original_valid;
    logic [27:0] original_data;
    logic        mutant_valid;
    logic [27:0] mutant_data;

    sbf_crossing_fifo #(
        .WIDTH (28)
    ) u_crossing (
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

    `include "crossing_state.svh"

    // the copies hold the same state
    always_comb begin
        assert (u_crossing.write_pointer == u_mutant.write_pointer);
        assert (u_crossing.write_gray == u_mutant.write_gray);
        assert (u_crossing.write_held == u_mutant.write_held);
        assert (u_crossing.write_wait == u_mutant.write_wait);
        assert (u_crossing.read_seen == u_mutant.read_seen);
        assert (u_crossing.u_read_gray_sync.stage1 == u_mutant.u_read_gray_sync.stage1);
        assert (u_crossing.u_read_gray_sync.stage2 == u_mutant.u_read_gray_sync.stage2);
        assert (u_crossing.u_read_held_sync.stage1 == u_mutant.u_read_held_sync.stage1);
        assert (u_crossing.u_read_held_sync.stage2 == u_mutant.u_read_held_sync.stage2);
        assert (u_crossing.read_pointer == u_mutant.read_pointer);
        assert (u_crossing.read_gray == u_mutant.read_gray);
        assert (u_crossing.read_held == u_mutant.read_held);
        assert (u_crossing.read_wait == u_mutant.read_wait);
        assert (u_crossing.write_seen == u_mutant.write_seen);
        assert (u_crossing.u_write_gray_sync.stage1 == u_mutant.u_write_gray_sync.stage1);
        assert (u_crossing.u_write_gray_sync.stage2 == u_mutant.u_write_gray_sync.stage2);
        assert (u_crossing.u_write_held_sync.stage1 == u_mutant.u_write_held_sync.stage1);
        assert (u_crossing.u_write_held_sync.stage2 == u_mutant.u_write_held_sync.stage2);
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
        always_comb begin
            assert (u_crossing.g_entry[i].entry == u_mutant.g_entry[i].entry);
        end
    end

    // a slot crosses once the crossing has settled after the first reset
    always_comb begin
        cover (released >= 5'(SETTLE_CYCLES) && original_valid);
    end

endmodule
