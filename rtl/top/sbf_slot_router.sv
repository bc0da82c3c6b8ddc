module sbf_slot_router (
    input  logic        clk,
    input  logic        rst,
    input  logic        slot_valid,
    input  logic [3:0]  slot_tag,
    input  logic [23:0] slot_word,
    output logic        sample_valid,
    output logic [2:0]  sample_antenna,
    output logic [23:0] sample_iq,
    output logic        round_open,
    output logic [1:0]  round_index,
    output logic        word_valid,
    output logic        word_header,
    output logic        word_payload,
    output logic [23:0] word_data
);

    logic is_sample;
    logic is_round_open;
    logic [1:0] round_next;

    assign is_sample = slot_valid & ~slot_tag[3];
    assign is_round_open = is_sample & (slot_tag[2:0] == 3'd0);
    assign round_next = is_round_open ? round_index + 2'd1 : round_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
            round_open <= 1'b0;
            round_index <= 2'd0;
            word_valid <= 1'b0;
        end else begin
            sample_valid <= is_sample;
            round_open <= is_round_open;
            round_index <= round_next;
            word_valid <= slot_valid & slot_tag[3];
        end
    end

    // a word with neither kind flag set carries a reserved tag
    always_ff @(posedge clk) begin
        sample_antenna <= slot_tag[2:0];
        sample_iq <= slot_word;
        word_header <= slot_tag == 4'd8;
        word_payload <= slot_tag == 4'd9;
        word_data <= slot_word;
    end

endmodule
