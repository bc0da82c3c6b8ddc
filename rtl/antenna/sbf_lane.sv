module sbf_lane #(
    parameter int LANE
) (
    input  logic             clk,
    input  logic [1:0]       phase,
    input  logic [6:0][31:0] window_newer,
    input  logic [6:0][31:0] window_older,
    input  logic [15:0]      coefficient,
    input  logic             accumulate,
    input  logic             clear,
    input  logic [39:0]      start,
    output logic [39:0]      sum_i,
    output logic [39:0]      sum_q
);

    // operand select: pair 4c + LANE of an output at phase n mod 4, registered
    // because part of the window comes straight from RAM B
    logic [31:0] newer_low;
    logic [31:0] newer_high;
    logic [31:0] older_low;
    logic [31:0] older_high;
    logic [31:0] newer;
    logic [31:0] older;
    logic [15:0] operand_weight;

    assign newer_low = phase[0] ? window_newer[5 - LANE] : window_newer[4 - LANE];
    assign newer_high = phase[0] ? window_newer[3 - LANE] : window_newer[6 - LANE];
    assign older_low = phase[0] ? window_older[2 + LANE] : window_older[1 + LANE];
    assign older_high = phase[0] ? window_older[LANE] : window_older[3 + LANE];

    always_ff @(posedge clk) begin
        newer <= phase[1] ? newer_high : newer_low;
        older <= phase[1] ? older_high : older_low;
        operand_weight <= coefficient;
    end

    // pre-add
    logic [16:0] pair_i;
    logic [16:0] pair_q;
    logic [15:0] weight;

    always_ff @(posedge clk) begin
        pair_i <= {newer[15], newer[15:0]} + {older[15], older[15:0]};
        pair_q <= {newer[31], newer[31:16]} + {older[31], older[31:16]};
        weight <= operand_weight;
    end

    // multiply, two stages
    logic [32:0] product_i;
    logic [32:0] product_q;

    sbf_multiplier u_multiply_i (
        .clk          (clk),
        .multiplicand (pair_i),
        .multiplier   (weight),
        .product      (product_i)
    );

    sbf_multiplier u_multiply_q (
        .clk          (clk),
        .multiplicand (pair_q),
        .multiplier   (weight),
        .product      (product_q)
    );

    // accumulate
    logic [39:0] base_i;
    logic [39:0] base_q;

    assign base_i = clear ? start : sum_i;
    assign base_q = clear ? start : sum_q;

    always_ff @(posedge clk) begin
        if (accumulate) begin
            sum_i <= base_i + {{7{product_i[32]}}, product_i};
            sum_q <= base_q + {{7{product_q[32]}}, product_q};
        end
    end

endmodule
