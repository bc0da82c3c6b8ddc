module crossing_replay #(
    parameter bit ANY_RESET = 1'b0,
    parameter int HOLD_CYCLES = 8
) (
    input logic        clk,
    input logic        dfe_clk,
    input logic        rst_n,
    input logic        dfe_rst_n,
    input logic [23:0] dfe_iq,
    input logic [3:0]  dfe_tag,
    input logic        dfe_valid
);

    localparam bit ANY_CLOCKS = 1'b0;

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
        .ANY_RESET   (ANY_RESET),
        .HOLD_CYCLES (HOLD_CYCLES)
    ) u_environment (.*);

    logic        slot_valid;
    logic [27:0] slot_data;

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
        .read_valid  (slot_valid),
        .read_data   (slot_data)
    );

    // live entries
    logic       written;
    logic [2:0] written_slot;
    logic       taken;
    logic [2:0] taken_slot;
    logic [7:0] available;
    logic [7:0] live;
    logic [7:0] carried;

    crossing_ghost u_ghost (
        .clk          (clk),
        .dfe_clk      (dfe_clk),
        .rst_n        (rst_n),
        .dfe_rst_n    (dfe_rst_n),
        .push         (u_crossing.push),
        .push_slot    (u_crossing.write_pointer[2:0]),
        .pop          (u_crossing.pop),
        .pop_slot     (u_crossing.read_pointer[2:0]),
        .read_rst     (stream_rst),
        .written      (written),
        .written_slot (written_slot),
        .taken        (taken),
        .taken_slot   (taken_slot),
        .available    (available),
        .live         (live),
        .carried      (carried)
    );

    always_comb begin
        if (taken) begin
            replay: assert (available[taken_slot]);
        end
        if (written) begin
            overwrite: assert (!available[written_slot]);
        end
    end

    // induction invariants
    `include "crossing_state.svh"

    logic [3:0] occupancy;
    logic [7:0] between;

    assign occupancy = 4'(u_crossing.write_pointer - u_crossing.read_pointer);

    for (genvar i = 0; i < 8; i++) begin : g_between
        assign between[i] = 4'(3'(3'(i) - u_crossing.read_pointer[2:0])) < occupancy;
    end

    always_comb begin
        if (in_reset) begin
            assert (carried == 8'd0);
        end
        if (settled) begin
            assert (live == between);
            assert (carried == 8'd0);
        end
    end

    // a slot crosses, a second reset follows, and a live slot is taken once the crossing has
    // settled again
    logic crossed = 1'b0;
    logic reset_again = 1'b0;

    always_ff @(posedge clk) begin
        if (released >= 5'(SETTLE_CYCLES) && slot_valid) begin
            crossed <= 1'b1;
        end
        if (active && crossed) begin
            reset_again <= 1'b1;
        end
    end

    always_comb begin
        cover (reset_again && released >= 5'(SETTLE_CYCLES) && taken && available[taken_slot]);
    end

endmodule

// slang has no global clock, so this empty copy stands in for crossing_ghost.v until read_verilog
// replaces it
module crossing_ghost (
    input  logic       clk,
    input  logic       dfe_clk,
    input  logic       rst_n,
    input  logic       dfe_rst_n,
    input  logic       push,
    input  logic [2:0] push_slot,
    input  logic       pop,
    input  logic [2:0] pop_slot,
    input  logic       read_rst,
    output logic       written,
    output logic [2:0] written_slot,
    output logic       taken,
    output logic [2:0] taken_slot,
    output logic [7:0] available,
    output logic [7:0] live,
    output logic [7:0] carried
);
endmodule
