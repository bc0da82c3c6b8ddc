`timescale 1ns/1ps

module reset_tb;

    localparam real DFE_PERIOD_NS = 1.6276;
    localparam int SETTLE_CYCLES = 4;
    localparam int RESET_CYCLES = 20;
    localparam int RUN_CYCLES = 300;
    localparam int MAX_REPORTS = 10;

    logic        clk;
    logic        rst_n;
    logic        dfe_clk;
    logic        dfe_rst_n;
    logic [63:0] fft_tdata;
    logic [5:0]  fft_tuser;
    logic        fft_tlast;
    logic        fft_tvalid;
    logic        pwr_off_ack;
    logic [34:0] scan_out;

    // power returns at once, so partitions 4 to 7 leave reset and their clamps open within the run
    sbf_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .dfe_clk     (dfe_clk),
        .dfe_rst_n   (dfe_rst_n),
        .dfe_iq      (24'd0),
        .dfe_tag     (4'd0),
        .dfe_valid   (1'b0),
        .fft_tdata   (fft_tdata),
        .fft_tuser   (fft_tuser),
        .fft_tlast   (fft_tlast),
        .fft_tvalid  (fft_tvalid),
        .fft_tready  (1'b1),
        .pwr_off_req (1'b0),
        .pwr_good    (1'b1),
        .pwr_off_ack (pwr_off_ack),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (35'd0),
        .scan_out    (scan_out)
    );

    int errors;
    int unknown_valid;
    int unknown_last;
    int unknown_user;
    int unknown_ack;
    bit checking;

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

    // control outputs known on every edge
    always @(posedge clk) begin
        if (checking) begin
            unknown_valid += int'($isunknown(fft_tvalid));
            unknown_last += int'($isunknown(fft_tlast));
            unknown_user += int'($isunknown(fft_tuser));
            unknown_ack += int'($isunknown(pwr_off_ack));
            // Icarus 13.0 can report a known concatenation as unknown, so each port is tested alone
            if ($isunknown(fft_tvalid) || $isunknown(fft_tlast) || $isunknown(fft_tuser) || $isunknown(pwr_off_ack)) begin
                errors++;
                if (errors <= MAX_REPORTS) begin
                    $display("error at %0.3f ns: fft_tvalid %b fft_tlast %b fft_tuser %b pwr_off_ack %b", $realtime,
                             fft_tvalid, fft_tlast, fft_tuser, pwr_off_ack);
                end
            end
        end
    end

    // every flip-flop starts unknown, and a few edges pass before the resets are asserted
    initial begin
        errors = 0;
        unknown_valid = 0;
        unknown_last = 0;
        unknown_user = 0;
        unknown_ack = 0;
        checking = 0;
        rst_n = 1'b1;
        dfe_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.2;
        if (!$test$plusargs("keep_rst_n")) begin
            rst_n = 1'b0;
        end
        dfe_rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        dfe_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        $display("reset: unknown on %0d of %0d edges (fft_tvalid %0d, fft_tlast %0d, fft_tuser %0d, pwr_off_ack %0d)",
                 errors, RESET_CYCLES + RUN_CYCLES, unknown_valid, unknown_last, unknown_user, unknown_ack);
        $display("reset: %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
