module sbf_multiplier (
    input  logic        clk,
    input  logic [16:0] multiplicand,
    input  logic [15:0] multiplier,
    output logic [32:0] product
);

    // radix-4 booth rows carry their sign bit inverted, and this constant
    // removes the 2^17 offset of every row (-0xAAAA0000 modulo 2^33)
    localparam logic [32:0] SIGN_OFFSET = 33'h1_5556_0000;

    // 3:2 compression, returns {carry, sum}
    function automatic logic [65:0] compress(
        input logic [32:0] x,
        input logic [32:0] y,
        input logic [32:0] z
    );
        logic [31:0] majority;
        majority = (x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]);
        return {majority, 1'b0, x ^ y ^ z};
    endfunction

    logic [16:0] multiplier_bits;
    logic [7:0][32:0] rows;
    logic [7:0] negate;
    logic [32:0] correction;

    assign multiplier_bits = {multiplier, 1'b0};

    // booth digits and partial products
    for (genvar i = 0; i < 8; i++) begin : g_row
        logic [2:0] digit;
        logic one;
        logic two;
        logic [17:0] magnitude;
        logic [17:0] signed_row;

        assign digit = multiplier_bits[2*i+2:2*i];
        assign one = digit[1] ^ digit[0];
        assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
        assign negate[i] = digit[2];

        always_comb begin
            if (one) begin
                magnitude = {multiplicand[16], multiplicand};
            end else if (two) begin
                magnitude = {multiplicand, 1'b0};
            end else begin
                magnitude = '0;
            end
        end

        assign signed_row = magnitude ^ {18{digit[2]}};

        // the +1 of a negated row sits in the free bits below the next row
        if (i == 0) begin : g_first
            assign rows[i] = 33'({~signed_row[17], signed_row[16:0]});
        end else begin : g_next
            assign rows[i] = (33'({~signed_row[17], signed_row[16:0]}) << (2 * i)) | (33'(negate[i-1]) << (2 * i - 2));
        end
    end

    always_comb begin
        correction = SIGN_OFFSET;
        correction[14] = negate[7];
    end

    // compression to two rows
    logic [32:0] sum_a;
    logic [32:0] carry_a;
    logic [32:0] sum_b;
    logic [32:0] carry_b;
    logic [32:0] sum_c;
    logic [32:0] carry_c;
    logic [32:0] sum_d;
    logic [32:0] carry_d;
    logic [32:0] sum_e;
    logic [32:0] carry_e;
    logic [32:0] sum_f;
    logic [32:0] carry_f;
    logic [32:0] sum_g;
    logic [32:0] carry_g;

    assign {carry_a, sum_a} = compress(rows[0], rows[1], rows[2]);
    assign {carry_b, sum_b} = compress(rows[3], rows[4], rows[5]);
    assign {carry_c, sum_c} = compress(rows[6], rows[7], correction);

    assign {carry_d, sum_d} = compress(sum_a, carry_a, sum_b);
    assign {carry_e, sum_e} = compress(carry_b, sum_c, carry_c);

    assign {carry_f, sum_f} = compress(sum_d, carry_d, sum_e);

    assign {carry_g, sum_g} = compress(sum_f, carry_f, carry_e);

    // stage 1: redundant product, stage 2: final adder
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;

    always_ff @(posedge clk) begin
        partial_sum <= sum_g;
        partial_carry <= carry_g;
    end

    always_ff @(posedge clk) begin
        product <= partial_sum + partial_carry;
    end

endmodule
