`timescale 1ns/1ps

module sbf_top_tb;
    import sbf_tb_pkg::*;

    localparam real DFE_PERIOD_NS = 1.6276;
    localparam real WATCHDOG_NS = 120000.0;
    localparam int MAX_REPORTS = 20;
    localparam int STOP_AFTER_ERRORS = 60;

    // writes to a partition wait this many rounds after a swap
    localparam longint WRITE_GUARD_ROUNDS = 17;

    // latest time from a sample to its beat at the merge while tready is mostly high
    localparam longint DRAIN_LATENCY_PS = 1500000;

    // dut ports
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

    // run options
    string test_name;
    int    seed;
    real   clk_period_ns;

    // results
    int  errors;
    int  dropped_samples;
    int  unexpected_beats;
    int  beats_total;
    bit  concluded;
    bit  started;

    // random numbers of the bench's own, so that a reseeded simulator gives the same stimulus
    logic [63:0] prng_state;

    // reference model, and for a partition whose swap may go either way, the model of the other outcome
    partition_model parts [8];
    partition_model twins [8];
    int             twin_taken [8];

    // dfe driver
    typedef enum logic [1:0] {
        PACKET,
        RAW_WORD,
        HOLD
    } request_kind_t;

    typedef struct packed {
        request_kind_t kind;
        logic [7:0]    mask;
        logic [11:0]   address;
        logic [31:0]   data;
        logic [3:0]    format;
        logic          bad_crc;
        logic          valid;
        logic [3:0]    tag;
        logic [23:0]   word;
        logic          start;
        logic          optional;
        logic [31:0]   round;
    } request_t;

    typedef struct packed {
        logic        valid;
        logic [3:0]  tag;
        logic [23:0] word;
    } word_t;

    request_t    requests [$];
    word_t       words [$];
    longint      round;
    int          slot;
    bit          samples_on;
    bit          in_reset;
    bit          tone_mode;
    real         tone_phase [8];
    real         tone_step [8];
    int          coef_image [512];

    // decoder and timing generator model
    int          packet_state;
    logic [23:0] packet_header;
    logic [23:0] packet_payload0;
    bit          crc_error;
    int          crc_failures;
    logic [16:0] shadow_period [4];
    logic [16:0] shadow_first [4];
    bit          changed [4];
    longint      period [4];
    longint      next_strobe [4];
    longint      last_strobe [4];
    longint      swap_round;
    longint      last_swap_round;
    bit          round_swap;
    logic [3:0]  round_strobe;

    // fft side
    int          ready_mode;
    bit          ready_forced;
    int          ready_hold;
    bit          ready_level;
    longint      cycle;
    int          reset_cycles;
    int          run_cycles;
    bit          judging;
    bit          last_valid;
    bit          last_ready;
    logic [63:0] last_data;
    logic [5:0]  last_user;
    bit          last_last;
    bit          open_symbol [8][4];
    int          open_id [8][4];
    int          running_at_off [8][4];
    int          delivered [8][4];
    bit          drops_allowed;
    int          discarded [8][4];
    int          discard_runs [8][4];

    // power controller
    bit          last_ack;
    bit          upper_off;
    longint      upper_on_cycle;
    bit          draining;
    bit          drain_acked;
    longint      request_ps;
    int          open_at_request;

    function automatic logic [31:0] random32();
        prng_state = prng_state ^ (prng_state << 13);
        prng_state = prng_state ^ (prng_state >> 7);
        prng_state = prng_state ^ (prng_state << 17);
        return prng_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_REPORTS) begin
            $display("error at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // clocks
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.0;
        end
        forever begin
            #(clk_period_ns / 2.0);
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

    // samples
    function automatic logic [23:0] next_sample(int antenna);
        logic [31:0] bits;
        int value_i;
        int value_q;
        bits = random32();
        if (tone_mode) begin
            tone_phase[antenna] = tone_phase[antenna] + tone_step[antenna];
            value_i = int'($floor(1700.0 * $cos(tone_phase[antenna]) + 0.5)) + int'(bits[7:0]) - 128;
            value_q = int'($floor(1700.0 * $sin(tone_phase[antenna]) + 0.5)) + int'(bits[15:8]) - 128;
            return {12'(value_i), 12'(value_q)};
        end

        // full-scale values now and then for the sign and saturation paths
        case (bits[5:0])
            6'd0: return {12'h800, bits[31:20]};
            6'd1: return {bits[31:20], 12'h800};
            6'd2: return {12'h7FF, 12'h800};
            6'd3: return {12'h800, 12'h7FF};
            default: return bits[31:8];
        endcase
    endfunction

    // decoder model
    function automatic void apply_write(logic [7:0] mask, logic [11:0] address, logic [31:0] data);
        int s;
        if (address[11]) begin
            s = int'(address[1:0]);
            case (address[10:0])
                11'h000, 11'h001, 11'h002, 11'h003: begin
                    shadow_period[s] = data[16:0];
                    changed[s] = 1;
                end
                11'h004, 11'h005, 11'h006, 11'h007: begin
                    shadow_first[s] = data[16:0];
                    changed[s] = 1;
                end
                11'h008: begin
                    if (!crc_error) begin
                        swap_round = round + 2;
                    end
                end
                11'h009: crc_error = 0;
                default: ;
            endcase
            return;
        end
        if (address[10:9] != 2'b00) begin
            return;
        end
        if (address[8:0] == 9'h121 && crc_error) begin
            return;
        end
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                if (a >= 4 && upper_off) begin
                    continue;
                end
                parts[a].write(address[8:0], data);
                if (twins[a] != null) begin
                    twins[a].write(address[8:0], data);
                end
            end
        end
    endfunction

    function automatic void decode(logic [3:0] tag, logic [23:0] word);
        logic [15:0] crc;
        if (tag >= 4'd10) begin
            packet_state = 0;
        end else if (tag == 4'd8) begin
            packet_header = word;
            packet_state = (word[15:12] == 4'b0101) ? 1 : 0;
        end else if (tag == 4'd9) begin
            if (packet_state == 1) begin
                packet_payload0 = word;
                packet_state = 2;
            end else if (packet_state == 2) begin
                packet_state = 0;
                crc = packet_crc(packet_header, packet_payload0, word[23:16]);
                if (crc != word[15:0]) begin
                    crc_error = 1;
                    crc_failures++;
                    for (int a = 0; a < 8; a++) begin
                        parts[a].swap_enable = 0;
                        if (twins[a] != null) begin
                            twins[a].swap_enable = 0;
                        end
                    end
                end else begin
                    apply_write(packet_header[23:16], packet_header[11:0], {packet_payload0, word[23:16]});
                end
            end
        end
    endfunction

    // timing generator model, at the sample of antenna 0
    function automatic void start_round();
        round_swap = (swap_round == round);
        if (round_swap) begin
            swap_round = -1;
            last_swap_round = round;
            for (int s = 0; s < 4; s++) begin
                if (changed[s]) begin
                    changed[s] = 0;
                    period[s] = longint'(shadow_period[s]);
                    next_strobe[s] = (period[s] != 0) ? round + longint'(shadow_first[s]) : -1;
                end
            end
        end
        for (int s = 0; s < 4; s++) begin
            round_strobe[s] = (next_strobe[s] == round);
            if (round_strobe[s]) begin
                last_strobe[s] = round;
                next_strobe[s] = (period[s] != 0) ? round + period[s] : -1;
            end
        end
    endfunction

    function automatic void reset_model();
        for (int a = 0; a < 8; a++) begin
            parts[a].reset();
            twins[a] = null;
            for (int s = 0; s < 4; s++) begin
                open_symbol[a][s] = 0;
            end
        end
        for (int s = 0; s < 4; s++) begin
            shadow_period[s] = '0;
            shadow_first[s] = '0;
            changed[s] = 0;
            period[s] = 0;
            next_strobe[s] = -1;
            last_strobe[s] = -1;
        end
        packet_state = 0;
        crc_error = 0;
        swap_round = -1;
        last_swap_round = -1000;
        round_swap = 0;
        round_strobe = '0;
    endfunction

    // slot driver
    function automatic bit may_start(request_t request);
        if (!request.start) begin
            return 1;
        end
        if (swap_round >= 0) begin
            return 0;
        end
        return !(!request.address[11] && round <= last_swap_round + WRITE_GUARD_ROUNDS);
    endfunction

    // a register write whose value every addressed copy already holds, so the reset value or the
    // retained value is used in its place
    function automatic bit redundant(request_t request);
        int s;
        if (request.address[11]) begin
            s = int'(request.address[1:0]);
            return request.address[10:2] == 9'h001 && shadow_first[s] == request.data[16:0];
        end
        if (request.address[10:9] != 2'b00) begin
            return 0;
        end
        for (int a = 0; a < 8; a++) begin
            if (request.mask[a] && !(a >= 4 && upper_off) && !parts[a].holds(request.address[8:0], request.data)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // the next request into words, if its time has come
    function automatic void expand_request();
        request_t request;
        logic [23:0] header;
        logic [15:0] crc;
        while (requests.size() > 0 && requests[0].kind == HOLD && longint'(requests[0].round) <= round) begin
            void'(requests.pop_front());
        end
        if (requests.size() == 0 || requests[0].kind == HOLD || !may_start(requests[0])) begin
            return;
        end
        request = requests.pop_front();
        if (request.kind == PACKET && request.optional && redundant(request)) begin
            return;
        end
        if (request.kind == RAW_WORD) begin
            words.push_back({request.valid, request.tag, request.word});
            return;
        end
        header = {request.mask, request.format, request.address};
        crc = packet_crc(header, request.data[31:8], request.data[7:0]);
        if (request.bad_crc) begin
            crc = crc ^ 16'h0400;
        end
        words.push_back({1'b1, 4'd8, header});
        words.push_back({1'b1, 4'd9, request.data[31:8]});
        words.push_back({1'b1, 4'd9, request.data[7:0], crc});
    endfunction

    task automatic idle_slot();
        logic [31:0] junk;
        junk = random32();
        dfe_valid <= 1'b0;
        dfe_tag <= junk[31:28];
        dfe_iq <= junk[23:0];
    endtask

    task automatic drive_slot();
        logic [23:0] iq;
        word_t entry;
        slot = slot + 1;
        if (slot == 10) begin
            slot = 0;
            round++;
        end
        if (slot < 8) begin
            if (samples_on) begin
                iq = next_sample(slot);
                dfe_valid <= 1'b1;
                dfe_tag <= 4'(slot);
                dfe_iq <= iq;
                if (slot == 0) begin
                    start_round();
                end
                parts[slot].take(iq, round_swap, round_strobe, round, now_ps());
                if (twins[slot] != null) begin
                    twins[slot].take(iq, round_swap, round_strobe, round, now_ps());
                end
                if (parts[slot].problem != "") begin
                    fail({"bench: ", parts[slot].problem});
                    parts[slot].problem = "";
                end
            end else begin
                idle_slot();
            end
            return;
        end

        // configuration slot
        if (words.size() == 0) begin
            expand_request();
        end
        if (words.size() > 0) begin
            entry = words.pop_front();
            dfe_valid <= entry.valid;
            dfe_tag <= entry.tag;
            dfe_iq <= entry.word;
            if (entry.valid && !in_reset) begin
                decode(entry.tag, entry.word);
            end
        end else begin
            idle_slot();
        end
    endtask

    always @(posedge dfe_clk) begin
        if (!concluded) begin
            drive_slot();
        end
    end

    // configuration words
    function automatic void queue_word(bit valid, logic [3:0] tag, logic [23:0] word, bit start, bit partition);
        request_t request;
        request = '0;
        request.kind = RAW_WORD;
        request.address = partition ? 12'h000 : 12'h800;
        request.valid = valid;
        request.tag = tag;
        request.word = word;
        request.start = start;
        requests.push_back(request);
    endfunction

    function automatic void queue_packet(logic [7:0] mask, logic [11:0] address, logic [31:0] data, logic [3:0] format,
                                         bit bad_crc);
        request_t request;
        request = '0;
        request.kind = PACKET;
        request.mask = mask;
        request.address = address;
        request.data = data;
        request.format = format;
        request.bad_crc = bad_crc;
        request.start = 1'b1;
        requests.push_back(request);
    endfunction

    function automatic void write(logic [7:0] mask, logic [11:0] address, logic [31:0] data);
        queue_packet(mask, address, data, 4'b0101, 1'b0);
    endfunction

    // a write left out when it would change nothing
    function automatic void write_changed(logic [7:0] mask, logic [11:0] address, logic [31:0] data);
        queue_packet(mask, address, data, 4'b0101, 1'b0);
        requests[requests.size() - 1].optional = 1'b1;
    endfunction

    function automatic void hold_until(longint until_round);
        request_t request;
        request = '0;
        request.kind = HOLD;
        request.round = 32'(until_round);
        requests.push_back(request);
    endfunction

    function automatic void write_subband(logic [7:0] mask, int s, subband_t config_set);
        logic [11:0] base;
        base = 12'h100 + 12'(8 * s);
        write_changed(mask, base + 12'd0, 32'(config_set.taps));
        write_changed(mask, base + 12'd1, 32'(config_set.decim));
        write_changed(mask, base + 12'd2, 32'(config_set.shift));
        write_changed(mask, base + 12'd3, config_set.increment);
        write_changed(mask, base + 12'd4, 32'(config_set.base));
        write_changed(mask, base + 12'd5, 32'(config_set.cp_len));
        write_changed(mask, base + 12'd6, 32'(config_set.fft_len));
    endfunction

    // words holding coefficients first to first + count - 1, wrapping at 512
    function automatic void write_coefficients(logic [7:0] mask, int first, int count);
        int word;
        for (int w = first / 2; w <= (first + count - 1) / 2; w++) begin
            word = w % 256;
            write(mask, 12'(word), {16'(coef_image[2 * word + 1]), 16'(coef_image[2 * word])});
        end
    endfunction

    function automatic void write_timing(int s, int symbol_period, int first);
        write(8'h00, 12'h800 + 12'(s), 32'(symbol_period));
        write_changed(8'h00, 12'h804 + 12'(s), 32'(first));
    endfunction

    function automatic void configure(logic [7:0] mask, subband_t config_set [4], logic [3:0] enable);
        for (int s = 0; s < 4; s++) begin
            if (enable[s]) begin
                write_coefficients(mask, int'(config_set[s].base) * 4, int'(config_set[s].taps) / 2);
                write_subband(mask, s, config_set[s]);
            end
        end
        write(mask, 12'h120, 32'(enable));
    endfunction

    function automatic void random_increments(logic [7:0] mask, logic [3:0] enable);
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                if (mask[a] && enable[s]) begin
                    write(8'(1 << a), 12'h103 + 12'(8 * s), random32());
                end
            end
        end
    endfunction

    function automatic void fill_coefficients(int first, int count, int amplitude);
        for (int k = 0; k < count; k++) begin
            coef_image[(first + k) % 512] = random_range(-amplitude, amplitude);
        end
    endfunction

    // shift that puts the typical output near 12,000 for random input and coefficients
    function automatic int fit_shift(int taps, int amplitude);
        real sigma;
        int shift;
        sigma = $sqrt(real'(taps)) * real'(amplitude) / $sqrt(3.0) * 9457.0;
        shift = int'($ceil($ln(sigma / 12000.0) / $ln(2.0)));
        if (shift < 0) begin
            shift = 0;
        end
        if (shift > 31) begin
            shift = 31;
        end
        return shift;
    endfunction

    // waits
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_rounds(longint count);
        longint target;
        target = round + count;
        while (round < target) begin
            @(posedge dfe_clk);
        end
    endtask

    task automatic wait_config_idle();
        while (requests.size() > 0 || words.size() > 0) begin
            @(posedge dfe_clk);
        end
        repeat (12) @(posedge dfe_clk);
    endtask

    // swap planning
    function automatic longint latest_strobe(int s, longint before_round);
        if (next_strobe[s] >= 0 && next_strobe[s] < before_round) begin
            return next_strobe[s] + ((before_round - 1 - next_strobe[s]) / period[s]) * period[s];
        end
        return last_strobe[s];
    endfunction

    function automatic bit quiet(logic [7:0] mask, longint at_round);
        longint strobe_round;
        for (int a = 0; a < 8; a++) begin
            if (mask[a]) begin
                for (int s = 0; s < 4; s++) begin
                    strobe_round = latest_strobe(s, at_round);
                    if (strobe_round >= 0 && parts[a].symbol_end(s, strobe_round) >= at_round) begin
                        return 0;
                    end
                end
            end
        end
        return 1;
    endfunction

    function automatic longint quiet_round(logic [7:0] mask, longint earliest);
        longint candidate;
        candidate = earliest;
        while (!quiet(mask, candidate)) begin
            candidate++;
        end
        return candidate;
    endfunction

    // a SWAP packet whose last word falls two rounds before at_round
    function automatic void swap_at(longint at_round);
        hold_until(at_round - 3);
        write(8'h00, 12'h808, 32'd0);
    endfunction

    task automatic swap_when_quiet(logic [7:0] mask, output longint at_round);
        wait_config_idle();
        at_round = quiet_round(mask, round + 6);
        swap_at(at_round);
        wait_rounds(at_round + 1 - round);
        if (last_swap_round != at_round) begin
            fail($sformatf("bench: swap planned for round %0d came at %0d", at_round, last_swap_round));
        end
    endtask

    task automatic swap_now(logic [7:0] mask);
        longint at_round;
        swap_when_quiet(mask, at_round);
    endtask

    // fft_tready
    always @(posedge clk) begin
        if (ready_mode == 0) begin
            fft_tready <= 1'b1;
        end else if (ready_mode == 2) begin
            fft_tready <= ready_forced;
        end else if (ready_mode == 3) begin
            fft_tready <= random32() % 5 < 3;
        end else begin
            if (ready_hold > 0) begin
                ready_hold--;
            end else begin
                ready_level = (random32() % 8) != 0;
                ready_hold = ready_level ? random_range(1, 40) : random_range(0, 5);
            end
            fft_tready <= ready_level;
        end
    end

    function automatic bit same_beat(expected_t beat);
        return beat.data == fft_tdata && beat.user == fft_tuser && beat.last == fft_tlast;
    endfunction

    function automatic string show(logic [63:0] data, logic [5:0] user, logic last);
        return $sformatf("data %h start %0d last %0d", data, user[0], last);
    endfunction

    // every beat of a discarded run must have met a full buffer: when its earlier sample was sent,
    // the beats kept ahead of it and not yet seen here already filled the 32 beats of its region
    function automatic bit buffer_was_full(int a, int s, int count);
        longint backlog;
        expected_t beat;
        for (int i = 0; i < count; i++) begin
            beat = parts[a].queue[s][i];
            backlog = longint'(beat.order) - longint'(discarded[a][s] + i) - longint'(beat.seen_before);
            if (backlog < 32) begin
                $display("antenna %0d subband %0d: beat %0d was discarded with %0d beats ahead of it", a, s,
                         delivered[a][s] + i, backlog);
                return 0;
            end
        end
        return 1;
    endfunction

    // a partition with a twin ran one of two outcomes, and the first beat that only one of them
    // expects picks that one; until then both move on together
    function automatic void pick_outcome(int a, int s);
        bit primary_fits;
        bit twin_fits;
        primary_fits = parts[a].queue[s].size() > 0 && same_beat(parts[a].queue[s][0]);
        twin_fits = twins[a].queue[s].size() > 0 && same_beat(twins[a].queue[s][0]);
        if (twin_fits && !primary_fits) begin
            parts[a] = twins[a];
            twins[a] = null;
            twin_taken[a] = 2;
        end else if (!twin_fits) begin
            twins[a] = null;
            twin_taken[a] = 1;
        end else begin
            void'(twins[a].queue[s].pop_front());
            twins[a].seen[s]++;
        end
    endfunction

    task automatic take_beat();
        int a;
        int s;
        int found;
        int search;
        expected_t head;
        expected_t taken;
        a = int'(fft_tuser[5:3]);
        s = int'(fft_tuser[2:1]);
        beats_total++;
        // the spine may still hold the last beats of drained symbols when pwr_off_ack rises
        if (a >= 4 && pwr_off_ack && !(drain_acked && !fft_tuser[0] && open_symbol[a][s])) begin
            fail($sformatf("beat of antenna %0d subband %0d while partitions 4 to 7 are off", a, s));
        end

        // leftovers of a reset must continue the old stream exactly, or be gone
        if (parts[a].queue[s].size() > 0 && parts[a].queue[s][0].stale && !same_beat(parts[a].queue[s][0])) begin
            while (parts[a].queue[s].size() > 0 && parts[a].queue[s][0].stale) begin
                void'(parts[a].queue[s].pop_front());
            end
        end
        if (twins[a] != null) begin
            pick_outcome(a, s);
        end
        if (parts[a].queue[s].size() == 0) begin
            unexpected_beats++;
            fail($sformatf("antenna %0d subband %0d: unexpected beat, %s", a, s, show(fft_tdata, fft_tuser, fft_tlast)));
            return;
        end

        head = parts[a].queue[s][0];
        taken = head;
        if (same_beat(head)) begin
            void'(parts[a].queue[s].pop_front());
        end else begin
            found = -1;
            search = drops_allowed ? parts[a].queue[s].size() : 64;
            for (int i = 1; i < parts[a].queue[s].size() && i < search; i++) begin
                if (same_beat(parts[a].queue[s][i])) begin
                    found = i;
                    break;
                end
            end
            if (found > 0) begin
                taken = parts[a].queue[s][found];
            end
            if (found > 0 && drops_allowed && !head.stale && buffer_was_full(a, s, found)) begin
                discarded[a][s] += found;
                discard_runs[a][s]++;
                repeat (found + 1) void'(parts[a].queue[s].pop_front());
            end else begin
                fail($sformatf("antenna %0d subband %0d beat %0d: expected %s, seen %s%s", a, s, delivered[a][s],
                               show(head.data, head.user, head.last), show(fft_tdata, fft_tuser, fft_tlast),
                               found > 0 ? $sformatf(" (%0d beats missing)", found) : ""));
                if (found > 0) begin
                    dropped_samples += 2 * found;
                    repeat (found + 1) void'(parts[a].queue[s].pop_front());
                end else begin
                    dropped_samples += 2;
                    void'(parts[a].queue[s].pop_front());
                end
            end
        end
        delivered[a][s]++;
        parts[a].seen[s]++;

        if (a >= 4 && draining && fft_tuser[0] && longint'(head.sent_ps) >= request_ps) begin
            fail($sformatf("antenna %0d subband %0d: symbol started after the off request was passed", a, s));
        end
        if (a >= 4 && draining && longint'(taken.symbol_ps) >= request_ps) begin
            fail($sformatf("antenna %0d subband %0d: a beat of a symbol that started %0.3f ns after the off request was passed",
                           a, s, real'(longint'(taken.symbol_ps) - request_ps) / 1000.0));
        end
        if (fft_tuser[0]) begin
            open_symbol[a][s] = 1;
        end
        open_id[a][s] = int'(taken.symbol);
        if (fft_tlast) begin
            open_symbol[a][s] = 0;
        end
    endtask

    // partitions 4 to 7 went off
    function automatic void upper_down();
        upper_off = 1;
        for (int a = 4; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                running_at_off[a][s] = parts[a].in_symbol[s] ? parts[a].symbol_count[s] : 0;
            end
            twins[a] = null;
            parts[a].reset();
            if (!draining) begin
                for (int s = 0; s < 4; s++) begin
                    parts[a].queue[s].delete();
                    open_symbol[a][s] = 0;
                end
            end
        end
        drain_acked = draining;
    endfunction

    // with power removed, every symbol started before the request must be complete, unless a strobe or a
    // swap cut it in the model or its last beats met a full buffer
    function automatic void drain_check();
        expected_t head;
        int lost;
        for (int a = 4; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                if (open_symbol[a][s] && running_at_off[a][s] == open_id[a][s]) begin
                    fail($sformatf("antenna %0d subband %0d: drained symbol without its last beat", a, s));
                end
                lost = 0;
                while (lost < parts[a].queue[s].size() && !parts[a].queue[s][lost].user[0]) begin
                    lost++;
                end
                if (lost > 0 && drops_allowed && buffer_was_full(a, s, lost)) begin
                    discarded[a][s] += lost;
                    discard_runs[a][s]++;
                    repeat (lost) void'(parts[a].queue[s].pop_front());
                end
                if (parts[a].queue[s].size() > 0) begin
                    head = parts[a].queue[s][0];
                    if (!head.user[0]) begin
                        fail($sformatf("antenna %0d subband %0d: drained symbol cut short", a, s));
                        dropped_samples += 2;
                    end else if (longint'(head.sent_ps) < request_ps - DRAIN_LATENCY_PS) begin
                        fail($sformatf("antenna %0d subband %0d: symbol started before the off request is missing",
                                       a, s));
                        dropped_samples += 2;
                    end
                end
                parts[a].queue[s].delete();
                open_symbol[a][s] = 0;
            end
        end
        draining = 0;
        drain_acked = 0;
    endfunction

    // output and power monitor
    always @(posedge clk) begin
        if (!concluded) begin
            cycle++;

            // power handshake, ahead of the beat of the same edge
            if (judging) begin
                if (pwr_off_ack && !last_ack) begin
                    if (rst_n && !pwr_off_req && run_cycles > 4) begin
                        fail("pwr_off_ack rose without a request");
                    end
                    upper_down();
                end
                if (!pwr_off_ack && last_ack) begin
                    if (pwr_off_req || !pwr_good) begin
                        fail("pwr_off_ack fell while power is not back");
                    end
                    upper_on_cycle = cycle + 40;
                end
                last_ack = pwr_off_ack;
                if (upper_off && !pwr_off_ack && cycle >= upper_on_cycle) begin
                    upper_off = 0;
                end
            end

            if (!rst_n) begin
                reset_cycles++;
                run_cycles = 0;
                if (reset_cycles >= 4) begin
                    judging = 1;
                    if (fft_tvalid !== 1'b0) begin
                        fail("fft_tvalid is not low during reset");
                    end
                    if (pwr_off_ack !== 1'b1) begin
                        fail("pwr_off_ack is not high during reset");
                    end
                end
                last_valid = 0;
            end else if (judging) begin
                reset_cycles = 0;
                run_cycles++;

                // stream rules
                if (fft_tvalid !== 1'b0 && fft_tvalid !== 1'b1) begin
                    fail("fft_tvalid is unknown");
                end
                if (run_cycles > 1 && last_valid && !last_ready) begin
                    if (!fft_tvalid) begin
                        fail("fft_tvalid fell before the beat was taken");
                    end else if (fft_tdata !== last_data || fft_tuser !== last_user || fft_tlast !== last_last) begin
                        fail("beat changed while fft_tready was low");
                    end
                end
                if (fft_tvalid && fft_tready) begin
                    take_beat();
                end
                last_valid = fft_tvalid;
                last_ready = fft_tready;
                last_data = fft_tdata;
                last_user = fft_tuser;
                last_last = fft_tlast;
            end

            if (errors >= STOP_AFTER_ERRORS) begin
                conclude();
            end
        end
    end

    // verdict
    task automatic conclude();
        int missing;
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                missing = 0;
                for (int i = 0; i < parts[a].queue[s].size(); i++) begin
                    if (!parts[a].queue[s][i].stale) begin
                        missing++;
                    end
                end
                if (missing > 0) begin
                    fail($sformatf("antenna %0d subband %0d: %0d beats never arrived, the first after beat %0d", a, s,
                                   missing, delivered[a][s]));
                    dropped_samples += 2 * missing;
                end
            end
        end
        concluded = 1;
        for (int a = 0; a < 8; a++) begin
            $display("antenna %0d beats per subband %0d %0d %0d %0d", a, delivered[a][0], delivered[a][1], delivered[a][2],
                     delivered[a][3]);
        end
        $display("beats %0d, errors %0d, unexpected beats %0d, at %0.1f ns", beats_total, errors, unexpected_beats,
                 $realtime);
        $display("FIGURE dropped_samples %0d", dropped_samples);
        if (errors == 0 && dropped_samples == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // stop the samples and let every predicted beat come out
    task automatic finish_test(logic [7:0] active_mask);
        wait_config_idle();
        samples_on = 0;
        ready_mode = 0;
        wait_cycles(3000);
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                if (active_mask[a] && !parts[a].held && parts[a].active_enable[s] && delivered[a][s] == 0) begin
                    fail($sformatf("antenna %0d subband %0d delivered nothing", a, s));
                end
            end
        end
        conclude();
    endtask

    function automatic int open_symbols(logic [7:0] mask);
        int count;
        count = 0;
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                count += int'(mask[a] && open_symbol[a][s]);
            end
        end
        return count;
    endfunction

    function automatic int beats_of(logic [7:0] mask);
        int count;
        count = 0;
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                count += mask[a] ? delivered[a][s] : 0;
            end
        end
        return count;
    endfunction

    // resets and power
    task automatic power_up_wait();
        int waited;
        waited = 0;
        while (pwr_off_ack && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        if (pwr_off_ack) begin
            fail("pwr_off_ack stays high with pwr_good high and no request");
        end
        wait_cycles(64);
    endtask

    task automatic request_off();
        @(posedge clk);
        open_at_request = open_symbols(8'hF0);
        pwr_off_req <= 1'b1;
        request_ps = now_ps();
        draining = 1;
    endtask

    task automatic await_off(int limit, string since);
        int waited;
        waited = 0;
        while (!pwr_off_ack && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!pwr_off_ack) begin
            fail($sformatf("no pwr_off_ack %0d cycles %s, still none %0.3f ns after the request", limit, since,
                           real'(now_ps() - request_ps) / 1000.0));
        end else begin
            $display("pwr_off_ack %0d cycles %s, %0d symbols of 4 to 7 were open at the request", waited, since,
                     open_at_request);
        end
    endtask

    task automatic power_off();
        request_off();
        await_off(6000, "after the request");
    endtask

    // power control must stay in OFF, so pwr_off_ack holds on every edge
    task automatic hold_off(int count, string when);
        repeat (count) begin
            @(posedge clk);
            if (pwr_off_ack !== 1'b1) begin
                fail({"power control left OFF ", when});
                break;
            end
        end
    endtask

    // rst_n in mid-traffic, samples keep coming
    task automatic pulse_rst_n();
        wait_config_idle();
        wait_slot(5);
        rst_n = 1'b0;
        in_reset = 1;
        reset_model();
        repeat (40) @(posedge dfe_clk);
        wait_slot(3);
        rst_n = 1'b1;
        in_reset = 0;
    endtask

    task automatic power_on();
        pwr_good <= 1'b1;
        wait_cycles(50);
        if (!pwr_off_ack) begin
            fail("pwr_off_ack fell before the request was withdrawn");
        end
        pwr_off_req <= 1'b0;
        power_up_wait();
    endtask

    task automatic initial_reset();
        rst_n = 1'b0;
        dfe_rst_n = 1'b0;
        #40.0;
        @(posedge dfe_clk);
        #0.4;
        dfe_rst_n = 1'b1;
        @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        wait_cycles(8);
        power_up_wait();
    endtask

    // just after the posedge that carries the given slot
    task automatic wait_slot(int wanted);
        @(posedge dfe_clk);
        while (slot != wanted) begin
            @(posedge dfe_clk);
        end
        #0.4;
    endtask

    // tests
    task automatic test_workload();
        subband_t config_set [4];
        real load;
        fill_coefficients(0, 416, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 8, 64);
        config_set[1] = subband(96, 3, fit_shift(96, 4096), 32'h0, 8, 6, 48);
        config_set[2] = subband(224, 8, fit_shift(224, 4096), 32'h0, 20, 4, 32);
        config_set[3] = subband(448, 16, fit_shift(448, 4096), 32'h0, 48, 2, 16);
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);
        write_timing(0, 192, 0);
        write_timing(1, 240, 5);
        write_timing(2, 432, 17);
        write_timing(3, 560, 1);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(1500);
        load = parts[0].load();
        if (load == real'(int'(load))) begin
            $display("FIGURE load_taps_per_lane %0d", int'(load) / 4);
        end else begin
            $display("FIGURE load_taps_per_lane %0.4f", load / 4.0);
        end
        finish_test(8'hFF);
    endtask

    task automatic test_reconfig();
        subband_t config_a [4];
        subband_t config_b [4];
        fill_coefficients(0, 96, 4096);
        config_a[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 4, 32);
        config_a[1] = subband(96, 4, fit_shift(96, 4096), 32'h0, 8, 4, 16);
        config_a[2] = subband(32, 2, fit_shift(32, 4096), 32'h0, 20, 0, 16);
        config_a[3] = '0;
        configure(8'hFF, config_a, 4'b0111);
        random_increments(8'hFF, 4'b0111);
        write_timing(0, 160, 0);
        write_timing(1, 160, 0);
        write_timing(2, 160, 0);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(250);

        // new set for 4 to 7, shadow changes only for 0 to 3
        fill_coefficients(96, 180, 8192);
        config_b[0] = subband(48, 2, fit_shift(48, 8192), 32'h0, 36, 8, 32);
        config_b[1] = subband(96, 4, fit_shift(96, 8192) + 1, 32'h0, 24, 2, 16);
        config_b[2] = '0;
        config_b[3] = subband(200, 5, fit_shift(200, 8192), 32'h0, 44, 2, 8);
        configure(8'hF0, config_b, 4'b1011);
        random_increments(8'hF0, 4'b1011);
        write(8'h0F, 12'h102, 32'd3);
        write(8'h0F, 12'h120, 32'hF);
        write_timing(3, 176, 30);
        write(8'hF0, 12'h121, 32'd1);
        swap_now(8'hF0);
        wait_rounds(400);
        finish_test(8'hFF);
    endtask

    task automatic reset_test(bit clk_domain);
        subband_t config_set [4];
        fill_coefficients(0, 96, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 4, 32);
        config_set[1] = subband(128, 4, fit_shift(128, 4096), 32'h0, 8, 2, 16);
        config_set[2] = '0;
        config_set[3] = '0;
        configure(8'hFF, config_set, 4'b0011);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 160, 0);
        write_timing(1, 160, 7);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(180);
        wait_config_idle();

        // reset in mid-traffic, samples keep coming
        wait_slot(5);
        if (open_symbols(8'hFF) == 0) begin
            fail("bench: no symbol was open at the reset");
        end
        if (clk_domain) begin
            rst_n = 1'b0;
        end else begin
            dfe_rst_n = 1'b0;
        end
        reset_model();

        // a packet inside the reset must be discarded, so SYM_FIRST of subband 1 stays 0
        in_reset = 1;
        write(8'h00, 12'h805, 32'd50);
        repeat (40) @(posedge dfe_clk);
        if (requests.size() > 0 || words.size() > 0) begin
            fail("bench: the packet inside the reset was not sent");
        end
        fill_coefficients(0, 96, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096) - 1, 32'h0, 0, 6, 32);
        config_set[1] = subband(128, 4, fit_shift(128, 4096), 32'h0, 8, 2, 16);

        // release after slot 3, so that the first configuration slot is the fifth dfe_clk cycle after it
        wait_slot(3);
        if (clk_domain) begin
            rst_n = 1'b1;
            in_reset = 0;

            // partitions 4 to 7 are held by power control here, so this write goes to 0 to 3
            write(8'h0F, 12'h000, {16'(coef_image[1]), 16'(coef_image[0])});
            wait_cycles(20);
            power_up_wait();
            write(8'hF0, 12'h000, {16'(coef_image[1]), 16'(coef_image[0])});
            write_coefficients(8'hFF, 2, 30);
            write_coefficients(8'hFF, 32, 64);
        end else begin
            dfe_rst_n = 1'b1;
            in_reset = 0;
            wait_rounds(4);
            write_coefficients(8'hFF, 0, 96);
        end
        for (int s = 0; s < 2; s++) begin
            write_subband(8'hFF, s, config_set[s]);
        end
        write(8'hFF, 12'h120, 32'h3);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 160, 3);
        write(8'h00, 12'h801, 32'd160);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(250);
        finish_test(8'hFF);
    endtask

    task automatic test_power();
        subband_t config_set [4];
        int waited;
        int lower_beats;
        fill_coefficients(0, 64, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 8, 32);
        config_set[1] = subband(64, 4, fit_shift(64, 4096), 32'h0, 8, 0, 16);
        config_set[2] = '0;
        config_set[3] = '0;
        configure(8'hFF, config_set, 4'b0011);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 128, 0);
        write_timing(1, 128, 9);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(200);

        // request while a symbol of antenna 4 is open at the output
        waited = 0;
        while (!open_symbol[4][0] && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(100);
        lower_beats = beats_of(8'h0F);
        power_off();
        if (open_at_request == 0) begin
            fail("bench: no symbol of 4 to 7 was open at the request");
        end

        // pwr_good is still high, but the request is not withdrawn
        hold_off(200, "with pwr_off_req high after pwr_off_ack");
        drain_check();
        pwr_good <= 1'b0;
        wait_cycles(400);

        // a pulse of rst_n while VDD_SW is off
        pulse_rst_n();
        hold_off(300, "after rst_n with VDD_SW off");

        // 0 to 3 again, 4 to 7 stay clamped
        lower_beats = beats_of(8'h0F);
        configure(8'h0F, config_set, 4'b0011);
        random_increments(8'h0F, 4'b0011);
        write_timing(0, 128, 0);
        write_timing(1, 128, 9);
        write(8'h0F, 12'h121, 32'd1);
        swap_now(8'h0F);
        wait_rounds(200);
        power_on();
        if (beats_of(8'h0F) == lower_beats) begin
            fail("antennas 0 to 3 delivered nothing while 4 to 7 were off");
        end

        // 4 to 7 come back with a new set, 0 to 3 untouched
        fill_coefficients(64, 64, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096) + 1, 32'h0, 16, 8, 32);
        config_set[1] = subband(64, 4, fit_shift(64, 4096), 32'h0, 24, 0, 16);
        configure(8'hF0, config_set, 4'b0011);
        random_increments(8'hF0, 4'b0011);
        write(8'hF0, 12'h121, 32'd1);
        swap_now(8'hF0);
        wait_rounds(300);

        drain_after_swap();
        drain_lost_last();
        drain_lost_start();
        finish_test(8'hFF);
    endtask

    // every partition on subband 0 alone, 4 to 7 with symbols of 80 beats, from a fresh rst_n
    task automatic drain_start(int symbol_period);
        subband_t config_set [4];
        pulse_rst_n();
        pwr_off_req <= 1'b0;
        draining = 0;
        drain_acked = 0;
        ready_mode = 2;
        ready_forced = 1;
        wait_cycles(20);
        power_up_wait();

        fill_coefficients(0, 8, 4096);
        config_set[0] = subband(16, 2, fit_shift(16, 4096), 32'h0, 0, 0, 160);
        config_set[1] = '0;
        config_set[2] = '0;
        config_set[3] = '0;
        configure(8'hFF, config_set, 4'b0001);
        write(8'h0F, 12'h106, 32'd16);
        random_increments(8'hFF, 4'b0001);
        write_timing(0, symbol_period, 0);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
    endtask

    task automatic wait_symbol_start(int a, int s, int limit_rounds);
        int symbols;
        longint until_round;
        symbols = parts[a].symbol_count[s];
        until_round = round + limit_rounds;
        while (parts[a].symbol_count[s] == symbols && round < until_round) begin
            @(posedge dfe_clk);
        end
        if (parts[a].symbol_count[s] == symbols) begin
            fail($sformatf("bench: no symbol of antenna %0d subband %0d started in %0d rounds", a, s, limit_rounds));
        end
    endtask

    // a swap takes away the subband of an open symbol, then the off request
    task automatic drain_after_swap();
        longint at_round;
        drain_start(200);
        wait_symbol_start(4, 0, 400);

        fill_coefficients(16, 8, 4096);
        write_coefficients(8'hF0, 16, 8);
        write_subband(8'hF0, 1, subband(16, 2, fit_shift(16, 4096), 32'h0, 4, 0, 8));
        random_increments(8'hF0, 4'b0010);
        write(8'hF0, 12'h120, 32'h2);
        write_timing(1, 40, 0);
        write(8'hF0, 12'h121, 32'd1);
        wait_config_idle();
        at_round = round + 6;
        swap_at(at_round);
        wait_rounds(at_round - 1 - round);
        for (int a = 4; a < 8; a++) begin
            if (!parts[a].in_symbol[0] || !open_symbol[a][0]) begin
                fail($sformatf("bench: no symbol of antenna %0d was open at the swap", a));
            end
        end
        wait_rounds(at_round + 20 - round);
        if (last_swap_round != at_round) begin
            fail($sformatf("bench: swap planned for round %0d came at %0d", at_round, last_swap_round));
        end

        // the latest beat that may pass closes a symbol of subband 1, 16 rounds long, so 2,000 cycles
        // leave the merge ample time
        request_off();
        await_off(2000, "after the request");
        if (pwr_off_ack) begin
            hold_off(100, "after the drain of a swapped-out subband");
            drain_check();
        end
    endtask

    // the last beat of a started symbol meets a full buffer
    task automatic drain_lost_last();
        int stall_end [8];
        drain_start(400);
        drops_allowed = 1;
        wait_symbol_start(4, 0, 600);
        wait_rounds(10);

        // stop the strobes with a SWAP that no partition takes
        write(8'h00, 12'h800, 32'd0);
        write(8'h00, 12'h808, 32'd0);
        wait_config_idle();

        ready_forced = 0;
        wait_cycles(200);
        request_off();
        wait_cycles(6000);
        for (int a = 4; a < 8; a++) begin
            if (parts[a].in_symbol[0]) begin
                fail($sformatf("bench: the symbol of antenna %0d still runs after the stall", a));
            end
            stall_end[a] = delivered[a][0];
        end

        // the 32 buffered beats pass at about one a cycle, so 2,000 cycles leave the merge ample time
        ready_forced = 1;
        await_off(2000, "after fft_tready rose");
        if (pwr_off_ack) begin
            hold_off(100, "after a drain whose last beat was discarded");
        end
        for (int a = 4; a < 8; a++) begin
            if (delivered[a][0] - stall_end[a] < 32) begin
                fail($sformatf("antenna %0d: %0d beats of the started symbol passed after the stall, not the 32 buffered",
                               a, delivered[a][0] - stall_end[a]));
            end
        end
        if (pwr_off_ack) begin
            drain_check();
        end
        drops_allowed = 0;
    endtask

    // the first beat of a symbol that starts in the drain meets a full buffer
    task automatic drain_lost_start();
        int symbols [8];
        int lost [8];
        longint fall_ps;
        drain_start(200);
        drops_allowed = 1;
        wait_symbol_start(4, 0, 400);

        // new symbols start 164 and 364 rounds into the stall of 381, both on a full buffer
        wait_rounds(30);
        ready_forced = 0;
        fall_ps = now_ps();
        for (int a = 4; a < 8; a++) begin
            symbols[a] = parts[a].symbol_count[0];
            lost[a] = discarded[a][0];
        end
        wait_cycles(200);
        request_off();
        wait_cycles(6000);

        // 32 beats of 4 rounds fill the buffer in 2,083 ns
        for (int a = 4; a < 8; a++) begin
            if (parts[a].symbol_count[0] == symbols[a] || parts[a].symbol_ps[0] < fall_ps + 2200000) begin
                fail($sformatf("bench: no symbol of antenna %0d started on a full buffer in the stall", a));
            end
        end

        ready_forced = 1;
        await_off(2000, "after fft_tready rose");
        if (pwr_off_ack) begin
            hold_off(100, "after a drain whose new symbol lost its first beat");
            drain_check();
            for (int a = 4; a < 8; a++) begin
                if (discarded[a][0] == lost[a]) begin
                    fail($sformatf("bench: the cut symbol of antenna %0d lost no beat, so its buffer was not full", a));
                end
            end
        end
        drops_allowed = 0;
    endtask

    task automatic test_long_filters();
        subband_t config_set [4];
        fill_coefficients(0, 256, 32767);
        coef_image[17] = -32768;
        coef_image[400] = 1;
        coef_image[401] = 0;
        coef_image[402] = -1;
        coef_image[403] = 0;
        write_coefficients(8'hFF, 0, 256);
        write_coefficients(8'hFF, 400, 4);

        // 0 to 3: 512 taps at D = 16 and D = 7, the second at SHIFT 31
        config_set[0] = subband(512, 16, fit_shift(512, 32767), 32'h0, 0, 2, 8);
        config_set[1] = subband(512, 7, 31, 32'h0, 0, 2, 8);
        write_subband(8'h0F, 0, config_set[0]);
        write_subband(8'h0F, 1, config_set[1]);
        write(8'h0F, 12'h120, 32'h3);

        // 4 and 5: 512 taps at D = 5, and 8 taps at SHIFT 0
        config_set[2] = subband(512, 5, fit_shift(512, 32767), 32'h0, 0, 2, 8);
        config_set[3] = subband(8, 2, 0, 32'h0, 100, 0, 16);
        write_subband(8'h30, 2, config_set[2]);
        write_subband(8'h30, 3, config_set[3]);
        write(8'h30, 12'h120, 32'hC);

        // 6 and 7: the longest filter at D = 2
        config_set[0] = subband(240, 2, fit_shift(240, 32767), 32'h0, 0, 4, 32);
        write_subband(8'hC0, 0, config_set[0]);
        write(8'hC0, 12'h120, 32'h1);

        random_increments(8'hFF, 4'hF);

        // the second strobe comes before the first output (n >= N - 1), so it replaces the first
        write_timing(0, 448, 0);
        write_timing(1, 448, 3);
        write_timing(2, 448, 1);

        // subband 3 strikes every 24 rounds into a 32-round symbol, so each symbol ends after six beats
        write_timing(3, 24, 40);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(900);
        finish_test(8'hFF);
    endtask

    task automatic test_full_taps();
        subband_t config_set [4];
        longint strobe_round;
        tone_mode = 1;
        for (int a = 0; a < 8; a++) begin
            tone_step[a] = 2.0 * 3.14159265358979 * real'(random_range(-400, 400)) / 1024.0;
        end
        fill_coefficients(0, 512, 6000);
        for (int s = 0; s < 4; s++) begin
            config_set[s] = subband(256, 9, fit_shift(256, 6000) - 1, 32'h0, 16 + 32 * s, 2, 16);
        end
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);
        for (int s = 0; s < 4; s++) begin
            write_timing(s, 320, s);
        end
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(300);

        // restart subband 0 with a SWAP that no partition takes, 35 rounds after a strobe still waiting for N/2
        wait_config_idle();
        strobe_round = next_strobe[0];
        while (strobe_round < round + 12) begin
            strobe_round += period[0];
        end
        write(8'h00, 12'h804, 32'd30);
        swap_at(strobe_round + 5);
        wait_rounds(strobe_round + 6 - round);
        if (last_swap_round != strobe_round + 5) begin
            fail("bench: the timing restart came late");
        end
        wait_rounds(420);
        finish_test(8'hFF);
    endtask

    task automatic test_packets();
        subband_t config_a [4];
        subband_t config_b [4];
        longint at_round;
        logic [31:0] wrong;
        fill_coefficients(0, 48, 4096);
        config_a[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 4, 32);
        config_a[1] = subband(32, 4, fit_shift(32, 4096), 32'h0, 8, 2, 16);
        config_a[2] = '0;
        config_a[3] = '0;
        configure(8'hFF, config_a, 4'b0011);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 160, 0);
        write_timing(1, 160, 4);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(120);

        // second set in the shadow registers
        fill_coefficients(64, 104, 4096);
        config_b[0] = subband(64, 2, fit_shift(64, 4096) + 1, 32'h0, 16, 4, 32);
        config_b[1] = config_a[1];
        config_b[2] = '0;
        config_b[3] = subband(80, 5, fit_shift(80, 4096), 32'h0, 32, 2, 8);
        configure(8'hFF, config_b, 4'b1001);
        random_increments(8'hFF, 4'b1001);
        write_timing(3, 128, 2);

        // malformed framing, none of which may write
        wrong = random32();
        queue_packet(8'hFF, 12'h102, 32'd9, 4'b0110, 1'b0);
        queue_word(1'b1, 4'd9, wrong[23:0], 1'b1, 1'b0);
        queue_word(1'b1, 4'd8, {8'hFF, 4'b0101, 12'd32}, 1'b1, 1'b1);
        queue_word(1'b1, 4'd9, wrong[31:8], 1'b0, 1'b0);
        write(8'hFF, 12'd32, {16'(coef_image[65]), 16'(coef_image[64])});
        queue_word(1'b1, 4'd8, {8'hFF, 4'b0101, 12'd33}, 1'b1, 1'b1);
        queue_word(1'b1, 4'd12, wrong[23:0], 1'b0, 1'b0);
        queue_word(1'b1, 4'd9, wrong[31:8], 1'b0, 1'b0);
        queue_word(1'b1, 4'd9, {wrong[7:0], packet_crc({8'hFF, 4'b0101, 12'd33}, wrong[31:8], wrong[7:0])}, 1'b0, 1'b0);
        queue_word(1'b1, 4'd13, wrong[23:0], 1'b1, 1'b0);

        // a good packet with idle slots inside it
        coef_image[68] = random_range(-4096, 4096);
        coef_image[69] = random_range(-4096, 4096);
        begin
            logic [23:0] header;
            logic [31:0] data;
            header = {8'hFF, 4'b0101, 12'd34};
            data = {16'(coef_image[69]), 16'(coef_image[68])};
            queue_word(1'b1, 4'd8, header, 1'b1, 1'b1);
            queue_word(1'b0, 4'd8, {8'hFF, 4'b0101, 12'd34}, 1'b0, 1'b0);
            queue_word(1'b1, 4'd9, data[31:8], 1'b0, 1'b0);
            queue_word(1'b0, 4'd9, wrong[23:0], 1'b0, 1'b0);
            queue_word(1'b1, 4'd9, {data[7:0], packet_crc(header, data[31:8], data[7:0])}, 1'b0, 1'b0);
        end

        // addresses that must be discarded, and two writes to one address
        write(8'hFF, 12'h200 | 12'd35, wrong);
        write(8'hFF, 12'h400 | 12'd36, wrong);
        write(8'hFF, 12'h80C, wrong);
        write(8'hFF, 12'h820, wrong);
        write(8'hFF, 12'hC00, wrong);
        write(8'hFF, 12'h11A, 32'd3);
        write(8'hFF, 12'h11A, 32'(config_b[3].shift));
        write(8'hFF, 12'h121, 32'd1);

        // a crc error clears SWAP_EN and blocks swaps until START_CONFIG
        queue_packet(8'hFF, 12'd36, wrong, 4'b0101, 1'b1);
        wait_config_idle();
        at_round = round + 6;
        swap_at(at_round);
        wait_rounds(at_round + 2 - round);
        if (last_swap_round == at_round || crc_failures != 1) begin
            fail("bench: the swap after the crc error was not refused");
        end
        write(8'hFF, 12'h121, 32'd1);
        wait_config_idle();
        at_round = round + 6;
        swap_at(at_round);
        wait_rounds(at_round + 40 - round);
        write(8'h00, 12'h809, 32'd0);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(300);
        finish_test(8'hFF);
    endtask

    task automatic test_backpressure();
        subband_t config_set [4];
        fill_coefficients(0, 96, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 0, 64);
        config_set[1] = subband(64, 2, fit_shift(64, 4096), 32'h0, 8, 0, 64);
        config_set[2] = subband(32, 2, fit_shift(32, 4096), 32'h0, 16, 4, 32);
        config_set[3] = subband(32, 2, fit_shift(32, 4096), 32'h0, 20, 2, 32);
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);
        for (int s = 0; s < 4; s++) begin
            write_timing(s, 168, s);
        end
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(100);

        // stalls short enough for the 32-beat buffers, each followed by time to drain
        ready_forced = 1;
        ready_mode = 2;
        repeat (3) begin
            ready_forced = 0;
            wait_cycles(1400);
            ready_forced = 1;
            wait_cycles(2200);
        end
        ready_mode = 1;
        wait_rounds(60);
        finish_test(8'hFF);
    endtask

    task automatic test_admission();
        subband_t config_a [4];
        subband_t config_set [4];
        fill_coefficients(0, 64, 4096);
        config_a[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 4, 32);
        config_a[1] = subband(64, 4, fit_shift(64, 4096), 32'h0, 8, 2, 16);
        config_a[2] = '0;
        config_a[3] = '0;
        configure(8'hFF, config_a, 4'b0011);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 160, 0);
        write_timing(1, 160, 2);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(100);

        // one refused set per partition, and one at the limit for 7
        fill_coefficients(256, 216, 4096);
        write_subband(8'h01, 0, subband(376, 5, 16, 32'h1234567, 0, 2, 8));
        write_subband(8'h01, 1, subband(368, 13, 16, 32'h0, 0, 2, 8));
        write_subband(8'h01, 2, subband(264, 16, 16, 32'h0, 0, 2, 8));
        write(8'h01, 12'h120, 32'h7);
        write_subband(8'h02, 0, subband(512, 16, 16, 32'h0, 0, 2, 8));
        write_subband(8'h02, 1, subband(512, 16, 16, 32'h0, 0, 2, 8));
        write_subband(8'h02, 2, subband(8, 2, 16, 32'h0, 0, 2, 8));
        write(8'h02, 12'h120, 32'h7);
        write_subband(8'h04, 0, subband(520, 16, 16, 32'h0, 0, 2, 8));
        write_subband(8'h08, 0, subband(8, 1, 16, 32'h0, 0, 2, 8));
        write_subband(8'h10, 0, subband(64, 17, 16, 32'h0, 0, 2, 8));
        write_subband(8'h20, 0, subband(12, 2, 16, 32'h0, 0, 2, 8));
        write_subband(8'h40, 0, subband(0, 2, 16, 32'h0, 0, 2, 8));
        write(8'h7C, 12'h120, 32'h1);
        config_set[2] = subband(184, 3, fit_shift(184, 4096), 32'h0, 64, 2, 16);
        config_set[3] = subband(176, 3, fit_shift(176, 4096), 32'h0, 96, 0, 8);
        write_coefficients(8'h80, 256, 92);
        write_coefficients(8'h80, 384, 88);
        write_subband(8'h80, 2, config_set[2]);
        write_subband(8'h80, 3, config_set[3]);
        write_subband(8'h80, 0, subband(1000, 0, 0, 32'h0, 0, 0, 0));
        write(8'h80, 12'h120, 32'hC);
        random_increments(8'h80, 4'b1100);
        write_timing(2, 160, 30);
        write_timing(3, 160, 31);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'h80);
        wait_rounds(100);

        // SWAP_EN went with the refused swap, so a repaired set must wait for the next one
        write(8'h08, 12'h101, 32'd2);
        swap_now(8'h00);
        wait_rounds(300);
        for (int a = 0; a < 7; a++) begin
            if (parts[a].refusals != 1 || parts[a].swaps != 1) begin
                fail($sformatf("bench: antenna %0d was expected to refuse the set", a));
            end
        end

        test_late_writes();
        finish_test(8'hFF);
    endtask

    // sent at once, with no wait for a pending swap or for the write guard
    function automatic void write_at_once(logic [7:0] mask, logic [11:0] address, logic [31:0] data);
        write(mask, address, data);
        requests[requests.size() - 1].start = 1'b0;
    endfunction

    function automatic longint strobe_from(int s, longint from_round);
        if (next_strobe[s] < 0 || next_strobe[s] >= from_round) begin
            return next_strobe[s];
        end
        return next_strobe[s] + ((from_round - next_strobe[s] + period[s] - 1) / period[s]) * period[s];
    endfunction

    // a swap round with outputs of every subband due on the sample before it, and with the next strobe
    // of every subband early enough that its symbol takes the first output of the new set
    function automatic bit draining_swap(longint at_round);
        longint gap;
        for (int a = 0; a < 8; a++) begin
            if (at_round - parts[a].config_round < 256 || (at_round - parts[a].config_round) % 8 != 0) begin
                return 0;
            end
        end
        for (int s = 0; s < 4; s++) begin
            gap = strobe_from(s, at_round) - at_round;
            if (gap < 8 || gap > 100) begin
                return 0;
            end
        end
        return quiet(8'hFF, at_round);
    endfunction

    // every beat from a sample older than the drain latency has come
    function automatic void late_beats(logic [7:0] mask);
        expected_t head;
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                if (mask[a] && parts[a].queue[s].size() > 0) begin
                    head = parts[a].queue[s][0];
                    if (!head.stale && longint'(head.sent_ps) < now_ps() - DRAIN_LATENCY_PS) begin
                        fail($sformatf("antenna %0d subband %0d: beat %0d, due from a sample at %0.3f ns, has not come",
                                       a, s, delivered[a][s], real'(head.sent_ps) / 1000.0));
                    end
                end
            end
        end
    endfunction

    // a configuration write that reaches the partitions while an admitted swap drains the old outputs
    task automatic late_write(logic [11:0] address, logic [31:0] data);
        longint at_round;
        int admitted;
        write(8'hFF, 12'h103, random32());
        write(8'hFF, 12'h121, 32'd1);
        wait_config_idle();
        at_round = round + 6;
        while (!draining_swap(at_round) && at_round < round + 1000) begin
            at_round++;
        end
        if (!draining_swap(at_round)) begin
            fail("bench: no round for a swap behind a full set of outputs");
        end

        // the checked set with the write kept in the shadow copy, or a refused swap
        for (int a = 0; a < 8; a++) begin
            twins[a] = new parts[a];
            twins[a].swap_enable = 0;
            twin_taken[a] = 0;
        end

        // one idle slot puts the write's last word after the sample of tim_swap
        swap_at(at_round);
        queue_word(1'b0, 4'd0, 24'd0, 1'b0, 1'b0);
        write_at_once(8'hFF, address, data);
        wait_rounds(at_round + 1 - round);
        if (last_swap_round != at_round) begin
            fail($sformatf("bench: swap planned for round %0d came at %0d", at_round, last_swap_round));
        end
        // the first beat of subband 0 comes from sample 263 of the new set
        wait_rounds(360);

        admitted = 0;
        for (int a = 0; a < 8; a++) begin
            if (twin_taken[a] == 0) begin
                fail($sformatf("antenna %0d: no beat after the swap told its outcome", a));
                twins[a] = null;
            end
            admitted += int'(twin_taken[a] == 1);
        end
        $display("write of %h to %h in the drain: %0d partitions ran the checked set, %0d kept the old one", data,
                 address, admitted, 8 - admitted);
        late_beats(8'hFF);
    endtask

    task automatic test_late_writes();
        subband_t config_set [4];
        logic [11:0] address [4];
        int value [4];
        int taps;
        fill_coefficients(0, 128, 4096);
        write_coefficients(8'hFF, 0, 128);
        for (int s = 0; s < 4; s++) begin
            taps = s == 3 ? 192 : 256;
            config_set[s] = subband(taps, 8, fit_shift(taps, 4096), 32'h0, 0, 0, 8);
            write_subband(8'hFF, s, config_set[s]);
            write_timing(s, 400, s);
        end
        write(8'hFF, 12'h120, 32'hF);
        random_increments(8'hFF, 4'hF);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);

        // the other bank too, so that either outcome of a swap finds the coefficients
        write_coefficients(8'hFF, 0, 128);

        // N out of range, D under 2, D over 16, and both sums over their limits
        address = '{12'h100, 12'h101, 12'h109, 12'h118};
        value = '{1016, 1, 17, 264};
        for (int v = 0; v < 4; v++) begin
            late_write(address[v], 32'(value[v]));
            write_subband(8'hFF, int'(address[v][4:3]), config_set[address[v][4:3]]);
        end
    endtask

    task automatic test_swap_under_load();
        subband_t config_set [4];
        longint at_round;
        fill_coefficients(0, 416, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 8, 64);
        config_set[1] = subband(96, 3, fit_shift(96, 4096), 32'h0, 8, 6, 48);
        config_set[2] = subband(224, 8, fit_shift(224, 4096), 32'h0, 20, 4, 32);
        config_set[3] = subband(448, 16, fit_shift(448, 4096), 32'h0, 48, 2, 16);
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);
        for (int s = 0; s < 4; s++) begin
            write_timing(s, 544, 223);
        end
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(100);

        // second set at the limit, swapped in right after the last output of the first symbols
        fill_coefficients(416, 96, 4096);
        fill_coefficients(0, 52, 4096);
        config_set[0] = subband(128, 2, fit_shift(128, 4096), 32'h0, 104, 8, 64);
        config_set[1] = subband(168, 3, fit_shift(168, 4096), 32'h0, 120, 6, 48);
        config_set[2] = '0;
        config_set[3] = '0;
        configure(8'hFF, config_set, 4'b0011);
        random_increments(8'hFF, 4'b0011);
        write_timing(0, 256, 0);
        write_timing(1, 256, 10);
        write(8'hFF, 12'h121, 32'd1);
        swap_when_quiet(8'hFF, at_round);
        if (quiet(8'hFF, at_round - 1)) begin
            fail("bench: the swap round leaves no old output due");
        end
        wait_rounds(400);
        finish_test(8'hFF);
    endtask

    task automatic test_overflow();
        subband_t config_set [4];
        int runs;
        int taps [4];
        int decim [4];
        int base;
        fill_coefficients(0, 120, 4096);
        config_set[0] = subband(64, 2, fit_shift(64, 4096), 32'h0, 0, 7, 58);
        config_set[1] = subband(56, 2, fit_shift(56, 4096), 32'h0, 8, 4, 26);
        config_set[2] = subband(64, 2, fit_shift(64, 4096), 32'h0, 15, 11, 50);
        config_set[3] = subband(56, 2, fit_shift(56, 4096), 32'h0, 23, 6, 42);
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);

        // subband 1 strikes every 30 rounds into a 30-output symbol, after 11 outputs of its body
        write_timing(0, 132, 0);
        write_timing(1, 30, 2);
        write_timing(2, 124, 5);
        write_timing(3, 98, 9);
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(150);

        // hold the stream until every region has overflowed, then drain it with a ragged tready
        drops_allowed = 1;
        ready_forced = 0;
        ready_mode = 2;
        wait_cycles(5200);
        ready_mode = 3;
        wait_cycles(5000);
        ready_mode = 1;
        wait_rounds(100);
        runs = 0;
        for (int a = 0; a < 8; a++) begin
            for (int s = 0; s < 4; s++) begin
                runs += discard_runs[a][s];
                if (discarded[a][s] == 0) begin
                    fail($sformatf("antenna %0d subband %0d kept every beat through the stall", a, s));
                end
            end
        end
        $display("%0d runs of discarded beats", runs);
        drops_allowed = 0;

        // stop the strobes with a SWAP that no partition takes, so that the symbols can end
        for (int s = 0; s < 4; s++) begin
            write(8'h00, 12'h800 + 12'(s), 32'd0);
        end
        wait_config_idle();
        swap_at(round + 6);
        wait_rounds(8);

        // the set with the longest write wait of the cycle model, outputs without a gap
        taps = '{232, 504, 32, 240};
        decim = '{14, 7, 5, 13};
        base = 0;
        fill_coefficients(0, 504, 4096);
        for (int s = 0; s < 4; s++) begin
            config_set[s] = subband(taps[s], decim[s], fit_shift(taps[s], 4096), 32'h0, base, 0,
                                    2 * (304 / decim[s] / 2));
            base += taps[s] / 8;
        end
        configure(8'hFF, config_set, 4'hF);
        random_increments(8'hFF, 4'hF);
        for (int s = 0; s < 4; s++) begin
            write_timing(s, 304, s);
        end
        write(8'hFF, 12'h121, 32'd1);
        swap_now(8'hFF);
        wait_rounds(800);
        finish_test(8'hFF);
    endtask

    initial begin
        #(WATCHDOG_NS);
        if (!concluded) begin
            fail("watchdog: the test did not finish");
            conclude();
        end
    end

    // main
    initial begin
        concluded = 0;
        started = 0;
        errors = 0;
        dropped_samples = 0;
        unexpected_beats = 0;
        beats_total = 0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        prng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
        for (int i = 0; i < 8; i++) begin
            void'(random32());
        end
        for (int a = 0; a < 8; a++) begin
            parts[a] = new(a);
            twins[a] = null;
            twin_taken[a] = 0;
            tone_phase[a] = 0.0;
            tone_step[a] = 0.0;
            for (int s = 0; s < 4; s++) begin
                open_symbol[a][s] = 0;
                open_id[a][s] = 0;
                running_at_off[a][s] = 0;
                delivered[a][s] = 0;
                discarded[a][s] = 0;
                discard_runs[a][s] = 0;
            end
        end
        drops_allowed = 0;
        for (int i = 0; i < 512; i++) begin
            coef_image[i] = 0;
        end
        reset_model();
        crc_failures = 0;
        round = -1;
        slot = 9;
        samples_on = 1;
        in_reset = 0;
        tone_mode = 0;
        ready_mode = 1;
        ready_forced = 1;
        ready_hold = 0;
        ready_level = 1;
        cycle = 0;
        reset_cycles = 0;
        run_cycles = 0;
        judging = 0;
        last_valid = 0;
        last_ready = 0;
        last_data = '0;
        last_user = '0;
        last_last = 0;
        last_ack = 1;
        upper_off = 1;
        upper_on_cycle = 0;
        draining = 0;
        drain_acked = 0;
        request_ps = 0;
        open_at_request = 0;
        dfe_iq = '0;
        dfe_tag = '0;
        dfe_valid = 1'b0;
        fft_tready = 1'b1;
        pwr_off_req = 1'b0;
        pwr_good = 1'b1;
        $display("test %s, seed %0d", test_name, seed);

        initial_reset();
        started = 1;
    end

    // one process per test keeps each compiled function small
    initial begin
        wait (started);
        case (test_name)
            "workload", "reconfig", "dfe_reset", "clk_reset", "power", "long_filters", "full_taps", "packets",
            "backpressure", "admission", "swap_under_load", "overflow": ;
            default: begin
                fail({"unknown test ", test_name});
                conclude();
            end
        endcase
    end

    initial begin
        wait (started);
        if (test_name == "workload") begin
            test_workload();
        end
    end

    initial begin
        wait (started);
        if (test_name == "reconfig") begin
            test_reconfig();
        end
    end

    initial begin
        wait (started);
        if (test_name == "dfe_reset") begin
            reset_test(1'b0);
        end
    end

    initial begin
        wait (started);
        if (test_name == "clk_reset") begin
            reset_test(1'b1);
        end
    end

    initial begin
        wait (started);
        if (test_name == "power") begin
            test_power();
        end
    end

    initial begin
        wait (started);
        if (test_name == "long_filters") begin
            test_long_filters();
        end
    end

    initial begin
        wait (started);
        if (test_name == "full_taps") begin
            test_full_taps();
        end
    end

    initial begin
        wait (started);
        if (test_name == "packets") begin
            test_packets();
        end
    end

    initial begin
        wait (started);
        if (test_name == "backpressure") begin
            test_backpressure();
        end
    end

    initial begin
        wait (started);
        if (test_name == "admission") begin
            test_admission();
        end
    end

    initial begin
        wait (started);
        if (test_name == "swap_under_load") begin
            test_swap_under_load();
        end
    end

    initial begin
        wait (started);
        if (test_name == "overflow") begin
            test_overflow();
        end
    end

endmodule
