module sbf_filter (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             apply,
    input  logic [3:0]       enable,
    input  logic [3:0][9:0]  taps,
    input  logic [3:0][4:0]  decim,
    input  logic [3:0][4:0]  shift,
    input  logic [3:0][6:0]  coef_base,
    input  logic             bank,
    input  logic             mix_valid,
    input  logic [1:0]       mix_subband,
    input  logic [31:0]      mix_iq,
    input  logic             mix_symbol,
    input  logic             coef_write,
    input  logic [6:0]       coef_address,
    input  logic [63:0]      coef_data,
    input  logic [63:0]      coef_mask,
    output logic             busy,
    output logic             out_valid,
    output logic [1:0]       out_subband,
    output logic [31:0]      out_iq,
    output logic             out_symbol_start
);

    // full words a packer holds besides the one it is filling
    localparam int FULL_WORDS = 2;
    localparam int SLOT_BITS = $clog2(FULL_WORDS + 1);

    // packers
    logic [3:0][7:0] start_address;
    logic [3:0][7:0] ring_base;
    logic [3:0][7:0] ring_end;
    logic [3:0] job_push;
    logic [3:0] job_done;
    logic [3:0] job_running;
    logic [5:0] job_cycle;
    logic [3:0] write_grant;
    logic [3:0] write_ready;
    logic [3:0][2:0] oldest_word;
    logic [3:0][127:0] write_word;
    logic [3:0][7:0] write_address;
    logic [3:0][7:0] fill_address;
    logic [3:0][1:0] fill_position;
    logic [3:0][SLOT_BITS-1:0] fill_slot;
    logic [SLOT_BITS-1:0] read_slot;
    logic [3:0][95:0] packer_words;

    // packer overflow, a lost sample: no load, kept as a probe for simulation,
    // and never raised by an admitted configuration
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] packer_overflow;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar s = 0; s < 4; s++) begin : g_packer
        sbf_packer #(
            .FULL_WORDS (FULL_WORDS)
        ) u_packer (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .apply         (apply),
            .ring_words    (taps[s][9:2]),
            .start_address (start_address[s]),
            .ring_base     (ring_base[s]),
            .ring_end      (ring_end[s]),
            .sample_valid  (mix_valid & enable[s] & (mix_subband == 2'(s))),
            .sample_iq     (mix_iq),
            .job_push      (job_push[s]),
            .job_done      (job_done[s]),
            .job_running   (job_running[s]),
            .job_cycle     (job_cycle),
            .write_grant   (write_grant[s]),
            .write_ready   (write_ready[s]),
            .oldest_word   (oldest_word[s]),
            .write_word    (write_word[s]),
            .write_address (write_address[s]),
            .fill_address  (fill_address[s]),
            .fill_position (fill_position[s]),
            .fill_slot     (fill_slot[s]),
            .read_slot     (read_slot),
            .read_word     (packer_words[s]),
            .overflow      (packer_overflow[s])
        );
    end

    // scheduler
    logic ram_enable;
    logic ram_write;
    logic [7:0] ram_address_a;
    logic [7:0] ram_address_b;
    logic [127:0] ram_write_data;
    logic coef_read0;
    logic coef_read1;
    logic [6:0] coef_read_address;
    logic issue_array;
    logic issue_write;
    logic [1:0] issue_subband;
    logic [1:0] issue_phase;
    logic issue_first;
    logic issue_last;
    logic issue_symbol;
    logic [SLOT_BITS-1:0] issue_slot;
    logic scheduler_active;

    sbf_scheduler #(
        .FULL_WORDS (FULL_WORDS)
    ) u_scheduler (
        .clk            (clk),
        .rst            (rst),
        .apply          (apply),
        .enable         (enable),
        .taps           (taps),
        .decim          (decim),
        .coef_base      (coef_base),
        .bank           (bank),
        .sample_valid   (mix_valid),
        .sample_subband (mix_subband),
        .sample_symbol  (mix_symbol),
        .start_address  (start_address),
        .ring_base      (ring_base),
        .ring_end       (ring_end),
        .fill_address   (fill_address),
        .fill_position  (fill_position),
        .fill_slot      (fill_slot),
        .job_push       (job_push),
        .job_done       (job_done),
        .job_running    (job_running),
        .job_cycle      (job_cycle),
        .write_ready    (write_ready),
        .oldest_word    (oldest_word),
        .write_address  (write_address),
        .write_word     (write_word),
        .write_grant    (write_grant),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address_a  (ram_address_a),
        .ram_address_b  (ram_address_b),
        .ram_write_data (ram_write_data),
        .coef_read0     (coef_read0),
        .coef_read1     (coef_read1),
        .coef_address   (coef_read_address),
        .issue_array    (issue_array),
        .issue_write    (issue_write),
        .issue_subband  (issue_subband),
        .issue_phase    (issue_phase),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .issue_symbol   (issue_symbol),
        .issue_slot     (issue_slot),
        .active         (scheduler_active)
    );

    // memories
    logic [127:0] sample_a;
    logic [127:0] sample_b;
    logic [63:0] coef0;
    logic [63:0] coef1;

    sbf_sram_256x128 u_sample_ram_a (
        .clk          (clk),
        .enable       (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address_a),
        .write_data   (ram_write_data),
        .read_data    (sample_a)
    );

    sbf_sram_256x128 u_sample_ram_b (
        .clk          (clk),
        .enable       (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address_b),
        .write_data   (ram_write_data),
        .read_data    (sample_b)
    );

    sbf_regfile_128x64 u_coef_ram0 (
        .clk           (clk),
        .read_enable   (coef_read0),
        .read_address  (coef_read_address),
        .read_data     (coef0),
        .write_enable  (coef_write & bank),
        .write_address (coef_address),
        .write_data    (coef_data),
        .write_mask    (coef_mask)
    );

    sbf_regfile_128x64 u_coef_ram1 (
        .clk           (clk),
        .read_enable   (coef_read1),
        .read_address  (coef_read_address),
        .read_data     (coef1),
        .write_enable  (coef_write & ~bank),
        .write_address (coef_address),
        .write_data    (coef_data),
        .write_mask    (coef_mask)
    );

    // window
    logic window_valid;
    logic window_first;
    logic window_last;
    logic [1:0] window_subband;
    logic window_symbol;
    logic [1:0] window_phase;
    logic [6:0][31:0] window_newer;
    logic [6:0][31:0] window_older;
    logic [63:0] window_coef;
    logic window_active;

    sbf_window #(
        .FULL_WORDS (FULL_WORDS)
    ) u_window (
        .clk            (clk),
        .rst            (rst),
        .bank           (bank),
        .issue_array    (issue_array),
        .issue_write    (issue_write),
        .issue_subband  (issue_subband),
        .issue_phase    (issue_phase),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .issue_symbol   (issue_symbol),
        .issue_slot     (issue_slot),
        .sample_a       (sample_a),
        .sample_b       (sample_b),
        .coef0          (coef0),
        .coef1          (coef1),
        .read_slot      (read_slot),
        .packer_words   (packer_words),
        .window_valid   (window_valid),
        .window_first   (window_first),
        .window_last    (window_last),
        .window_subband (window_subband),
        .window_symbol  (window_symbol),
        .window_phase   (window_phase),
        .window_newer   (window_newer),
        .window_older   (window_older),
        .window_coef    (window_coef),
        .active         (window_active)
    );

    // lane array
    logic result_valid;
    logic [1:0] result_subband;
    logic result_symbol;
    logic [3:0][39:0] sum_i;
    logic [3:0][39:0] sum_q;
    logic lane_active;

    sbf_lane_array u_lane_array (
        .clk            (clk),
        .rst            (rst),
        .shift          (shift),
        .window_valid   (window_valid),
        .window_first   (window_first),
        .window_last    (window_last),
        .window_subband (window_subband),
        .window_symbol  (window_symbol),
        .window_phase   (window_phase),
        .window_newer   (window_newer),
        .window_older   (window_older),
        .window_coef    (window_coef),
        .result_valid   (result_valid),
        .result_subband (result_subband),
        .result_symbol  (result_symbol),
        .sum_i          (sum_i),
        .sum_q          (sum_q),
        .active         (lane_active)
    );

    // post-processing
    logic post_active;

    sbf_post u_post (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .shift            (shift),
        .result_valid     (result_valid),
        .result_subband   (result_subband),
        .result_symbol    (result_symbol),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .out_valid        (out_valid),
        .out_subband      (out_subband),
        .out_iq           (out_iq),
        .out_symbol_start (out_symbol_start),
        .active           (post_active)
    );

    // busy covers a sample on the port, which becomes a job in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= mix_valid | scheduler_active | window_active | lane_active | post_active;
        end
    end

endmodule
