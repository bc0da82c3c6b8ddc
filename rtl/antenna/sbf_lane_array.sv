module sbf_lane_array (
    input  logic             clk,
    input  logic             rst,
    input  logic [3:0][4:0]  shift,
    input  logic             window_valid,
    input  logic             window_first,
    input  logic             window_last,
    input  logic [1:0]       window_subband,
    input  logic             window_symbol,
    input  logic [1:0]       window_phase,
    input  logic [6:0][31:0] window_newer,
    input  logic [6:0][31:0] window_older,
    input  logic [3:0][15:0] window_coef,
    output logic             result_valid,
    output logic [1:0]       result_subband,
    output logic             result_symbol,
    output logic [3:0][39:0] sum_i,
    output logic [3:0][39:0] sum_q,
    output logic             active
);

    // control beside operand select, pre-add, multiply and final adder
    logic [3:0] stage_valid;
    logic [3:0] stage_first;
    logic [3:0] stage_last;
    logic [3:0][1:0] stage_subband;
    logic [3:0] stage_symbol;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
            result_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], window_valid};
            result_valid <= stage_valid[3] & stage_last[3];
        end
    end

    always_ff @(posedge clk) begin
        stage_first <= {stage_first[2:0], window_first};
        stage_last <= {stage_last[2:0], window_last};
        stage_subband <= {stage_subband[2:0], window_subband};
        stage_symbol <= {stage_symbol[2:0], window_symbol};
        result_subband <= stage_subband[3];
        result_symbol <= stage_symbol[3];
    end

    // lane 0 starts from the rounding term 2^(shift - 1) of the output, so the
    // lane sum needs no extra row for it
    logic [39:0] round_term;

    always_ff @(posedge clk) begin
        round_term <= (40'd1 << shift[stage_subband[2]]) >> 1;
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
        sbf_lane #(
            .LANE (l)
        ) u_lane (
            .clk          (clk),
            .phase        (window_phase),
            .window_newer (window_newer),
            .window_older (window_older),
            .coefficient  (window_coef[l]),
            .accumulate   (stage_valid[3]),
            .clear        (stage_first[3]),
            .start        ((l == 0) ? round_term : 40'd0),
            .sum_i        (sum_i[l]),
            .sum_q        (sum_q[l])
        );
    end

    assign active = (|stage_valid) | result_valid;

endmodule
