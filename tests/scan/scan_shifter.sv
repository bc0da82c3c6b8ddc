// pseudo-random shifting through a group of chains on one clock, with the chain checks
module scan_shifter #(
    parameter int CHAINS = 4,
    parameter int FIRST = 0
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    logic [CHAINS-1:0]       sent [$];
    logic [CHAINS-1:0]       seen [$];
    logic [CHAINS-1:0]       held = '0;
    logic [CHAINS-1:0]       held_value = '0;
    logic [CHAINS-1:0][31:0] state;

    initial begin
        int unsigned seed = 1;
        void'($value$plusargs("seed=%d", seed));
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = (seed + FIRST + chain) * 32'h9e3779b9 | 32'd1;
        end
    end

    // Inputs change and outputs are sampled on the falling edge, half a period from the
    // capturing edge, so seen[t] is sent[t - length] after a chain of length flops.
    task automatic shift(int cycles);
        logic [CHAINS-1:0] word;
        sent.delete();
        seen.delete();
        repeat (cycles) begin
            @(negedge clk);
            seen.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                word[chain] = state[chain][31];
            end
            word = (word & ~held) | (held_value & held);
            sent.push_back(word);
            scan_in = word;
        end
    endtask

    task automatic hold(int chain, bit value);
        held[chain] = 1'b1;
        held_value[chain] = value;
    endtask

    function automatic bit repeats(int chain, int lag, bit inverted);
        for (int t = lag; t < seen.size(); t++) begin
            if (seen[t][chain] != (sent[t - lag][chain] ^ inverted)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // The lag is measured, not assumed: the first lag and polarity at which the output repeats
    // the input over at least window cycles. Every stage is an SDFH, whose QN inverts.
    function automatic bit check(int chain, int length, int window);
        int  lag = -1;
        bit  inverted = 1'b0;
        bit  pass;
        string measured;
        for (int candidate = 0; candidate + window <= seen.size() && lag < 0; candidate++) begin
            for (int polarity = 0; polarity < 2 && lag < 0; polarity++) begin
                if (repeats(chain, candidate, polarity[0])) begin
                    lag = candidate;
                    inverted = polarity[0];
                end
            end
        end
        pass = lag == length && inverted == length[0];
        if (lag < 0) begin
            measured = "no lag repeats the input";
        end else begin
            measured = $sformatf("%5d %s", lag, inverted ? "inverted" : "true    ");
        end
        $display("chain %2d  expected %5d %s  measured %s  %s", FIRST + chain, length,
                 length[0] ? "inverted" : "true    ", measured, pass ? "PASS" : "FAIL");
        return pass;
    endfunction

    // a held chain settles to its input, inverted once a flop
    function automatic bit check_held(int chain, int length);
        bit expected = held_value[chain] ^ length[0];
        int wrong = 0;
        for (int t = length; t < seen.size(); t++) begin
            wrong += int'(seen[t][chain] != expected);
        end
        $display("chain %2d  held at %0d  expected %0d from cycle %0d  %0d of %0d cycles wrong  %s",
                 FIRST + chain, held_value[chain], expected, length, wrong,
                 seen.size() - length, wrong == 0 ? "PASS" : "FAIL");
        return wrong == 0 && seen.size() > length;
    endfunction

endmodule
