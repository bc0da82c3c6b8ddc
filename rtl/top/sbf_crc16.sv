module sbf_crc16 #(
    parameter int DATA_WIDTH = 8
) (
    input  logic [15:0]           crc_in,
    input  logic [DATA_WIDTH-1:0] data,
    output logic [15:0]           crc_out
);

    // polynomial 0x1021, most significant bit first
    always_comb begin
        logic feedback;
        crc_out = crc_in;
        for (int i = DATA_WIDTH - 1; i >= 0; i--) begin
            feedback = crc_out[15] ^ data[i];
            crc_out = {crc_out[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
        end
    end

endmodule
