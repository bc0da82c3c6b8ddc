module clock_steps (
    input            clk,
    input            dfe_clk,
    output           clk_toggle,
    output           dfe_rise,
    output reg [2:0] dfe_age
);

    reg clk_q;
    reg dfe_clk_q;

    initial begin
        clk_q = 1'b0;
        dfe_clk_q = 1'b0;
        dfe_age = 3'd0;
    end

    assign clk_toggle = clk != clk_q;
    assign dfe_rise = dfe_clk && !dfe_clk_q;

    // steps since the last rise of dfe_clk
    always @($global_clock) begin
        clk_q <= clk;
        dfe_clk_q <= dfe_clk;
        if (dfe_rise) begin
            dfe_age <= 3'd1;
        end else if (dfe_age != 3'd7) begin
            dfe_age <= dfe_age + 3'd1;
        end
    end

endmodule
