module sbf_admission (
    input  logic            clk,
    input  logic            rst,
    input  logic            start,
    input  logic [3:0]      enable,
    input  logic [3:0][9:0] taps,
    input  logic [3:0][4:0] decim,
    output logic            checking,
    output logic            admitted
);

    // the load is summed as N/8 times 720720/D (the lcm of 2 to 16), which is exact and
    // admits the same configurations as the rule with ceil(2^32/D).
    localparam logic [26:0] LOAD_LIMIT = 27'd10810800;
    localparam logic [8:0]  TAPS_LIMIT = 9'd128;

    function automatic logic [1:0][25:0] add3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        add3[0] = a ^ b ^ c;
        add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [2:0] step;

    // per subband figures, one subband per step
    logic [1:0]  subband;
    logic        counted;
    logic [9:0]  length;
    logic [4:0]  divisor;
    logic        in_range;
    logic [18:0] weight;
    logic [6:0]  factor;
    logic [18:0] weight_q;
    logic [6:0]  factor_q;
    logic        out_of_range;

    assign subband = step[1:0];
    assign counted = enable[subband] && !step[2];
    assign length = taps[subband];
    assign divisor = decim[subband];
    assign in_range = (length[2:0] == 3'd0) && (length[9:3] != 7'd0) && (length <= 10'd512) && (divisor >= 5'd2) && (divisor <= 5'd16);
    assign factor = counted ? length[9:3] : 7'd0;

    // 720720/D, indexed by D modulo 16
    localparam logic [18:0] WEIGHT [16] = '{
        19'd45045, 19'd0, 19'd360360, 19'd240240, 19'd180180, 19'd144144, 19'd120120, 19'd102960,
        19'd90090, 19'd80080, 19'd72072, 19'd65520, 19'd60060, 19'd55440, 19'd51480, 19'd48048
    };

    assign weight = WEIGHT[divisor[3:0]];

    // product rows of N/8 times the weight
    logic [6:0][25:0] row;
    logic [1:0][25:0] level1a;
    logic [1:0][25:0] level1b;
    logic [1:0][25:0] level2;
    logic [1:0][25:0] level3;
    logic [1:0][25:0] level4;
    logic [25:0]      product_sum;
    logic [25:0]      product_carry;

    always_comb begin
        for (int b = 0; b < 7; b++) begin
            row[b] = factor_q[b] ? (26'(weight_q) << b) : 26'd0;
        end
    end

    assign level1a = add3(row[0], row[1], row[2]);
    assign level1b = add3(row[3], row[4], row[5]);
    assign level2 = add3(level1a[0], level1a[1], level1b[0]);
    assign level3 = add3(level2[0], level2[1], level1b[1]);
    assign level4 = add3(level3[0], level3[1], row[6]);

    // running sums
    logic [26:0] load_total;
    logic [8:0]  taps_total;
    logic [26:0] load_next;

    assign load_next = load_total + 27'(product_sum) + 27'(product_carry);

    always_ff @(posedge clk) begin
        weight_q <= weight;
        factor_q <= factor;
        product_sum <= level4[0];
        product_carry <= level4[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            checking <= 1'b0;
            admitted <= 1'b0;
            step <= 3'd0;
        end else if (start) begin
            checking <= 1'b1;
            step <= 3'd0;
            load_total <= 27'd0;
            taps_total <= 9'd0;
            out_of_range <= 1'b0;
        end else if (checking) begin
            step <= step + 3'd1;
            if (counted && !in_range) begin
                out_of_range <= 1'b1;
            end
            if (step != 3'd0) begin
                taps_total <= taps_total + 9'(factor_q);
            end
            if (step >= 3'd2) begin
                load_total <= load_next;
            end
            if (step == 3'd6) begin
                checking <= 1'b0;
                admitted <= !out_of_range && (taps_total <= TAPS_LIMIT) && (load_total <= LOAD_LIMIT);
            end
        end
    end

endmodule
