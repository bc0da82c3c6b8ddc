module sbf_dfe_capture (
    input  logic        dfe_clk,
    input  logic        rst,
    input  logic [23:0] dfe_iq,
    input  logic [3:0]  dfe_tag,
    input  logic        dfe_valid,
    output logic [23:0] slot_word,
    output logic [3:0]  slot_tag,
    output logic        slot_valid
);

    always_ff @(posedge dfe_clk) begin
        if (rst) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= dfe_valid;
        end
    end

    always_ff @(posedge dfe_clk) begin
        slot_word <= dfe_iq;
        slot_tag <= dfe_tag;
    end

endmodule
