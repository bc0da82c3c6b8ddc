module crossing_ghost (
    input            clk,
    input            dfe_clk,
    input            rst_n,
    input            dfe_rst_n,
    input            push,
    input      [2:0] push_slot,
    input            pop,
    input      [2:0] pop_slot,
    input            read_rst,
    output           written,
    output     [2:0] written_slot,
    output           taken,
    output     [2:0] taken_slot,
    output     [7:0] available,
    output reg [7:0] live,
    output reg [7:0] carried
);

    reg       clk_q;
    reg       dfe_clk_q;
    reg       active_q;
    reg       push_q;
    reg [2:0] push_slot_q;
    reg       pop_q;
    reg [2:0] pop_slot_q;
    reg [7:0] live_q;
    reg [7:0] carried_q;

    initial begin
        clk_q = 1'b0;
        dfe_clk_q = 1'b0;
        active_q = 1'b0;
        push_q = 1'b0;
        push_slot_q = 3'd0;
        pop_q = 1'b0;
        pop_slot_q = 3'd0;
        live_q = 8'd0;
        carried_q = 8'd0;
    end

    wire active = !rst_n || !dfe_rst_n;

    // push and pop are sampled by the edge that follows them
    assign written = dfe_clk && !dfe_clk_q && push_q;
    assign written_slot = push_slot_q;
    assign taken = clk && !clk_q && pop_q;
    assign taken_slot = pop_slot_q;
    assign available = live_q | carried_q;

    // the read side takes its reset one edge of clk after a reset input asserts, so the pop at
    // that edge may still take an entry that was live when the input asserted. carried keeps
    // those entries until read_rst is seen.
    reg [7:0] updated;

    always @* begin
        updated = live_q;
        if (written) begin
            updated = updated | (8'd1 << written_slot);
        end
        if (taken) begin
            updated = updated & ~(8'd1 << taken_slot);
        end

        live = active ? 8'd0 : updated;

        carried = carried_q;
        if (active && !active_q) begin
            carried = carried | updated;
        end
        if (taken) begin
            carried = carried & ~(8'd1 << taken_slot);
        end
        if (read_rst) begin
            carried = 8'd0;
        end
    end

    always @($global_clock) begin
        clk_q <= clk;
        dfe_clk_q <= dfe_clk;
        active_q <= active;
        push_q <= push;
        push_slot_q <= push_slot;
        pop_q <= pop;
        pop_slot_q <= pop_slot;
        live_q <= live;
        carried_q <= carried;
    end

endmodule
