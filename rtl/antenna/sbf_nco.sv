module sbf_nco (
    input  logic             clk,
    input  logic             apply,
    input  logic [3:0][31:0] increment,

    // one phase step, results two cycles later
    input  logic             step,
    input  logic [1:0]       step_subband,
    output logic [14:0]      sine,
    output logic [14:0]      cosine,
    output logic             sine_negative,
    output logic             cosine_negative
);

    // phase accumulators
    logic [3:0][31:0] phase;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (apply) begin
                phase[s] <= 32'd0;
            end else if (step && (step_subband == 2'(s))) begin
                phase[s] <= phase[s] + increment[s];
            end
        end
    end

    // quadrant and table indices
    logic [9:0] angle;
    logic [8:0] index;
    logic [8:0] mirror;
    logic [8:0] sine_index;
    logic [8:0] cosine_index;
    logic       sine_sign;
    logic       cosine_sign;

    assign angle = phase[step_subband][31:22];
    assign index = {1'b0, angle[7:0]};
    assign mirror = 9'd256 - index;

    always_ff @(posedge clk) begin
        sine_index <= angle[8] ? mirror : index;
        cosine_index <= angle[8] ? index : mirror;
        sine_sign <= angle[9];
        cosine_sign <= angle[9] ^ angle[8];
    end

    // table lookup
    logic [14:0] sine_value;
    logic [14:0] cosine_value;

    sbf_nco_table u_sine_table (
        .index (sine_index),
        .value (sine_value)
    );

    sbf_nco_table u_cosine_table (
        .index (cosine_index),
        .value (cosine_value)
    );

    always_ff @(posedge clk) begin
        sine <= sine_value;
        cosine <= cosine_value;
        sine_negative <= sine_sign;
        cosine_negative <= cosine_sign;
    end

endmodule
