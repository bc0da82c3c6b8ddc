`timescale 1ns/1ps

module clamp_tb;

    localparam real DFE_PERIOD_NS = 1.6276;
    localparam int BEATS_WANTED = 300;
    localparam int TIMEOUT_CYCLES = 12000;
    localparam int MAX_REPORTS = 10;
    localparam int STOP_AFTER_ERRORS = 50;

    logic        clk;
    logic        rst_n;
    logic        dfe_clk;
    logic        dfe_rst_n;
    logic [23:0] dfe_iq;
    logic [3:0]  dfe_tag;
    logic        dfe_valid;
    logic [63:0] fft_tdata;
    logic [5:0]  fft_tuser;
    logic        fft_tlast;
    logic        fft_tvalid;
    logic        fft_tready;
    logic        pwr_off_req;
    logic        pwr_good;
    logic        pwr_off_ack;
    logic [34:0] scan_out;

    sbf_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .dfe_clk     (dfe_clk),
        .dfe_rst_n   (dfe_rst_n),
        .dfe_iq      (dfe_iq),
        .dfe_tag     (dfe_tag),
        .dfe_valid   (dfe_valid),
        .fft_tdata   (fft_tdata),
        .fft_tuser   (fft_tuser),
        .fft_tlast   (fft_tlast),
        .fft_tvalid  (fft_tvalid),
        .fft_tready  (fft_tready),
        .pwr_off_req (pwr_off_req),
        .pwr_good    (pwr_good),
        .pwr_off_ack (pwr_off_ack),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (35'd0),
        .scan_out    (scan_out)
    );

    int          errors;
    int          beats;
    int          unknown_before_first_beat;
    bit          checking;
    bit          first_beat_seen;
    int          slot;
    logic [31:0] noise;
    logic [27:0] words [$];

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_REPORTS) begin
            $display("error at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // clocks
    initial begin
        clk = 1'b0;
        forever begin
            #0.5;
            clk = ~clk;
        end
    end

    initial begin
        dfe_clk = 1'b0;
        #0.3;
        forever begin
            #(DFE_PERIOD_NS / 2.0);
            dfe_clk = ~dfe_clk;
        end
    end

    // unpowered row
    `define UNPOWERED(partition) \
        force dut.partition.out_data = 'x; \
        force dut.partition.out_subband = 'x; \
        force dut.partition.out_symbol_start = 1'bx; \
        force dut.partition.out_last = 1'bx; \
        force dut.partition.out_valid = 1'bx; \
        force dut.partition.scan_out = 'x;

    initial begin
        `UNPOWERED(u_ant4)
        `UNPOWERED(u_ant5)
        `UNPOWERED(u_ant6)
        `UNPOWERED(u_ant7)
        if ($test$plusargs("open_clamps")) begin
            force dut.clamp_enable = 1'b0;
        end
    end

    // packets
    function automatic logic [15:0] packet_crc(logic [23:0] header, logic [23:0] payload0, logic [7:0] data_low);
        logic [55:0] bits;
        logic [15:0] crc;
        logic        feedback;
        bits = {header, payload0, data_low};
        crc = 16'hFFFF;
        for (int i = 55; i >= 0; i--) begin
            feedback = crc[15] ^ bits[i];
            crc = {crc[14:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 16'h1021;
            end
        end
        return crc;
    endfunction

    function automatic void write(logic [7:0] mask, logic [11:0] address, logic [31:0] data);
        logic [23:0] header;
        header = {mask, 4'b0101, address};
        words.push_back({4'd8, header});
        words.push_back({4'd9, data[31:8]});
        words.push_back({4'd9, data[7:0], packet_crc(header, data[31:8], data[7:0])});
    endfunction

    // dfe slots, ten to a round: antennas 0 to 7, then two configuration slots
    always @(posedge dfe_clk) begin
        noise = $urandom;
        slot <= (slot == 9) ? 0 : slot + 1;
        if (slot < 8) begin
            dfe_valid <= 1'b1;
            dfe_tag <= 4'(slot);
            dfe_iq <= noise[23:0];
        end else if (words.size() > 0) begin
            dfe_valid <= 1'b1;
            {dfe_tag, dfe_iq} <= words.pop_front();
        end else begin
            dfe_valid <= 1'b0;
            dfe_tag <= noise[31:28];
            dfe_iq <= noise[23:0];
        end
    end

    // every output known on every edge, and only beats of antennas 0 to 3
    always @(posedge clk) begin
        if (checking) begin
            if ((^{fft_tvalid, pwr_off_ack, scan_out}) === 1'bx) begin
                fail($sformatf("fft_tvalid %b pwr_off_ack %b scan_out %b", fft_tvalid, pwr_off_ack, scan_out));
            end
            if (pwr_off_ack !== 1'b1) begin
                fail("power control left OFF");
            end

            if ((^{fft_tdata, fft_tuser, fft_tlast}) === 1'bx) begin
                if (!first_beat_seen) begin
                    unknown_before_first_beat++;
                end
                fail($sformatf("fft_tdata %h fft_tuser %b fft_tlast %b", fft_tdata, fft_tuser, fft_tlast));
            end
            if (fft_tvalid === 1'b1 && fft_tready) begin
                first_beat_seen = 1;
                if (fft_tuser[5] !== 1'b0) begin
                    fail($sformatf("beat of antenna %0d", fft_tuser[5:3]));
                end else begin
                    beats++;
                end
            end
        end
    end

    initial begin
        errors = 0;
        beats = 0;
        unknown_before_first_beat = 0;
        checking = 0;
        first_beat_seen = 0;
        slot = 9;
        dfe_valid = 1'b0;
        dfe_tag = '0;
        dfe_iq = '0;
        fft_tready = 1'b1;
        pwr_off_req = 1'b1;
        pwr_good = 1'b0;
        rst_n = 1'b0;
        dfe_rst_n = 1'b0;
        #40.0;
        dfe_rst_n = 1'b1;
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1;

        // antennas 0 to 3: four subbands of 16 taps at D = 2 sharing one coefficient set
        for (int word = 0; word < 4; word++) begin
            write(8'h0F, 12'(word), {16'(300 - 37 * word), 16'(260 - 29 * word)});
        end
        for (int s = 0; s < 4; s++) begin
            write(8'h0F, 12'h100 + 12'(8 * s), 32'd16);
            write(8'h0F, 12'h101 + 12'(8 * s), 32'd2);
            write(8'h0F, 12'h102 + 12'(8 * s), 32'd6);
            write(8'h0F, 12'h103 + 12'(8 * s), 32'h0F5C28F6 * 32'(s + 1));
            write(8'h0F, 12'h106 + 12'(8 * s), 32'd32);
            write(8'h00, 12'h800 + 12'(s), 32'd64);
            write(8'h00, 12'h804 + 12'(s), 32'(5 * s));
        end
        write(8'h0F, 12'h120, 32'hF);
        write(8'h0F, 12'h121, 32'h1);
        write(8'h00, 12'h808, 32'd0);

        fork
            wait (beats >= BEATS_WANTED);
            wait (errors >= STOP_AFTER_ERRORS);
            repeat (TIMEOUT_CYCLES) @(posedge clk);
        join_any
        @(posedge clk);
        if (beats < BEATS_WANTED && errors < STOP_AFTER_ERRORS) begin
            fail($sformatf("only %0d beats of antennas 0 to 3 in %0d cycles", beats, TIMEOUT_CYCLES));
        end
        $display("clamp: %0d beats of antennas 0 to 3, %0d errors, payload unknown on %0d edges before the first beat",
                 beats, errors, unknown_before_first_beat);
        $display("clamp: %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
