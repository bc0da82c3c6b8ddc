module sbf_gated_register #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    sbf_clock_gate u_gate (
        .clk       (clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            value <= '0;
        end else begin
            value <= data;
        end
    end

endmodule
