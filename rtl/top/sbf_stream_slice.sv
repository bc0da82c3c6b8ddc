module sbf_stream_slice #(
    parameter int WIDTH = 71
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_load;
    logic             skid_load;
    logic             main_clk;
    logic             skid_clk;

    assign in_ready = ~skid_valid;
    assign main_load = out_ready | ~out_valid;
    assign skid_load = in_valid & ~skid_valid & ~main_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_load) begin
                out_valid <= skid_valid | in_valid;
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // data registers behind clock gates. the main register also clocks in reset, so that tuser
    // and tlast are known before the first beat.
    sbf_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (rst | (main_load & (skid_valid | in_valid))),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    sbf_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        if (rst) begin
            out_data <= '0;
        end else begin
            out_data <= skid_valid ? skid_data : in_data;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
