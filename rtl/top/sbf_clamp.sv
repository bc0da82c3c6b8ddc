module sbf_clamp #(
    parameter int WIDTH = 73
) (
    input  logic             clamp_enable,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

    logic pass;

    assign pass = ~clamp_enable;

    // Kit cells are instantiated so that the clamps stay single AND gates on VDD through
    // synthesis, where the power intent can find them.
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        AND2x2_ASAP7_75t_L u_and (
            .A (in_data[i]),
            .B (pass),
            .Y (out_data[i])
        );
    end

endmodule
