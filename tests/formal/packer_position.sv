module packer_position #(
    parameter bit ANY_START = 1'b0,
    parameter bit ANY_GRANT = 1'b0,
    parameter bit REACH = 1'b0
) (
    input logic        clk,
    input logic        rst,
    input logic        apply,
    input logic [7:0]  ring_words,
    input logic [7:0]  start_address,
    input logic [7:0]  ring_base,
    input logic [7:0]  ring_end,
    input logic        sample_valid,
    input logic [31:0] sample_iq,
    input logic        job_push,
    input logic        job_done,
    input logic        job_running,
    input logic [5:0]  job_cycle,
    input logic        write_grant,
    input logic [1:0]  read_slot
);

    typedef struct packed {
        logic        write_ready;
        logic [2:0]  oldest_word;
        logic [7:0]  write_address;
        logic [7:0]  fill_address;
        logic [1:0]  fill_position;
        logic [1:0]  fill_slot;
        logic [95:0] read_word;
        logic        overflow;
    } ports_t;

    ports_t       original;
    ports_t       mutant;
    logic [127:0] original_word;
    logic [127:0] mutant_word;

    sbf_packer #(
        .FULL_WORDS (2)
    ) u_original (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .apply         (apply),
        .ring_words    (ring_words),
        .start_address (start_address),
        .ring_base     (ring_base),
        .ring_end      (ring_end),
        .sample_valid  (sample_valid),
        .sample_iq     (sample_iq),
        .job_push      (job_push),
        .job_done      (job_done),
        .job_running   (job_running),
        .job_cycle     (job_cycle),
        .write_grant   (write_grant),
        .write_ready   (original.write_ready),
        .oldest_word   (original.oldest_word),
        .write_word    (original_word),
        .write_address (original.write_address),
        .fill_address  (original.fill_address),
        .fill_position (original.fill_position),
        .fill_slot     (original.fill_slot),
        .read_slot     (read_slot),
        .read_word     (original.read_word),
        .overflow      (original.overflow)
    );

    sbf_packer_mutant #(
        .FULL_WORDS (2)
    ) u_mutant (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .apply         (apply),
        .ring_words    (ring_words),
        .start_address (start_address),
        .ring_base     (ring_base),
        .ring_end      (ring_end),
        .sample_valid  (sample_valid),
        .sample_iq     (sample_iq),
        .job_push      (job_push),
        .job_done      (job_done),
        .job_running   (job_running),
        .job_cycle     (job_cycle),
        .write_grant   (write_grant),
        .write_ready   (mutant.write_ready),
        .oldest_word   (mutant.oldest_word),
        .write_word    (mutant_word),
        .write_address (mutant.write_address),
        .fill_address  (mutant.fill_address),
        .fill_position (mutant.fill_position),
        .fill_slot     (mutant.fill_slot),
        .read_slot     (read_slot),
        .read_word     (mutant.read_word),
        .overflow      (mutant.overflow)
    );

    // the scheduler grants only a packer that is ready, and no admitted configuration starts a
    // word while the packer holds two full words besides it (schedule chapter)
    always_comb begin
        if (!ANY_GRANT && write_grant) begin
            assume (original.write_ready);
        end
        if (!ANY_START) begin
            assume (!original.overflow);
        end
    end

    // the memories take write_word in the cycle after the grant
    logic taken;

    always_ff @(posedge clk) begin
        taken <= write_grant;
    end

    always_comb begin
        assert (original == mutant);
        if (taken) begin
            assert (original_word == mutant_word);
        end
    end

    // the copies differ only in position 3 of slot 0, and only while slot 0 holds no full word
    logic [1:0] full_words;
    logic [1:0] slot0_age;
    logic       slot0_full;

    assign full_words = 2'(u_original.used_slots - 3'(u_original.fill_position != 2'd0));
    assign slot0_age = (u_original.oldest_slot == 2'd0) ? 2'd0 : 2'(3 - u_original.oldest_slot);
    assign slot0_full = slot0_age < full_words;

    if (!ANY_START && !ANY_GRANT) begin : g_state
        always_comb begin
            assert (u_original.used_slots <= 3'd3);
            assert (u_original.oldest_slot <= 2'd2);
            assert (u_original.fill_slot <= 2'd2);
            assert (u_original.fill_position == 2'd0 || u_original.used_slots != 3'd0);
            assert (u_original.fill_slot == 2'((3'(u_original.oldest_slot) + 3'(full_words)) % 3'd3));
            assert (!slot0_full || u_original.g_slot[0].g_position[3].held == u_mutant.g_slot[0].g_position[3].held);
            assert (!taken || u_original.written_slot != 2'd0 || u_original.g_slot[0].g_position[3].held == u_mutant.g_slot[0].g_position[3].held);
            assert (u_original.written_slot == u_mutant.written_slot);
            assert (u_original.oldest_slot == u_mutant.oldest_slot);
            assert (u_original.used_slots == u_mutant.used_slots);
            assert (u_original.outstanding == u_mutant.outstanding);
            assert (u_original.distance == u_mutant.distance);
            assert (u_original.waiting_jobs == u_mutant.waiting_jobs);
            assert (u_original.waiting_cycle == u_mutant.waiting_cycle);
            assert (u_original.waiting_none == u_mutant.waiting_none);
        end

        for (genvar k = 0; k < 3; k++) begin : g_slot
            for (genvar p = 0; p < 4; p++) begin : g_position
                if (k != 0 || p != 3) begin : g_same
                    always_comb begin
                        assert (u_original.g_slot[k].g_position[p].held == u_mutant.g_slot[k].g_position[p].held);
                    end
                end
            end
        end
    end

    // a word of slot 0 reaches the memories after a reset, and the copies do differ meanwhile
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (REACH && !started) begin
            assume (rst);
        end
        cover (started && taken && u_original.written_slot == 2'd0);
        cover (started && original_word != mutant_word);
    end

endmodule
