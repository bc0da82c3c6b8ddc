module sbf_timing (
    input  logic        clk,
    input  logic        rst,
    input  logic        round_open,
    input  logic [1:0]  round_index,
    input  logic [3:0]  period_write,
    input  logic [3:0]  first_write,
    input  logic [16:0] register_data,
    input  logic        swap_valid,
    input  logic [1:0]  swap_round,
    output logic [3:0]  tim_symbol,
    output logic        tim_swap
);

    logic [3:0]       swap_pending;
    logic [1:0]       swap_target;
    logic             swap_now;

    logic [3:0][16:0] shadow_period;
    logic [3:0][16:0] shadow_first;
    logic [3:0]       shadow_period_zero;
    logic [3:0]       shadow_first_zero;
    logic [3:0]       changed;

    logic [3:0][16:0] period;
    logic [3:0][16:0] remaining;
    logic [3:0]       running;
    logic [3:0]       reload;
    logic [3:0]       remaining_one;
    logic [3:0]       strobe;

    // swap two rounds after the round of the packet
    assign swap_target = swap_round + 2'd2;
    assign swap_now = round_open & swap_pending[round_index];

    always_ff @(posedge clk) begin
        if (rst) begin
            swap_pending <= 4'd0;
        end else begin
            for (int r = 0; r < 4; r++) begin
                if (swap_valid & (swap_target == 2'(r))) begin
                    swap_pending[r] <= 1'b1;
                end else if (round_open & (round_index == 2'(r))) begin
                    swap_pending[r] <= 1'b0;
                end
            end
        end
    end

    // shadow registers
    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_period <= '0;
            shadow_first <= '0;
            shadow_period_zero <= 4'hF;
            shadow_first_zero <= 4'hF;
            changed <= 4'd0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (period_write[s]) begin
                    shadow_period[s] <= register_data;
                    shadow_period_zero[s] <= register_data == 17'd0;
                end
                if (first_write[s]) begin
                    shadow_first[s] <= register_data;
                    shadow_first_zero[s] <= register_data == 17'd0;
                end
                if (period_write[s] | first_write[s]) begin
                    changed[s] <= 1'b1;
                end else if (swap_now) begin
                    changed[s] <= 1'b0;
                end
            end
        end
    end

    // Each counter holds the rounds left to the next strobe, which is issued at a count of 1,
    // so a reload needs no subtraction.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            reload[s] = swap_now & changed[s];
            remaining_one[s] = remaining[s] == 17'd1;
            if (reload[s]) begin
                strobe[s] = round_open & ~shadow_period_zero[s] & shadow_first_zero[s];
            end else begin
                strobe[s] = round_open & running[s] & remaining_one[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            period <= '0;
            remaining <= '0;
            running <= 4'd0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (reload[s]) begin
                    period[s] <= shadow_period[s];
                    running[s] <= ~shadow_period_zero[s];
                    remaining[s] <= shadow_first_zero[s] ? shadow_period[s] : shadow_first[s];
                end else if (round_open & running[s]) begin
                    remaining[s] <= remaining_one[s] ? period[s] : remaining[s] - 17'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tim_symbol <= 4'd0;
            tim_swap <= 1'b0;
        end else begin
            tim_symbol <= strobe;
            tim_swap <= swap_now;
        end
    end

endmodule
