module sbf_post (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [3:0][4:0]  shift,
    input  logic             result_valid,
    input  logic [1:0]       result_subband,
    input  logic             result_symbol,
    input  logic [3:0][39:0] sum_i,
    input  logic [3:0][39:0] sum_q,
    output logic             out_valid,
    output logic [1:0]       out_subband,
    output logic [31:0]      out_iq,
    output logic             out_symbol_start,
    output logic             active
);

    // 3:2 compression, returns {carry, sum}
    function automatic logic [83:0] compress(
        input logic [41:0] x,
        input logic [41:0] y,
        input logic [41:0] z
    );
        logic [40:0] majority;
        majority = (x[40:0] & y[40:0]) | (x[40:0] & z[40:0]) | (y[40:0] & z[40:0]);
        return {majority, 1'b0, x ^ y ^ z};
    endfunction

    function automatic logic [41:0] widen(input logic [39:0] value);
        return {{2{value[39]}}, value};
    endfunction

    function automatic logic [15:0] saturate(input logic [41:0] value);
        logic in_range;
        in_range = (&value[41:15]) | ~(|value[41:15]);
        if (in_range) begin
            return value[15:0];
        end else if (value[41]) begin
            return 16'h8000;
        end else begin
            return 16'h7fff;
        end
    endfunction

    // control
    logic sum_valid;
    logic total_valid;
    logic [1:0] sum_subband;
    logic [1:0] total_subband;
    logic sum_symbol;
    logic total_symbol;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            total_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            sum_valid <= result_valid;
            total_valid <= sum_valid;
            out_valid <= total_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_subband <= result_subband;
        total_subband <= sum_subband;
        out_subband <= total_subband;
        sum_symbol <= result_symbol;
        total_symbol <= sum_symbol;
        out_symbol_start <= total_symbol;
    end

    // lane sum in carry-save form, loaded once per output
    logic [41:0] first_sum_i;
    logic [41:0] first_carry_i;
    logic [41:0] first_sum_q;
    logic [41:0] first_carry_q;

    assign {first_carry_i, first_sum_i} = compress(widen(sum_i[0]), widen(sum_i[1]), widen(sum_i[2]));
    assign {first_carry_q, first_sum_q} = compress(widen(sum_q[0]), widen(sum_q[1]), widen(sum_q[2]));

    logic sum_clk;
    logic [41:0] redundant_sum_i;
    logic [41:0] redundant_carry_i;
    logic [41:0] redundant_sum_q;
    logic [41:0] redundant_carry_q;

    sbf_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (result_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        {redundant_carry_i, redundant_sum_i} <= compress(first_sum_i, first_carry_i, widen(sum_i[3]));
        {redundant_carry_q, redundant_sum_q} <= compress(first_sum_q, first_carry_q, widen(sum_q[3]));
    end

    // final adder
    logic [41:0] total_i;
    logic [41:0] total_q;

    always_ff @(posedge clk) begin
        total_i <= redundant_sum_i + redundant_carry_i;
        total_q <= redundant_sum_q + redundant_carry_q;
    end

    // scale and saturate
    logic [4:0] scale;
    logic [41:0] scaled_i;
    logic [41:0] scaled_q;

    assign scale = shift[total_subband];
    assign scaled_i = $signed(total_i) >>> scale;
    assign scaled_q = $signed(total_q) >>> scale;

    always_ff @(posedge clk) begin
        out_iq <= {saturate(scaled_q), saturate(scaled_i)};
    end

    assign active = sum_valid | total_valid | out_valid;

endmodule
