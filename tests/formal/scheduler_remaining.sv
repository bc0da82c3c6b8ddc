module scheduler_remaining #(
    parameter int MAX_LENGTH = 64
) (
    input logic              clk,
    input logic              rst,
    input logic              apply,
    input logic [3:0]        enable,
    input logic [3:0][6:0]   length,
    input logic [3:0][4:0]   decim,
    input logic [3:0][6:0]   coef_base,
    input logic              bank,
    input logic              sample_valid,
    input logic [1:0]        sample_subband,
    input logic              sample_symbol,
    input logic [3:0][7:0]   fill_address,
    input logic [3:0][1:0]   fill_position,
    input logic [3:0][1:0]   fill_slot,
    input logic [3:0]        write_ready,
    input logic [3:0][2:0]   oldest_word,
    input logic [3:0][7:0]   write_address,
    input logic [3:0][127:0] write_word
);

    typedef struct packed {
        logic [3:0][7:0] start_address;
        logic [3:0][7:0] ring_base;
        logic [3:0][7:0] ring_end;
        logic [3:0]      job_push;
        logic [3:0]      job_done;
        logic [3:0]      job_running;
        logic [5:0]      job_cycle;
        logic [3:0]      write_grant;
        logic            ram_enable;
        logic            ram_write;
        logic [7:0]      ram_address_a;
        logic [7:0]      ram_address_b;
        logic [127:0]    ram_write_data;
        logic            coef_read0;
        logic            coef_read1;
        logic [6:0]      coef_address;
        logic            issue_array;
        logic            issue_write;
        logic [1:0]      issue_subband;
        logic [1:0]      issue_phase;
        logic            issue_first;
        logic            issue_last;
        logic            issue_symbol;
        logic [1:0]      issue_slot;
        logic            active;
    } ports_t;

    ports_t original;
    ports_t mutant;

    // admitted N, a multiple of 8 from 8 to 8 MAX_LENGTH, where admission stops at 512
    logic [3:0][9:0] taps;

    for (genvar s = 0; s < 4; s++) begin : g_taps
        always_comb begin
            if (length[s] == 7'd0) begin
                taps[s] = 10'd8;
            end else if (length[s] > 7'(MAX_LENGTH)) begin
                taps[s] = {7'(MAX_LENGTH), 3'd0};
            end else begin
                taps[s] = {length[s], 3'd0};
            end
        end
    end

    sbf_scheduler #(
        .FULL_WORDS (2)
    ) u_original (
        .clk            (clk),
        .rst            (rst),
        .apply          (apply),
        .enable         (enable),
        .taps           (taps),
        .decim          (decim),
        .coef_base      (coef_base),
        .bank           (bank),
        .sample_valid   (sample_valid),
        .sample_subband (sample_subband),
        .sample_symbol  (sample_symbol),
        .start_address  (original.start_address),
        .ring_base      (original.ring_base),
        .ring_end       (original.ring_end),
        .fill_address   (fill_address),
        .fill_position  (fill_position),
        .fill_slot      (fill_slot),
        .job_push       (original.job_push),
        .job_done       (original.job_done),
        .job_running    (original.job_running),
        .job_cycle      (original.job_cycle),
        .write_ready    (write_ready),
        .oldest_word    (oldest_word),
        .write_address  (write_address),
        .write_word     (write_word),
        .write_grant    (original.write_grant),
        .ram_enable     (original.ram_enable),
        .ram_write      (original.ram_write),
        .ram_address_a  (original.ram_address_a),
        .ram_address_b  (original.ram_address_b),
        .ram_write_data (original.ram_write_data),
        .coef_read0     (original.coef_read0),
        .coef_read1     (original.coef_read1),
        .coef_address   (original.coef_address),
        .issue_array    (original.issue_array),
        .issue_write    (original.issue_write),
        .issue_subband  (original.issue_subband),
        .issue_phase    (original.issue_phase),
        .issue_first    (original.issue_first),
        .issue_last     (original.issue_last),
        .issue_symbol   (original.issue_symbol),
        .issue_slot     (original.issue_slot),
        .active         (original.active)
    );

    sbf_scheduler_mutant #(
        .FULL_WORDS (2)
    ) u_mutant (
        .clk            (clk),
        .rst            (rst),
        .apply          (apply),
        .enable         (enable),
        .taps           (taps),
        .decim          (decim),
        .coef_base      (coef_base),
        .bank           (bank),
        .sample_valid   (sample_valid),
        .sample_subband (sample_subband),
        .sample_symbol  (sample_symbol),
        .start_address  (mutant.start_address),
        .ring_base      (mutant.ring_base),
        .ring_end       (mutant.ring_end),
        .fill_address   (fill_address),
        .fill_position  (fill_position),
        .fill_slot      (fill_slot),
        .job_push       (mutant.job_push),
        .job_done       (mutant.job_done),
        .job_running    (mutant.job_running),
        .job_cycle      (mutant.job_cycle),
        .write_ready    (write_ready),
        .oldest_word    (oldest_word),
        .write_address  (write_address),
        .write_word     (write_word),
        .write_grant    (mutant.write_grant),
        .ram_enable     (mutant.ram_enable),
        .ram_write      (mutant.ram_write),
        .ram_address_a  (mutant.ram_address_a),
        .ram_address_b  (mutant.ram_address_b),
        .ram_write_data (mutant.ram_write_data),
        .coef_read0     (mutant.coef_read0),
        .coef_read1     (mutant.coef_read1),
        .coef_address   (mutant.coef_address),
        .issue_array    (mutant.issue_array),
        .issue_write    (mutant.issue_write),
        .issue_subband  (mutant.issue_subband),
        .issue_phase    (mutant.issue_phase),
        .issue_first    (mutant.issue_first),
        .issue_last     (mutant.issue_last),
        .issue_symbol   (mutant.issue_symbol),
        .issue_slot     (mutant.issue_slot),
        .active         (mutant.active)
    );

    always_comb begin
        assert (original == mutant);
    end

    // the copies hold the same state but for bit 6 of the remaining count, which only the mutant
    // may set outside the value 64, and these make the comparison inductive
    if (MAX_LENGTH <= 64) begin : g_state
        always_comb begin
            assert (u_original.current_remaining <= 7'd64);
            assert (!u_original.current_valid || u_original.current_remaining != 7'd0);
            assert (u_original.current_remaining[5:0] == u_mutant.remaining_register[5:0]);
            assert (u_original.ring_base == u_mutant.ring_base);
            assert (u_original.ring_end == u_mutant.ring_end);
            assert (u_original.decimation_count == u_mutant.decimation_count);
            assert (u_original.warmup_count == u_mutant.warmup_count);
            assert (u_original.symbol_pending == u_mutant.symbol_pending);
            assert (u_original.symbol_wait == u_mutant.symbol_wait);
            assert (u_original.queue_head == u_mutant.queue_head);
            assert (u_original.queue_tail == u_mutant.queue_tail);
            assert (u_original.queue_count == u_mutant.queue_count);
            assert (u_original.current_valid == u_mutant.current_valid);
            assert (u_original.current_subband == u_mutant.current_subband);
            assert (u_original.current_phase == u_mutant.current_phase);
            assert (u_original.current_slot == u_mutant.current_slot);
            assert (u_original.current_symbol == u_mutant.current_symbol);
            assert (u_original.current_cycle == u_mutant.current_cycle);
            assert (u_original.current_a == u_mutant.current_a);
            assert (u_original.current_b == u_mutant.current_b);
            assert (u_original.current_coef == u_mutant.current_coef);
            assert (u_original.current_base == u_mutant.current_base);
            assert (u_original.current_end == u_mutant.current_end);
            assert (u_original.write_subband == u_mutant.write_subband);
            for (int i = 0; i < 16; i++) begin
                assert (u_original.queue[i] == u_mutant.queue[i]);
            end
        end
    end

endmodule
