module sbf_power_control (
    input  logic       clk,
    input  logic       rst,
    input  logic       test_mode,
    input  logic       pwr_off_req,
    input  logic       pwr_good,
    output logic       pwr_off_ack,
    input  logic [3:0] north_open,
    input  logic [3:0] north_rst,
    output logic       drain,
    output logic       partition_rst,
    output logic       clamp_enable
);

    localparam logic [1:0] OFF = 2'd0;
    localparam logic [1:0] WAKE = 2'd1;
    localparam logic [1:0] ON = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    logic       off_request;
    logic       power_good;
    logic [1:0] state;
    logic [1:0] state_next;
    logic [4:0] wake_count;
    logic       clamp;

    // port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            off_request <= 1'b0;
            power_good <= 1'b0;
            pwr_off_ack <= 1'b1;
        end else begin
            off_request <= pwr_off_req;
            power_good <= pwr_good;
            pwr_off_ack <= (state == OFF) & (&north_rst);
        end
    end

    // OFF is left only once the partition reset flip-flops have been seen asserted, so even a
    // request that falls during DRAIN resets the partitions and pulses the ack.
    // The drain flag and the open flags are both registered from next state, so an open flag
    // seen in the first drain cycle already covers every symbol the merge nodes let through.
    always_comb begin
        state_next = state;
        case (state)
            OFF: begin
                if (~off_request & power_good & (&north_rst)) begin
                    state_next = WAKE;
                end
            end
            WAKE: begin
                if (wake_count == 5'd31) begin
                    state_next = ON;
                end
            end
            ON: begin
                if (off_request) begin
                    state_next = DRAIN;
                end
            end
            default: begin
                if (north_open == 4'd0) begin
                    state_next = OFF;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= OFF;
            wake_count <= 5'd0;
            drain <= 1'b0;
            partition_rst <= 1'b1;
            clamp <= 1'b1;
        end else begin
            state <= state_next;
            if (state == WAKE) begin
                wake_count <= wake_count + 5'd1;
            end else begin
                wake_count <= 5'd0;
            end
            drain <= state_next == DRAIN;
            if (state_next == OFF) begin
                partition_rst <= 1'b1;
            end else if ((state == WAKE) & (wake_count == 5'd15)) begin
                partition_rst <= 1'b0;
            end
            clamp <= (state_next == OFF) | (state_next == WAKE);
        end
    end

    // scan shift through the switched row must not depend on the shifted clamp register
    assign clamp_enable = clamp & ~test_mode;

endmodule
