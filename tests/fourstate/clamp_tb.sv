`timescale 1ns/1ps

module clamp_tb;

    localparam real DFE_PERIOD_NS = 1.6276;
    localparam int RESET_CYCLES = 8;
    localparam int TIMEOUT_CYCLES = 6000;
    localparam int MAX_REPORTS = 10;
    localparam int STOP_AFTER_ERRORS = 50;

    // two-beat symbols with a cyclic prefix, at the shortest period of (CP_LEN + FFT_LEN) x D rounds
    localparam int TAPS = 8;
    localparam int DECIM = 2;
    localparam int CP_LEN = 2;
    localparam int FFT_LEN = 4;
    localparam int SYM_PERIOD = 12;
    localparam int SYM_FIRST = 4;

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
    int          cycles;
    int          symbols_wanted;
    int          waited;
    logic [31:0] signature;
    int          checked;
    int          unknown_data;
    int          unknown_user;
    int          unknown_last;
    int          unknown_valid;
    int          unknown_ack;
    int          unknown_scan;
    bit          checking;
    int          symbols [4][4];
    int          symbol_beats [4][4];
    bit          in_symbol [4][4];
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
        force dut.partition.out_head = 1'bx; \
        force dut.partition.out_valid = 1'bx; \
        force dut.partition.out_pending = 'x; \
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

    // every output known on every edge, and only whole symbols of antennas 0 to 3
    always @(posedge clk) begin
        cycles++;
        if (checking) begin
            checked++;
            unknown_data += int'($isunknown(fft_tdata));
            unknown_user += int'($isunknown(fft_tuser));
            unknown_last += int'($isunknown(fft_tlast));
            unknown_valid += int'($isunknown(fft_tvalid));
            unknown_ack += int'($isunknown(pwr_off_ack));
            unknown_scan += int'($isunknown(scan_out));
            // Icarus 13.0 can report a known concatenation as unknown, so each port is tested alone
            if ($isunknown(fft_tvalid) || $isunknown(pwr_off_ack) || $isunknown(scan_out)) begin
                fail($sformatf("fft_tvalid %b pwr_off_ack %b scan_out %b", fft_tvalid, pwr_off_ack, scan_out));
            end
            if (pwr_off_ack !== 1'b1) begin
                fail("power control left OFF");
            end

            if ($isunknown(fft_tdata) || $isunknown(fft_tuser) || $isunknown(fft_tlast)) begin
                fail($sformatf("fft_tdata %h fft_tuser %b fft_tlast %b", fft_tdata, fft_tuser, fft_tlast));
            end else if (fft_tvalid === 1'b1 && fft_tready) begin
                if (fft_tuser[5] !== 1'b0) begin
                    fail($sformatf("beat of antenna %0d", fft_tuser[5:3]));
                end else begin
                    beats++;
                    signature = {signature[30:0], signature[31]} ^ fft_tdata[31:0] ^ fft_tdata[63:32] ^
                                32'({fft_tuser, fft_tlast});
                    count_beat(fft_tuser[4:3], fft_tuser[2:1], fft_tuser[0], fft_tlast);
                end
            end
        end
    end

    function automatic void count_beat(int antenna, int subband, bit start, bit last);
        if (start) begin
            if (in_symbol[antenna][subband]) begin
                fail($sformatf("antenna %0d subband %0d: symbol cut after %0d beats", antenna, subband,
                               symbol_beats[antenna][subband]));
            end
            in_symbol[antenna][subband] = 1;
            symbol_beats[antenna][subband] = 0;
        end
        if (!in_symbol[antenna][subband]) begin
            fail($sformatf("antenna %0d subband %0d: beat outside a symbol", antenna, subband));
            return;
        end
        symbol_beats[antenna][subband]++;
        if (last) begin
            if (symbol_beats[antenna][subband] == FFT_LEN / 2) begin
                symbols[antenna][subband]++;
            end else begin
                fail($sformatf("antenna %0d subband %0d: symbol of %0d beats", antenna, subband,
                               symbol_beats[antenna][subband]));
            end
            in_symbol[antenna][subband] = 0;
        end
    endfunction

    function automatic int fewest_symbols();
        int fewest;
        fewest = symbols[0][0];
        for (int antenna = 0; antenna < 4; antenna++) begin
            for (int subband = 0; subband < 4; subband++) begin
                if (symbols[antenna][subband] < fewest) begin
                    fewest = symbols[antenna][subband];
                end
            end
        end
        return fewest;
    endfunction

    initial begin
        errors = 0;
        beats = 0;
        signature = '0;
        cycles = 0;
        checked = 0;
        unknown_data = 0;
        unknown_user = 0;
        unknown_last = 0;
        unknown_valid = 0;
        unknown_ack = 0;
        unknown_scan = 0;
        checking = 0;
        if (!$value$plusargs("symbols=%d", symbols_wanted)) begin
            symbols_wanted = 1;
        end
        slot = 9;
        dfe_valid = 1'b0;
        dfe_tag = '0;
        dfe_iq = '0;
        fft_tready = 1'b1;
        pwr_off_req = 1'b1;
        pwr_good = 1'b0;
        rst_n = 1'b0;
        dfe_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        checking = 1;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        dfe_rst_n = 1'b1;
        rst_n = 1'b1;

        // a packet that arrives before the synchronized resets have left is discarded
        repeat (RESET_CYCLES) @(posedge clk);

        // antennas 0 to 3: four subbands of 8 taps at D = 2 sharing one coefficient set
        for (int word = 0; word < TAPS / 4; word++) begin
            write(8'h0F, 12'(word), {16'(300 - 37 * word), 16'(260 - 29 * word)});
        end
        for (int s = 0; s < 4; s++) begin
            write(8'h0F, 12'h100 + 12'(8 * s), 32'(TAPS));
            write(8'h0F, 12'h101 + 12'(8 * s), 32'(DECIM));
            write(8'h0F, 12'h102 + 12'(8 * s), 32'd8);
            write(8'h0F, 12'h103 + 12'(8 * s), 32'h0F5C28F6 * 32'(s + 1));
            write(8'h0F, 12'h105 + 12'(8 * s), 32'(CP_LEN));
            write(8'h0F, 12'h106 + 12'(8 * s), 32'(FFT_LEN));
            write(8'h00, 12'h800 + 12'(s), 32'(SYM_PERIOD));
            write(8'h00, 12'h804 + 12'(s), 32'(SYM_FIRST));
        end
        write(8'h0F, 12'h120, 32'hF);
        write(8'h0F, 12'h121, 32'h1);
        write(8'h00, 12'h808, 32'd0);

        waited = 0;
        while (fewest_symbols() < symbols_wanted && errors < STOP_AFTER_ERRORS && waited < TIMEOUT_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        @(posedge clk);
        if (fewest_symbols() < symbols_wanted && errors < STOP_AFTER_ERRORS) begin
            fail($sformatf("fewer than %0d symbols in a subband after %0d cycles", symbols_wanted, cycles));
        end
        $display("clamp: symbols delivered by antenna, subbands 0 to 3");
        for (int antenna = 0; antenna < 4; antenna++) begin
            $display("clamp:   antenna %0d  %0d %0d %0d %0d", antenna, symbols[antenna][0], symbols[antenna][1],
                     symbols[antenna][2], symbols[antenna][3]);
        end
        $display("clamp: %0d cycles of clk, %0d beats of antennas 0 to 3, %0d errors", cycles, beats, errors);
        $display("clamp: unknown on edges of %0d: fft_tdata %0d, fft_tuser %0d, fft_tlast %0d, fft_tvalid %0d, %s",
                 checked, unknown_data, unknown_user, unknown_last, unknown_valid,
                 $sformatf("pwr_off_ack %0d, scan_out %0d", unknown_ack, unknown_scan));
        $display("clamp: beat signature %h", signature);
        $display("clamp: %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
