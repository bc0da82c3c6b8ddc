module sbf_mixer (
    input  logic        clk,
    input  logic        rst,
    input  logic [3:0]  enable,

    // input fifo head
    input  logic        head_valid,
    input  logic [23:0] head_iq,
    input  logic [3:0]  head_symbol,
    input  logic        head_swap,
    output logic        pop,

    // swap
    input  logic        filter_busy,
    input  logic        align_busy,
    output logic        apply_request,
    input  logic        apply,

    // nco
    output logic        step,
    output logic [1:0]  step_subband,
    input  logic [14:0] sine,
    input  logic [14:0] cosine,
    input  logic        sine_negative,
    input  logic        cosine_negative,

    // mixed samples
    output logic        mix_valid,
    output logic [1:0]  mix_subband,
    output logic [31:0] mix_iq,
    output logic        mix_symbol
);

    function automatic logic [1:0][27:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
        add3[0] = a ^ b ^ c;
        add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // radix-4 booth product of a signed sample and an unsigned table value, negated by
    // flipping every digit. the rows carry an inverted sign bit instead of a sign
    // extension, so the sum and carry pair exceeds the product by BOOTH_OFFSET.
    localparam logic [27:0] BOOTH_OFFSET = 28'd89456640;

    function automatic logic [1:0][27:0] multiply(input logic [11:0] sample, input logic negate, input logic [14:0] magnitude);
        logic [12:0]      extended;
        logic [6:0][27:0] row;
        logic [1:0][27:0] level1a;
        logic [1:0][27:0] level1b;
        logic [1:0][27:0] level2;
        logic [1:0][27:0] level3;
        extended = {sample, 1'b0};
        row = '0;
        for (int j = 0; j < 6; j++) begin
            logic        one;
            logic        two;
            logic        negative;
            logic [15:0] selected;
            logic [16:0] partial;
            one = extended[2*j+1] ^ extended[2*j];
            two = (extended[2*j+2] & ~extended[2*j+1] & ~extended[2*j]) | (~extended[2*j+2] & extended[2*j+1] & extended[2*j]);
            negative = extended[2*j+2] ^ negate;
            selected = one ? {1'b0, magnitude} : (two ? {magnitude, 1'b0} : 16'd0);
            partial = {~negative, negative ? ~selected : selected};
            row[j] = row[j] | (28'(partial) << (2 * j));
            // the +1 of a negative digit, in bits that the next row leaves free
            row[j+1] = row[j+1] | (28'(negative) << (2 * j));
        end
        level1a = add3(row[0], row[1], row[2]);
        level1b = add3(row[3], row[4], row[5]);
        level2 = add3(level1a[0], level1a[1], level1b[0]);
        level3 = add3(level2[0], level2[1], level1b[1]);
        multiply = add3(level3[0], level3[1], row[6]);
    endfunction

    // subband sequencer, one subband of the fifo head per cycle
    logic       loaded;
    logic       start;
    logic [3:0] remaining;
    logic [3:0] lowest;
    logic [3:0] remaining_after;

    assign lowest = remaining & (~remaining + 4'd1);
    assign remaining_after = remaining & ~lowest;
    assign step = remaining != 4'd0;
    assign step_subband = {lowest[3] | lowest[2], lowest[3] | lowest[1]};

    // a sample that starts a new configuration waits until the swap is applied
    assign start = !loaded && head_valid && (!head_swap || apply);
    assign pop = loaded && (remaining_after == 4'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            loaded <= 1'b0;
            remaining <= 4'd0;
        end else if (start) begin
            loaded <= 1'b1;
            remaining <= enable;
        end else begin
            loaded <= loaded && !pop;
            remaining <= remaining_after;
        end
    end

    // stage 1, beside the nco index stage
    logic        valid1;
    logic [1:0]  subband1;
    logic        symbol1;
    logic [11:0] i1;
    logic [11:0] q1;

    always_ff @(posedge clk) begin
        subband1 <= step_subband;
        symbol1 <= head_symbol[step_subband];
        i1 <= head_iq[23:12];
        q1 <= head_iq[11:0];
    end

    // stage 2, beside the nco table stage
    logic        valid2;
    logic [1:0]  subband2;
    logic        symbol2;
    logic [11:0] i2;
    logic [11:0] q2;

    always_ff @(posedge clk) begin
        subband2 <= subband1;
        symbol2 <= symbol1;
        i2 <= i1;
        q2 <= q1;
    end

    // stage 3, the four products in carry-save form
    // I = xi c + xq s and Q = xq c - xi s, with the signs of c and s moved into the products
    logic                  valid3;
    logic [1:0]            subband3;
    logic                  symbol3;
    logic [3:0][1:0][27:0] product;

    always_ff @(posedge clk) begin
        subband3 <= subband2;
        symbol3 <= symbol2;
        product[0] <= multiply(i2, cosine_negative, cosine);
        product[1] <= multiply(q2, sine_negative, sine);
        product[2] <= multiply(q2, cosine_negative, cosine);
        product[3] <= multiply(i2, !sine_negative, sine);
    end

    // stage 4, sums with rounding, less the offsets of both products
    localparam logic [27:0] ROUNDING = 28'd2048 - 28'd2 * BOOTH_OFFSET;

    logic [1:0][27:0] i_level1;
    logic [1:0][27:0] i_level2;
    logic [1:0][27:0] i_level3;
    logic [1:0][27:0] q_level1;
    logic [1:0][27:0] q_level2;
    logic [1:0][27:0] q_level3;

    assign i_level1 = add3(product[0][0], product[0][1], product[1][0]);
    assign i_level2 = add3(i_level1[0], i_level1[1], product[1][1]);
    assign i_level3 = add3(i_level2[0], i_level2[1], ROUNDING);
    assign q_level1 = add3(product[2][0], product[2][1], product[3][0]);
    assign q_level2 = add3(q_level1[0], q_level1[1], product[3][1]);
    assign q_level3 = add3(q_level2[0], q_level2[1], ROUNDING);

    always_ff @(posedge clk) begin
        mix_subband <= subband3;
        mix_symbol <= symbol3;
        mix_iq[15:0] <= 16'((i_level3[0] + i_level3[1]) >> 12);
        mix_iq[31:16] <= 16'((q_level3[0] + q_level3[1]) >> 12);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            mix_valid <= 1'b0;
        end else begin
            valid1 <= step;
            valid2 <= valid1;
            valid3 <= valid2;
            mix_valid <= valid3;
        end
    end

    // swap drain, the filter raises busy in the cycle after each sample it takes
    logic idle;

    assign idle = !loaded && !valid1 && !valid2 && !valid3 && !mix_valid && !align_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            apply_request <= 1'b0;
        end else begin
            apply_request <= head_valid && head_swap && idle && !filter_busy && !apply_request && !apply;
        end
    end

endmodule
