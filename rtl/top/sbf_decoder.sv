module sbf_decoder (
    input  logic        clk,
    input  logic        rst,
    input  logic        word_valid,
    input  logic        word_header,
    input  logic        word_payload,
    input  logic [23:0] word_data,
    input  logic [1:0]  word_round,
    output logic        cfg_valid,
    output logic [7:0]  cfg_mask,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    output logic [3:0]  period_write,
    output logic [3:0]  first_write,
    output logic [16:0] register_data,
    output logic        swap_valid,
    output logic [1:0]  swap_round
);

    localparam logic [1:0] WAIT_HEADER = 2'd0;
    localparam logic [1:0] WAIT_PAYLOAD0 = 2'd1;
    localparam logic [1:0] WAIT_PAYLOAD1 = 2'd2;
    localparam logic [11:0] SWAP_EN_ADDRESS = 12'h121;

    logic [1:0]  state;
    logic [7:0]  packet_mask;
    logic [11:0] packet_address;
    logic [23:0] packet_high;
    logic [15:0] crc;
    logic [15:0] crc_word_in;
    logic [15:0] crc_word_out;
    logic [15:0] crc_last_out;
    logic        format_ok;
    logic        take_payload0;
    logic        take_payload1;

    logic        check_valid;
    logic [15:0] check_crc;
    logic [15:0] check_expected;
    logic [7:0]  check_mask;
    logic [11:0] check_address;
    logic [31:0] check_data;
    logic [1:0]  check_round;

    logic        result_valid;
    logic        result_match;
    logic [7:0]  result_mask;
    logic [8:0]  result_address;
    logic [31:0] result_data;
    logic [1:0]  result_round;
    logic        result_partition;
    logic        result_swap_enable;
    logic [3:0]  result_period;
    logic [3:0]  result_first;
    logic        result_swap;
    logic        result_start;
    logic        top_register;

    logic        crc_error;
    logic        crc_bad;
    logic        accept;

    // framing
    assign format_ok = word_data[15:12] == 4'b0101;
    assign take_payload0 = word_valid & word_payload & (state == WAIT_PAYLOAD0);
    assign take_payload1 = word_valid & word_payload & (state == WAIT_PAYLOAD1);

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= WAIT_HEADER;
        end else if (word_valid) begin
            if (word_header) begin
                state <= format_ok ? WAIT_PAYLOAD0 : WAIT_HEADER;
            end else if (take_payload0) begin
                state <= WAIT_PAYLOAD1;
            end else begin
                state <= WAIT_HEADER;
            end
        end
    end

    // running crc, one step per word
    assign crc_word_in = word_header ? 16'hFFFF : crc;

    sbf_crc16 #(
        .DATA_WIDTH (24)
    ) u_crc_word (
        .crc_in  (crc_word_in),
        .data    (word_data),
        .crc_out (crc_word_out)
    );

    sbf_crc16 #(
        .DATA_WIDTH (8)
    ) u_crc_last (
        .crc_in  (crc),
        .data    (word_data[23:16]),
        .crc_out (crc_last_out)
    );

    always_ff @(posedge clk) begin
        if (word_valid & word_header) begin
            packet_mask <= word_data[23:16];
            packet_address <= word_data[11:0];
        end
        if (take_payload0) begin
            packet_high <= word_data;
        end
        if ((word_valid & word_header) | take_payload0) begin
            crc <= crc_word_out;
        end
    end

    // check stage
    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= take_payload1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_payload1) begin
            check_crc <= crc_last_out;
            check_expected <= word_data[15:0];
            check_mask <= packet_mask;
            check_address <= packet_address;
            check_data <= {packet_high, word_data[23:16]};
            check_round <= word_round;
        end
    end

    // compare and address decode
    assign top_register = check_address[11] & (check_address[10:4] == 7'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_match <= check_crc == check_expected;
        result_mask <= check_mask;
        result_address <= check_address[8:0];
        result_data <= check_data;
        result_round <= check_round;
        result_partition <= check_address[11:9] == 3'd0;
        result_swap_enable <= check_address == SWAP_EN_ADDRESS;
        for (int s = 0; s < 4; s++) begin
            result_period[s] <= top_register & (check_address[3:0] == 4'(s));
            result_first[s] <= top_register & (check_address[3:0] == 4'(s + 4));
        end
        result_swap <= top_register & (check_address[3:0] == 4'd8);
        result_start <= top_register & (check_address[3:0] == 4'd9);
    end

    // A bad crc sets the error flag and, in the same cycle, clears SWAP_EN in every partition
    // so that a partly loaded configuration cannot be swapped in.
    assign crc_bad = result_valid & ~result_match;
    assign accept = result_valid & result_match;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_valid <= 1'b0;
            period_write <= 4'd0;
            first_write <= 4'd0;
            swap_valid <= 1'b0;
            crc_error <= 1'b0;
        end else begin
            cfg_valid <= crc_bad | (accept & result_partition & ~(result_swap_enable & crc_error));
            period_write <= {4{accept}} & result_period;
            first_write <= {4{accept}} & result_first;
            swap_valid <= accept & result_swap & ~crc_error;
            crc_error <= crc_bad | (crc_error & ~(accept & result_start));
        end
    end

    always_ff @(posedge clk) begin
        cfg_mask <= crc_bad ? 8'hFF : result_mask;
        cfg_addr <= crc_bad ? SWAP_EN_ADDRESS[8:0] : result_address;
        cfg_data <= crc_bad ? 32'd0 : result_data;
        register_data <= result_data[16:0];
        swap_round <= result_round;
    end

endmodule
