package sbf_tb_pkg;

    // expected beat, as queued by the model
    typedef struct packed {
        logic [31:0] order;
        logic [31:0] seen_before;
        logic [63:0] sent_ps;
        logic [31:0] symbol;
        logic [63:0] symbol_ps;
        logic        stale;
        logic        last;
        logic [5:0]  user;
        logic [63:0] data;
    } expected_t;

    typedef struct packed {
        logic [9:0]  taps;
        logic [4:0]  decim;
        logic [4:0]  shift;
        logic [31:0] increment;
        logic [6:0]  base;
        logic [11:0] cp_len;
        logic [12:0] fft_len;
    } subband_t;

    function automatic subband_t subband(int taps, int decim, int shift, logic [31:0] increment, int base, int cp_len,
                                         int fft_len);
        subband_t result;
        result.taps = 10'(taps);
        result.decim = 5'(decim);
        result.shift = 5'(shift);
        result.increment = increment;
        result.base = 7'(base);
        result.cp_len = 12'(cp_len);
        result.fft_len = 13'(fft_len);
        return result;
    endfunction

    // crc-16/ccitt-false over header[23:0], payload 0[23:0], payload 1[23:16]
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

    function automatic logic [15:0] saturate16(longint value);
        if (value > 32767) begin
            return 16'h7FFF;
        end
        if (value < -32768) begin
            return 16'h8000;
        end
        return 16'(value);
    endfunction

    // the admission rule on one set of subband registers
    function automatic bit admissible(subband_t config_set [4], logic [3:0] enable);
        longint unsigned taps_sum;
        longint unsigned load;
        longint unsigned taps;
        longint unsigned decim;
        taps_sum = 0;
        load = 0;
        for (int s = 0; s < 4; s++) begin
            if (enable[s]) begin
                taps = longint'(config_set[s].taps);
                decim = longint'(config_set[s].decim);
                if (taps % 8 != 0 || taps < 8 || taps > 512 || decim < 2 || decim > 16) begin
                    return 0;
                end
                taps_sum += taps;
                load += (taps / 8) * (((64'd1 << 32) + decim - 1) / decim);
            end
        end
        return taps_sum <= 1024 && load <= 15 * (64'd1 << 32) + 127;
    endfunction

    class partition_model;
        int         antenna;
        subband_t   shadow [4];
        subband_t   active [4];
        logic [3:0] shadow_enable;
        logic [3:0] active_enable;
        bit         swap_enable;
        bit         held;
        int         bank [2][512];
        bit         known [2][512];
        int         active_bank;
        longint     config_round;
        int         swaps;
        int         refusals;
        int         index;
        logic [31:0] phase [4];
        logic [31:0] ring [4][1024];
        int         strike [4][$];
        int         start_at [4][$];
        bit         in_symbol [4];
        int         position [4];
        logic [31:0] earlier [4];
        expected_t  queue [4][$];
        int         pushed [4];
        int         seen [4];
        int         seen_at_earlier [4];
        int         symbol_count [4];
        longint     symbol_ps [4];
        int         sine [257];
        string      problem;

        function new(int number);
            antenna = number;
            for (int i = 0; i <= 256; i++) begin
                sine[i] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * real'(i) / 1024.0) + 0.5));
            end
            for (int b = 0; b < 2; b++) begin
                for (int a = 0; a < 512; a++) begin
                    bank[b][a] = 0;
                    known[b][a] = 0;
                end
            end
            for (int s = 0; s < 4; s++) begin
                symbol_count[s] = 0;
                symbol_ps[s] = 0;
            end
            active_bank = 0;
            problem = "";
            swaps = 0;
            refusals = 0;
            reset();
        endfunction

        // the coefficient memories keep no known contents through a reset
        function void reset();
            for (int s = 0; s < 4; s++) begin
                shadow[s] = '0;
                active[s] = '0;
                phase[s] = '0;
                strike[s].delete();
                start_at[s].delete();
                in_symbol[s] = 0;
                position[s] = 0;
                earlier[s] = '0;
                seen_at_earlier[s] = 0;
                for (int i = 0; i < queue[s].size(); i++) begin
                    queue[s][i].stale = 1'b1;
                end
            end
            for (int b = 0; b < 2; b++) begin
                for (int a = 0; a < 512; a++) begin
                    known[b][a] = 0;
                end
            end
            shadow_enable = '0;
            active_enable = '0;
            swap_enable = 0;
            held = 1;
            index = 0;
            config_round = -1;
        endfunction

        function void write(logic [8:0] address, logic [31:0] data);
            int s;
            int word;
            int shadow_bank;
            shadow_bank = 1 - active_bank;
            if (address < 9'h100) begin
                word = int'(address);
                bank[shadow_bank][2 * word] = int'(signed'(data[15:0]));
                bank[shadow_bank][2 * word + 1] = int'(signed'(data[31:16]));
                known[shadow_bank][2 * word] = 1;
                known[shadow_bank][2 * word + 1] = 1;
            end else if (address < 9'h120) begin
                s = int'(address[4:3]);
                case (address[2:0])
                    3'd0: shadow[s].taps = data[9:0];
                    3'd1: shadow[s].decim = data[4:0];
                    3'd2: shadow[s].shift = data[4:0];
                    3'd3: shadow[s].increment = data;
                    3'd4: shadow[s].base = data[6:0];
                    3'd5: shadow[s].cp_len = data[11:0];
                    3'd6: shadow[s].fft_len = data[12:0];
                    default: ;
                endcase
            end else if (address == 9'h120) begin
                shadow_enable = data[3:0];
            end else if (address == 9'h121) begin
                swap_enable = data[0];
            end
        endfunction

        // a register write that would leave the shadow copy as it is
        function bit holds(logic [8:0] address, logic [31:0] data);
            int s;
            if (address < 9'h100 || address >= 9'h120) begin
                return 0;
            end
            s = int'(address[4:3]);
            case (address[2:0])
                3'd0: return shadow[s].taps == data[9:0];
                3'd1: return shadow[s].decim == data[4:0];
                3'd2: return shadow[s].shift == data[4:0];
                3'd3: return shadow[s].increment == data;
                3'd4: return shadow[s].base == data[6:0];
                3'd5: return shadow[s].cp_len == data[11:0];
                3'd6: return shadow[s].fft_len == data[12:0];
                default: return 0;
            endcase
        endfunction

        function int coefficient(int s, int k);
            return bank[active_bank][(int'(active[s].base) * 4 + k) % 512];
        endfunction

        function void swap(longint round);
            int address;
            if (!swap_enable) begin
                return;
            end
            swap_enable = 0;
            if (!admissible(shadow, shadow_enable)) begin
                refusals++;
                return;
            end
            for (int s = 0; s < 4; s++) begin
                if (shadow_enable[s]) begin
                    for (int k = 0; k < int'(shadow[s].taps) / 2; k++) begin
                        address = (int'(shadow[s].base) * 4 + k) % 512;
                        if (!known[1 - active_bank][address]) begin
                            problem = $sformatf("antenna %0d swaps in coefficient %0d, never written", antenna, address);
                        end
                    end
                end
            end
            active = shadow;
            active_enable = shadow_enable;
            active_bank = 1 - active_bank;
            for (int s = 0; s < 4; s++) begin
                phase[s] = '0;
                strike[s].delete();
                start_at[s].delete();
                in_symbol[s] = 0;
                position[s] = 0;
            end
            index = 0;
            held = 0;
            config_round = round;
            swaps++;
        endfunction

        function logic [31:0] mix(logic [23:0] iq, logic [31:0] angle);
            int x_i;
            int x_q;
            int i;
            int sin_value;
            int cos_value;
            int result_i;
            int result_q;
            x_i = int'(signed'(iq[23:12]));
            x_q = int'(signed'(iq[11:0]));
            i = int'(angle[29:22]);
            case (angle[31:30])
                2'd0: begin
                    sin_value = sine[i];
                    cos_value = sine[256 - i];
                end
                2'd1: begin
                    sin_value = sine[256 - i];
                    cos_value = -sine[i];
                end
                2'd2: begin
                    sin_value = -sine[i];
                    cos_value = -sine[256 - i];
                end
                default: begin
                    sin_value = -sine[256 - i];
                    cos_value = sine[i];
                end
            endcase
            result_i = (x_i * cos_value + x_q * sin_value + 2048) >>> 12;
            result_q = (x_q * cos_value - x_i * sin_value + 2048) >>> 12;
            return {result_q[15:0], result_i[15:0]};
        endfunction

        function logic [31:0] filter(int s);
            longint sum_i;
            longint sum_q;
            longint h;
            logic [31:0] newer;
            logic [31:0] older;
            int taps;
            int shift;
            taps = int'(active[s].taps);
            shift = int'(active[s].shift);
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < taps / 2; k++) begin
                h = longint'(coefficient(s, k));
                newer = ring[s][(index - k) & 1023];
                older = ring[s][(index - taps + 1 + k) & 1023];
                sum_i += h * (longint'(signed'(newer[15:0])) + longint'(signed'(older[15:0])));
                sum_q += h * (longint'(signed'(newer[31:16])) + longint'(signed'(older[31:16])));
            end
            if (shift != 0) begin
                sum_i = (sum_i + (64'sd1 <<< (shift - 1))) >>> shift;
                sum_q = (sum_q + (64'sd1 <<< (shift - 1))) >>> shift;
            end
            return {saturate16(sum_q), saturate16(sum_i)};
        endfunction

        function void deliver(int s, logic [31:0] value, longint sent_ps);
            int cp_len;
            int fft_len;
            int j;
            expected_t beat;
            bit starts;

            // the latest of the strobes now due starts a symbol
            starts = 0;
            while (start_at[s].size() > 0 && index >= start_at[s][0]) begin
                void'(strike[s].pop_front());
                void'(start_at[s].pop_front());
                starts = 1;
            end
            if (starts) begin
                in_symbol[s] = 1;
                position[s] = 0;
                symbol_count[s]++;
                symbol_ps[s] = sent_ps;
            end
            if (!in_symbol[s]) begin
                return;
            end
            cp_len = int'(active[s].cp_len);
            fft_len = int'(active[s].fft_len);
            if (position[s] < cp_len) begin
                position[s]++;
                return;
            end
            j = position[s] - cp_len;
            position[s]++;
            if (j % 2 == 0) begin
                earlier[s] = value;
                seen_at_earlier[s] = seen[s];
            end else begin
                beat.order = 32'(pushed[s]);
                beat.seen_before = 32'(seen_at_earlier[s]);
                pushed[s]++;
                beat.data = {value, earlier[s]};
                beat.user = {3'(antenna), 2'(s), 1'(j == 1)};
                beat.last = (j == fft_len - 1);
                beat.stale = 1'b0;
                beat.sent_ps = 64'(sent_ps);
                beat.symbol = 32'(symbol_count[s]);
                beat.symbol_ps = 64'(symbol_ps[s]);
                queue[s].push_back(beat);
            end
            if (j >= fft_len - 1) begin
                in_symbol[s] = 0;
            end
        endfunction

        // one sample of this antenna, with the strobes of its round
        function void take(logic [23:0] iq, bit tim_swap, logic [3:0] tim_symbol, longint round, longint sent_ps);
            int taps;
            int decim;
            if (tim_swap) begin
                swap(round);
            end
            if (held) begin
                return;
            end
            for (int s = 0; s < 4; s++) begin
                if (active_enable[s]) begin
                    taps = int'(active[s].taps);
                    decim = int'(active[s].decim);
                    ring[s][index & 1023] = mix(iq, phase[s]);
                    phase[s] = phase[s] + active[s].increment;
                    if (index >= taps - 1 && index % decim == decim - 1) begin
                        deliver(s, filter(s), sent_ps);
                    end
                end
            end
            // a strobe waits for its first output and replaces one whose symbol has not started.
            // the outputs of this sample come first, so a symbol that starts here is not replaced.
            for (int s = 0; s < 4; s++) begin
                if (tim_symbol[s] && active_enable[s]) begin
                    if (strike[s].size() > 0) begin
                        void'(strike[s].pop_back());
                        void'(start_at[s].pop_back());
                    end
                    strike[s].push_back(index);
                    start_at[s].push_back(index + int'(active[s].taps) / 2);
                end
            end
            index++;
        endfunction

        // sample round of the last output of a symbol struck in round strobe_round, or -1
        function longint symbol_end(int s, longint strobe_round);
            longint t0;
            longint first;
            longint taps;
            longint decim;
            longint length;
            if (held || !active_enable[s] || strobe_round < config_round) begin
                return -1;
            end
            taps = longint'(active[s].taps);
            decim = longint'(active[s].decim);
            t0 = strobe_round - config_round;
            first = t0 + taps / 2;
            if (first < taps - 1) begin
                first = taps - 1;
            end
            while (first % decim != decim - 1) begin
                first++;
            end
            length = longint'(active[s].cp_len) + longint'(active[s].fft_len);
            return config_round + first + (length - 1) * decim;
        endfunction

        function real load();
            real sum;
            sum = 0.0;
            for (int s = 0; s < 4; s++) begin
                if (active_enable[s]) begin
                    sum += real'(active[s].taps) / real'(active[s].decim);
                end
            end
            return sum;
        endfunction
    endclass

endpackage
