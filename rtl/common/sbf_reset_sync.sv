// asserts asynchronously and releases on the second clock edge
module sbf_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst
);

    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    assign rst = ~stage2_n;

endmodule
