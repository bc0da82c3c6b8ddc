`timescale 1ns/1ps

module top_tb;

    localparam int CHAINS = 35;
    localparam int WINDOW = 256;

    logic              clk = 1'b0;
    logic              dfe_clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              dfe_rst_n = 1'b0;
    logic              scan_en = 1'b0;
    logic              test_mode = 1'b0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    // both shift clocks at 10 ns, dfe_clk a quarter period late, so that a flop stitched into a
    // chain of the other clock changes the measured length
    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 dfe_clk = ~dfe_clk;
    end

    sbf_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .dfe_clk     (dfe_clk),
        .dfe_rst_n   (dfe_rst_n),
        .dfe_iq      (24'd0),
        .dfe_tag     (4'd0),
        .dfe_valid   (1'b0),
        .fft_tdata   (),
        .fft_tuser   (),
        .fft_tlast   (),
        .fft_tvalid  (),
        .fft_tready  (1'b0),
        .pwr_off_req (1'b0),
        .pwr_good    (1'b0),
        .pwr_off_ack (),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // chains 0 to 33 on clk, 34 on dfe_clk
    scan_shifter #(
        .CHAINS (34)
    ) main_shifter (
        .clk      (clk),
        .scan_in  (scan_in[33:0]),
        .scan_out (scan_out[33:0])
    );

    scan_shifter #(
        .CHAINS (1),
        .FIRST  (34)
    ) dfe_shifter (
        .clk      (dfe_clk),
        .scan_in  (scan_in[34]),
        .scan_out (scan_out[34])
    );

    // the clamp register of power control, whose QN is the inverse of the register
    wire clamp = ~dut.\u_power/clamp_reg .QN;

    int length [CHAINS];
    int longest = 0;
    int failed = 0;
    int cycles;
    bit watching = 1'b0;
    int watched = 0;
    int clamp_low = 0;

    // counted on the rising edge, since watching changes on the falling one
    always @(posedge clk) begin
        if (watching) begin
            watched++;
            clamp_low += int'(clamp !== 1'b1);
        end
    end

    // the dfe_clk chain shifts in a process of its own, alongside the clk chains
    int  dfe_cycles = 0;
    bit  dfe_busy = 1'b0;

    initial begin
        forever begin
            wait (dfe_busy);
            dfe_shifter.shift(dfe_cycles);
            dfe_busy = 1'b0;
        end
    end

    task automatic shift_all(int count);
        dfe_cycles = count;
        dfe_busy = 1'b1;
        main_shifter.shift(count);
        wait (!dfe_busy);
    endtask

    function automatic bit check_chain(int chain);
        if (chain == 34) begin
            return dfe_shifter.check(0, length[chain], WINDOW);
        end
        if (main_shifter.held[chain]) begin
            return main_shifter.check_held(chain, length[chain]);
        end
        return main_shifter.check(chain, length[chain], WINDOW);
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            // separate statements, since Verilator misreads the plusarg into an array element
            // inside a longer condition
            int value = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
            if (value < 1) begin
                $display("scan: FAIL, no expected length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + 2 * WINDOW;

        // both resets pass through two-stage synchronizers, and the partitions register theirs
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        dfe_rst_n = 1'b1;
        repeat (8) @(negedge clk);

        scan_en = 1'b1;
        test_mode = 1'b1;
        shift_all(cycles);
        $display("every chain shifted for %0d cycles, scan_en and test_mode at 1", cycles);
        for (int chain = 0; chain < CHAINS; chain++) begin
            failed += int'(!check_chain(chain));
        end

        // Chains 32 and 33 are held at one value until the clamp register holds 1. Since the
        // stages invert, a constant input leaves alternate values along a chain, so the other
        // value is tried when the first leaves the register at 0.
        for (int value = 0; value < 2; value++) begin
            main_shifter.hold(32, value[0]);
            main_shifter.hold(33, value[0]);
            shift_all((length[32] > length[33] ? length[32] : length[33]) + 1);
            if (clamp === 1'b1) begin
                break;
            end
        end
        if (clamp !== 1'b1) begin
            $display("scan: FAIL, the clamp register could not be loaded with 1");
            $finish;
        end
        watching = 1'b1;
        shift_all(cycles);
        watching = 1'b0;
        $display("clamp register at 1 on %0d of %0d cycles, chains 32 and 33 held, the others shifted",
                 watched - clamp_low, watched);
        if (clamp_low != 0 || watched != cycles) begin
            $display("scan: FAIL, the clamp register left 1 during the shift");
            failed++;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            failed += int'(!check_chain(chain));
        end

        $display("scan: %s, %0d of %0d checks failed", failed ? "FAIL" : "PASS", failed, 2 * CHAINS + 1);
        $finish;
    end

endmodule
