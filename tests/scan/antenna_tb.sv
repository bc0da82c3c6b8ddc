`timescale 1ns/1ps

module antenna_tb;

    localparam int CHAINS = 4;
    localparam int WINDOW = 256;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    logic              scan_en = 1'b0;
    logic              test_mode = 1'b0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    // shift clock, 10 ns
    always #5 clk = ~clk;

    sbf_antenna dut (
        .clk              (clk),
        .rst              (rst),
        .ant_id           (3'd0),
        .in_iq            (24'd0),
        .in_antenna       (3'd0),
        .in_valid         (1'b0),
        .cfg_valid        (1'b0),
        .cfg_mask         (8'd0),
        .cfg_addr         (9'd0),
        .cfg_data         (32'd0),
        .tim_symbol       (4'd0),
        .tim_swap         (1'b0),
        .out_data         (),
        .out_subband      (),
        .out_symbol_start (),
        .out_last         (),
        .out_head         (),
        .out_valid        (),
        .out_ready        (1'b0),
        .out_pending      (),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    scan_shifter #(
        .CHAINS (CHAINS)
    ) shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    int length [CHAINS];
    int longest = 0;
    int failed = 0;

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

        // rst is registered at the port, so it is held for four edges
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        scan_en = 1'b1;
        test_mode = 1'b1;
        shifter.shift(longest + 2 * WINDOW);
        $display("shift of %0d cycles, scan_en and test_mode at 1", longest + 2 * WINDOW);
        for (int chain = 0; chain < CHAINS; chain++) begin
            failed += int'(!shifter.check(chain, length[chain], WINDOW));
        end

        $display("scan: %s, %0d of %0d chains failed", failed ? "FAIL" : "PASS", failed, CHAINS);
        $finish;
    end

endmodule
