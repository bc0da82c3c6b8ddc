module sbf_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dfe_clk,
    input  logic        dfe_rst_n,
    input  logic [23:0] dfe_iq,
    input  logic [3:0]  dfe_tag,
    input  logic        dfe_valid,
    output logic [63:0] fft_tdata,
    output logic [5:0]  fft_tuser,
    output logic        fft_tlast,
    output logic        fft_tvalid,
    input  logic        fft_tready,
    input  logic        pwr_off_req,
    input  logic        pwr_good,
    output logic        pwr_off_ack,
    input  logic        scan_en,
    input  logic        test_mode,
    // scan_in[34:32] feed the top's own chains, which are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [34:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [34:0] scan_out
);

    logic             main_rst;
    logic             main_rst_dfe;
    logic             dfe_rst;
    logic             dfe_rst_clk;
    logic             capture_rst;
    logic             stream_rst;

    logic [23:0]      captured_word;
    logic [3:0]       captured_tag;
    logic             captured_valid;
    logic [23:0]      slot_word;
    logic [3:0]       slot_tag;
    logic             slot_valid;

    logic             sample_valid;
    logic [2:0]       sample_antenna;
    logic [23:0]      sample_iq;
    logic             round_open;
    logic [1:0]       round_index;
    logic             word_valid;
    logic             word_header;
    logic             word_payload;
    logic [23:0]      word_data;

    logic             cfg_valid;
    logic [7:0]       cfg_mask;
    logic [8:0]       cfg_addr;
    logic [31:0]      cfg_data;
    logic [3:0]       period_write;
    logic [3:0]       first_write;
    logic [16:0]      register_data;
    logic             swap_valid;
    logic [1:0]       swap_round;
    logic [3:0]       tim_symbol;
    logic             tim_swap;

    logic [3:0]       column_in_valid;
    logic [3:0][2:0]  column_in_antenna;
    logic [3:0][23:0] column_in_iq;
    logic [3:0]       column_cfg_valid;
    logic [3:0][7:0]  column_cfg_mask;
    logic [3:0][8:0]  column_cfg_addr;
    logic [3:0][31:0] column_cfg_data;
    logic [3:0][3:0]  column_tim_symbol;
    logic [3:0]       column_tim_swap;

    logic [7:0]       ant_rst;
    logic [7:0][63:0] ant_out_data;
    logic [7:0][1:0]  ant_out_subband;
    logic [7:0]       ant_out_symbol_start;
    logic [7:0]       ant_out_last;
    logic [7:0]       ant_out_valid;
    logic [7:0]       ant_out_ready;
    // the south row has no drain, so its head and pending flags have no load
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]       ant_out_head;
    logic [7:0][3:0]  ant_out_pending;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0][3:0]  ant_scan_out;

    logic [3:0][63:0] north_data;
    logic [3:0][1:0]  north_subband;
    logic [3:0]       north_symbol_start;
    logic [3:0]       north_last;
    logic [3:0]       north_valid;
    logic [3:0]       north_head;
    logic [3:0][3:0]  north_pending;
    logic [3:0][3:0]  north_scan_out;
    logic [3:0]       north_open;

    logic [4:0]       chain_valid;
    logic [4:0][70:0] chain_beat;
    // the west end of the chain has no source, so chain_ready[0] has no load
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]       chain_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [70:0]      stream_beat;

    logic             drain;
    logic             power_partition_rst;
    logic             clamp_enable;

    // reset synchronizers
    sbf_reset_sync u_main_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst         (main_rst)
    );

    sbf_reset_sync u_main_reset_sync_dfe (
        .clk         (dfe_clk),
        .async_rst_n (rst_n),
        .rst         (main_rst_dfe)
    );

    sbf_reset_sync u_dfe_reset_sync (
        .clk         (dfe_clk),
        .async_rst_n (dfe_rst_n),
        .rst         (dfe_rst)
    );

    sbf_reset_sync u_dfe_reset_sync_clk (
        .clk         (clk),
        .async_rst_n (dfe_rst_n),
        .rst         (dfe_rst_clk)
    );

    always_ff @(posedge dfe_clk) begin
        capture_rst <= main_rst_dfe | dfe_rst;
    end

    always_ff @(posedge clk) begin
        stream_rst <= main_rst | dfe_rst_clk;
    end

    // Each partition's rst comes from its own flip-flop, placed by the partition. The copies
    // are identical and kept apart on purpose.
    for (genvar k = 0; k < 4; k++) begin : g_south_reset
        (* keep *)
        always_ff @(posedge clk) begin
            ant_rst[k] <= stream_rst;
        end
    end

    for (genvar k = 4; k < 8; k++) begin : g_north_reset
        (* keep *)
        always_ff @(posedge clk) begin
            ant_rst[k] <= stream_rst | power_partition_rst;
        end
    end

    // capture and crossing
    sbf_dfe_capture u_capture (
        .dfe_clk    (dfe_clk),
        .rst        (capture_rst),
        .dfe_iq     (dfe_iq),
        .dfe_tag    (dfe_tag),
        .dfe_valid  (dfe_valid),
        .slot_word  (captured_word),
        .slot_tag   (captured_tag),
        .slot_valid (captured_valid)
    );

    sbf_crossing_fifo #(
        .WIDTH (28)
    ) u_crossing (
        .write_clk   (dfe_clk),
        .write_rst   (capture_rst),
        .scan_en     (scan_en),
        .write_valid (captured_valid),
        .write_data  ({captured_tag, captured_word}),
        .read_clk    (clk),
        .read_rst    (stream_rst),
        .read_valid  (slot_valid),
        .read_data   ({slot_tag, slot_word})
    );

    // slots, packets and timing
    sbf_slot_router u_slot_router (
        .clk            (clk),
        .rst            (stream_rst),
        .slot_valid     (slot_valid),
        .slot_tag       (slot_tag),
        .slot_word      (slot_word),
        .sample_valid   (sample_valid),
        .sample_antenna (sample_antenna),
        .sample_iq      (sample_iq),
        .round_open     (round_open),
        .round_index    (round_index),
        .word_valid     (word_valid),
        .word_header    (word_header),
        .word_payload   (word_payload),
        .word_data      (word_data)
    );

    sbf_decoder u_decoder (
        .clk           (clk),
        .rst           (stream_rst),
        .word_valid    (word_valid),
        .word_header   (word_header),
        .word_payload  (word_payload),
        .word_data     (word_data),
        .word_round    (round_index),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .period_write  (period_write),
        .first_write   (first_write),
        .register_data (register_data),
        .swap_valid    (swap_valid),
        .swap_round    (swap_round)
    );

    sbf_timing u_timing (
        .clk           (clk),
        .rst           (stream_rst),
        .round_open    (round_open),
        .round_index   (round_index),
        .period_write  (period_write),
        .first_write   (first_write),
        .register_data (register_data),
        .swap_valid    (swap_valid),
        .swap_round    (swap_round),
        .tim_symbol    (tim_symbol),
        .tim_swap      (tim_swap)
    );

    // spine broadcast
    sbf_broadcast u_broadcast (
        .clk               (clk),
        .rst               (stream_rst),
        .sample_valid      (sample_valid),
        .sample_antenna    (sample_antenna),
        .sample_iq         (sample_iq),
        .cfg_valid         (cfg_valid),
        .cfg_mask          (cfg_mask),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .tim_symbol        (tim_symbol),
        .tim_swap          (tim_swap),
        .column_in_valid   (column_in_valid),
        .column_in_antenna (column_in_antenna),
        .column_in_iq      (column_in_iq),
        .column_cfg_valid  (column_cfg_valid),
        .column_cfg_mask   (column_cfg_mask),
        .column_cfg_addr   (column_cfg_addr),
        .column_cfg_data   (column_cfg_data),
        .column_tim_symbol (column_tim_symbol),
        .column_tim_swap   (column_tim_swap)
    );

    // partitions
    sbf_antenna u_ant0 (
        .clk              (clk),
        .rst              (ant_rst[0]),
        .ant_id           (3'd0),
        .in_iq            (column_in_iq[0]),
        .in_antenna       (column_in_antenna[0]),
        .in_valid         (column_in_valid[0]),
        .cfg_valid        (column_cfg_valid[0]),
        .cfg_mask         (column_cfg_mask[0]),
        .cfg_addr         (column_cfg_addr[0]),
        .cfg_data         (column_cfg_data[0]),
        .tim_symbol       (column_tim_symbol[0]),
        .tim_swap         (column_tim_swap[0]),
        .out_data         (ant_out_data[0]),
        .out_subband      (ant_out_subband[0]),
        .out_symbol_start (ant_out_symbol_start[0]),
        .out_last         (ant_out_last[0]),
        .out_head         (ant_out_head[0]),
        .out_valid        (ant_out_valid[0]),
        .out_ready        (ant_out_ready[0]),
        .out_pending      (ant_out_pending[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (ant_scan_out[0])
    );

    sbf_antenna u_ant1 (
        .clk              (clk),
        .rst              (ant_rst[1]),
        .ant_id           (3'd1),
        .in_iq            (column_in_iq[1]),
        .in_antenna       (column_in_antenna[1]),
        .in_valid         (column_in_valid[1]),
        .cfg_valid        (column_cfg_valid[1]),
        .cfg_mask         (column_cfg_mask[1]),
        .cfg_addr         (column_cfg_addr[1]),
        .cfg_data         (column_cfg_data[1]),
        .tim_symbol       (column_tim_symbol[1]),
        .tim_swap         (column_tim_swap[1]),
        .out_data         (ant_out_data[1]),
        .out_subband      (ant_out_subband[1]),
        .out_symbol_start (ant_out_symbol_start[1]),
        .out_last         (ant_out_last[1]),
        .out_head         (ant_out_head[1]),
        .out_valid        (ant_out_valid[1]),
        .out_ready        (ant_out_ready[1]),
        .out_pending      (ant_out_pending[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (ant_scan_out[1])
    );

    sbf_antenna u_ant2 (
        .clk              (clk),
        .rst              (ant_rst[2]),
        .ant_id           (3'd2),
        .in_iq            (column_in_iq[2]),
        .in_antenna       (column_in_antenna[2]),
        .in_valid         (column_in_valid[2]),
        .cfg_valid        (column_cfg_valid[2]),
        .cfg_mask         (column_cfg_mask[2]),
        .cfg_addr         (column_cfg_addr[2]),
        .cfg_data         (column_cfg_data[2]),
        .tim_symbol       (column_tim_symbol[2]),
        .tim_swap         (column_tim_swap[2]),
        .out_data         (ant_out_data[2]),
        .out_subband      (ant_out_subband[2]),
        .out_symbol_start (ant_out_symbol_start[2]),
        .out_last         (ant_out_last[2]),
        .out_head         (ant_out_head[2]),
        .out_valid        (ant_out_valid[2]),
        .out_ready        (ant_out_ready[2]),
        .out_pending      (ant_out_pending[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (ant_scan_out[2])
    );

    sbf_antenna u_ant3 (
        .clk              (clk),
        .rst              (ant_rst[3]),
        .ant_id           (3'd3),
        .in_iq            (column_in_iq[3]),
        .in_antenna       (column_in_antenna[3]),
        .in_valid         (column_in_valid[3]),
        .cfg_valid        (column_cfg_valid[3]),
        .cfg_mask         (column_cfg_mask[3]),
        .cfg_addr         (column_cfg_addr[3]),
        .cfg_data         (column_cfg_data[3]),
        .tim_symbol       (column_tim_symbol[3]),
        .tim_swap         (column_tim_swap[3]),
        .out_data         (ant_out_data[3]),
        .out_subband      (ant_out_subband[3]),
        .out_symbol_start (ant_out_symbol_start[3]),
        .out_last         (ant_out_last[3]),
        .out_head         (ant_out_head[3]),
        .out_valid        (ant_out_valid[3]),
        .out_ready        (ant_out_ready[3]),
        .out_pending      (ant_out_pending[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (ant_scan_out[3])
    );

    sbf_antenna u_ant4 (
        .clk              (clk),
        .rst              (ant_rst[4]),
        .ant_id           (3'd4),
        .in_iq            (column_in_iq[0]),
        .in_antenna       (column_in_antenna[0]),
        .in_valid         (column_in_valid[0]),
        .cfg_valid        (column_cfg_valid[0]),
        .cfg_mask         (column_cfg_mask[0]),
        .cfg_addr         (column_cfg_addr[0]),
        .cfg_data         (column_cfg_data[0]),
        .tim_symbol       (column_tim_symbol[0]),
        .tim_swap         (column_tim_swap[0]),
        .out_data         (ant_out_data[4]),
        .out_subband      (ant_out_subband[4]),
        .out_symbol_start (ant_out_symbol_start[4]),
        .out_last         (ant_out_last[4]),
        .out_head         (ant_out_head[4]),
        .out_valid        (ant_out_valid[4]),
        .out_ready        (ant_out_ready[4]),
        .out_pending      (ant_out_pending[4]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[19:16]),
        .scan_out         (ant_scan_out[4])
    );

    sbf_antenna u_ant5 (
        .clk              (clk),
        .rst              (ant_rst[5]),
        .ant_id           (3'd5),
        .in_iq            (column_in_iq[1]),
        .in_antenna       (column_in_antenna[1]),
        .in_valid         (column_in_valid[1]),
        .cfg_valid        (column_cfg_valid[1]),
        .cfg_mask         (column_cfg_mask[1]),
        .cfg_addr         (column_cfg_addr[1]),
        .cfg_data         (column_cfg_data[1]),
        .tim_symbol       (column_tim_symbol[1]),
        .tim_swap         (column_tim_swap[1]),
        .out_data         (ant_out_data[5]),
        .out_subband      (ant_out_subband[5]),
        .out_symbol_start (ant_out_symbol_start[5]),
        .out_last         (ant_out_last[5]),
        .out_head         (ant_out_head[5]),
        .out_valid        (ant_out_valid[5]),
        .out_ready        (ant_out_ready[5]),
        .out_pending      (ant_out_pending[5]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[23:20]),
        .scan_out         (ant_scan_out[5])
    );

    sbf_antenna u_ant6 (
        .clk              (clk),
        .rst              (ant_rst[6]),
        .ant_id           (3'd6),
        .in_iq            (column_in_iq[2]),
        .in_antenna       (column_in_antenna[2]),
        .in_valid         (column_in_valid[2]),
        .cfg_valid        (column_cfg_valid[2]),
        .cfg_mask         (column_cfg_mask[2]),
        .cfg_addr         (column_cfg_addr[2]),
        .cfg_data         (column_cfg_data[2]),
        .tim_symbol       (column_tim_symbol[2]),
        .tim_swap         (column_tim_swap[2]),
        .out_data         (ant_out_data[6]),
        .out_subband      (ant_out_subband[6]),
        .out_symbol_start (ant_out_symbol_start[6]),
        .out_last         (ant_out_last[6]),
        .out_head         (ant_out_head[6]),
        .out_valid        (ant_out_valid[6]),
        .out_ready        (ant_out_ready[6]),
        .out_pending      (ant_out_pending[6]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[27:24]),
        .scan_out         (ant_scan_out[6])
    );

    sbf_antenna u_ant7 (
        .clk              (clk),
        .rst              (ant_rst[7]),
        .ant_id           (3'd7),
        .in_iq            (column_in_iq[3]),
        .in_antenna       (column_in_antenna[3]),
        .in_valid         (column_in_valid[3]),
        .cfg_valid        (column_cfg_valid[3]),
        .cfg_mask         (column_cfg_mask[3]),
        .cfg_addr         (column_cfg_addr[3]),
        .cfg_data         (column_cfg_data[3]),
        .tim_symbol       (column_tim_symbol[3]),
        .tim_swap         (column_tim_swap[3]),
        .out_data         (ant_out_data[7]),
        .out_subband      (ant_out_subband[7]),
        .out_symbol_start (ant_out_symbol_start[7]),
        .out_last         (ant_out_last[7]),
        .out_head         (ant_out_head[7]),
        .out_valid        (ant_out_valid[7]),
        .out_ready        (ant_out_ready[7]),
        .out_pending      (ant_out_pending[7]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[31:28]),
        .scan_out         (ant_scan_out[7])
    );

    // clamps and merge, one column at a time
    assign chain_valid[0] = 1'b0;
    assign chain_beat[0] = '0;

    for (genvar c = 0; c < 4; c++) begin : g_column
        sbf_clamp #(
            .WIDTH (78)
        ) u_clamp (
            .clamp_enable (clamp_enable),
            .in_data      ({ant_scan_out[c + 4],
                            ant_out_pending[c + 4],
                            ant_out_head[c + 4],
                            ant_out_valid[c + 4],
                            ant_out_last[c + 4],
                            ant_out_symbol_start[c + 4],
                            ant_out_subband[c + 4],
                            ant_out_data[c + 4]}),
            .out_data     ({north_scan_out[c],
                            north_pending[c],
                            north_head[c],
                            north_valid[c],
                            north_last[c],
                            north_symbol_start[c],
                            north_subband[c],
                            north_data[c]})
        );

        sbf_merge_node #(
            .COLUMN (c)
        ) u_merge (
            .clk                (clk),
            .rst                (main_rst),
            .scan_en            (scan_en),
            .drain              (drain),
            .north_rst          (ant_rst[c + 4]),
            .south_data         (ant_out_data[c]),
            .south_subband      (ant_out_subband[c]),
            .south_symbol_start (ant_out_symbol_start[c]),
            .south_last         (ant_out_last[c]),
            .south_valid        (ant_out_valid[c]),
            .south_ready        (ant_out_ready[c]),
            .north_data         (north_data[c]),
            .north_subband      (north_subband[c]),
            .north_symbol_start (north_symbol_start[c]),
            .north_last         (north_last[c]),
            .north_head         (north_head[c]),
            .north_pending      (north_pending[c]),
            .north_valid        (north_valid[c]),
            .north_ready        (ant_out_ready[c + 4]),
            .north_open         (north_open[c]),
            .west_valid         (chain_valid[c]),
            .west_beat          (chain_beat[c]),
            .west_ready         (chain_ready[c]),
            .east_valid         (chain_valid[c + 1]),
            .east_beat          (chain_beat[c + 1]),
            .east_ready         (chain_ready[c + 1])
        );
    end

    // stream register at the fft ports
    sbf_stream_slice #(
        .WIDTH (71)
    ) u_stream (
        .clk       (clk),
        .rst       (main_rst),
        .scan_en   (scan_en),
        .in_valid  (chain_valid[4]),
        .in_data   (chain_beat[4]),
        .in_ready  (chain_ready[4]),
        .out_valid (fft_tvalid),
        .out_data  (stream_beat),
        .out_ready (fft_tready)
    );

    assign fft_tdata = stream_beat[63:0];
    assign fft_tlast = stream_beat[64];
    assign fft_tuser = stream_beat[70:65];

    // power control
    sbf_power_control u_power (
        .clk           (clk),
        .rst           (main_rst),
        .test_mode     (test_mode),
        .pwr_off_req   (pwr_off_req),
        .pwr_good      (pwr_good),
        .pwr_off_ack   (pwr_off_ack),
        .north_open    (north_open),
        .north_rst     (ant_rst[7:4]),
        .drain         (drain),
        .partition_rst (power_partition_rst),
        .clamp_enable  (clamp_enable)
    );

    // scan
    assign scan_out[15:0] = ant_scan_out[3:0];
    assign scan_out[31:16] = north_scan_out;
    assign scan_out[34:32] = 3'd0;

endmodule
