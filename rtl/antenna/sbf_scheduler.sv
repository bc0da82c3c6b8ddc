module sbf_scheduler #(
    parameter  int FULL_WORDS,
    localparam int SLOTS = FULL_WORDS + 1,
    localparam int SLOT_BITS = $clog2(SLOTS)
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      apply,
    input  logic [3:0]                enable,
    input  logic [3:0][9:0]           taps,
    input  logic [3:0][4:0]           decim,
    input  logic [3:0][6:0]           coef_base,
    input  logic                      bank,
    input  logic                      sample_valid,
    input  logic [1:0]                sample_subband,
    input  logic                      sample_symbol,
    output logic [3:0][7:0]           start_address,
    output logic [3:0][7:0]           ring_base,
    output logic [3:0][7:0]           ring_end,
    input  logic [3:0][7:0]           fill_address,
    input  logic [3:0][1:0]           fill_position,
    input  logic [3:0][SLOT_BITS-1:0] fill_slot,
    output logic [3:0]                job_push,
    output logic [3:0]                job_done,
    output logic [3:0]                job_running,
    output logic [5:0]                job_cycle,
    input  logic [3:0]                write_ready,
    input  logic [3:0][2:0]           oldest_word,
    input  logic [3:0][7:0]           write_address,
    input  logic [3:0][127:0]         write_word,
    output logic [3:0]                write_grant,
    output logic                      ram_enable,
    output logic                      ram_write,
    output logic [7:0]                ram_address_a,
    output logic [7:0]                ram_address_b,
    output logic [127:0]              ram_write_data,
    output logic                      coef_read0,
    output logic                      coef_read1,
    output logic [6:0]                coef_address,
    output logic                      issue_array,
    output logic                      issue_write,
    output logic [1:0]                issue_subband,
    output logic [1:0]                issue_phase,
    output logic                      issue_first,
    output logic                      issue_last,
    output logic                      issue_symbol,
    output logic [SLOT_BITS-1:0]      issue_slot,
    output logic                      active
);

    typedef struct packed {
        logic [1:0]           subband;
        logic [1:0]           phase;
        logic [SLOT_BITS-1:0] slot;
        logic                 symbol;
        logic [7:0]           newest;
    } job_t;

    // ring layout
    logic [2:0][7:0] ring_words;
    logic [3:0][7:0] ring_last;

    for (genvar s = 0; s < 3; s++) begin : g_ring_words
        assign ring_words[s] = enable[s] ? taps[s][9:2] : 8'd0;
    end

    for (genvar s = 0; s < 4; s++) begin : g_ring_last
        assign ring_last[s] = start_address[s] + taps[s][9:2] - 8'd1;
    end

    assign start_address[0] = 8'd0;
    assign start_address[1] = ring_words[0];
    assign start_address[2] = ring_words[0] + ring_words[1];
    assign start_address[3] = ring_words[0] + ring_words[1] + ring_words[2];

    always_ff @(posedge clk) begin
        if (apply) begin
            ring_base <= start_address;
            ring_end <= ring_last;
        end
    end

    // due outputs and symbol marks
    logic [3:0] sample_hit;
    logic [3:0] due;
    logic [3:0] marked;
    logic [3:0][3:0] decimation_count;
    logic [3:0][9:0] warmup_count;
    logic [3:0] symbol_pending;
    logic [3:0][8:0] symbol_wait;

    for (genvar s = 0; s < 4; s++) begin : g_due
        assign sample_hit[s] = sample_valid & enable[s] & (sample_subband == 2'(s));
        assign due[s] = (decimation_count[s] == 4'd0) & (warmup_count[s] == 10'd0);
        assign marked[s] = symbol_pending[s] & (symbol_wait[s] <= 9'd1);
        assign job_push[s] = sample_hit[s] & due[s];

        always_ff @(posedge clk) begin
            if (apply) begin
                decimation_count[s] <= 4'(decim[s] - 5'd1);
                warmup_count[s] <= taps[s] - 10'd1;
            end else if (sample_hit[s]) begin
                if (decimation_count[s] == 4'd0) begin
                    decimation_count[s] <= 4'(decim[s] - 5'd1);
                end else begin
                    decimation_count[s] <= decimation_count[s] - 4'd1;
                end
                if (warmup_count[s] != 10'd0) begin
                    warmup_count[s] <= warmup_count[s] - 10'd1;
                end
            end
        end

        // a mark on the sample of an output starts after that output
        always_ff @(posedge clk) begin
            if (apply) begin
                symbol_pending[s] <= 1'b0;
            end else if (sample_hit[s]) begin
                if (sample_symbol) begin
                    symbol_pending[s] <= 1'b1;
                    symbol_wait[s] <= taps[s][9:1];
                end else begin
                    if (due[s]) begin
                        symbol_pending[s] <= symbol_pending[s] & ~marked[s];
                    end
                    if (symbol_wait[s] != 9'd0) begin
                        symbol_wait[s] <= symbol_wait[s] - 9'd1;
                    end
                end
            end
        end
    end

    // new job
    logic push;
    job_t incoming;

    assign push = |job_push;

    always_comb begin
        incoming.subband = sample_subband;
        incoming.phase = fill_position[sample_subband];
        incoming.slot = fill_slot[sample_subband];
        incoming.symbol = marked[sample_subband];
        incoming.newest = fill_address[sample_subband];
    end

    // job queue
    job_t queue [16];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic take_queue;
    logic take_incoming;
    logic enqueue;
    logic current_free;

    assign take_queue = current_free & (queue_count != 5'd0);
    assign take_incoming = current_free & (queue_count == 5'd0) & push;
    assign enqueue = push & ~take_incoming;

    always_ff @(posedge clk) begin
        if (enqueue) begin
            queue[queue_tail] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (enqueue) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (take_queue) begin
                queue_head <= queue_head + 4'd1;
            end
            if (enqueue && !take_queue) begin
                queue_count <= queue_count + 5'd1;
            end else if (take_queue && !enqueue) begin
                queue_count <= queue_count - 5'd1;
            end
        end
    end

    // current job
    logic current_valid;
    logic [1:0] current_subband;
    logic [1:0] current_phase;
    logic [SLOT_BITS-1:0] current_slot;
    logic current_symbol;
    logic [5:0] current_cycle;
    logic [7:0] current_a;
    logic [7:0] current_b;
    logic [6:0] current_coef;
    logic [6:0] current_remaining;
    logic [7:0] current_base;
    logic [7:0] current_end;
    logic write;
    logic issue;
    logic finishing;

    // A starts at the newest complete word and reads down, B starts at the word
    // of the oldest sample and reads up, which takes the ring slot of the newest
    // word while that word is incomplete; both candidates are prepared before
    // the choice, which depends on the write arbitration
    function automatic logic [15:0] first_words(
        input logic [7:0] newest,
        input logic [1:0] phase,
        input logic [7:0] base,
        input logic [7:0] last
    );
        logic [7:0] previous;
        logic [7:0] following;
        previous = (newest == base) ? last : newest - 8'd1;
        following = (newest == last) ? base : newest + 8'd1;
        if (phase == 2'd3) begin
            return {newest, following};
        end else begin
            return {previous, newest};
        end
    endfunction

    job_t head_job;
    logic [15:0] head_words;
    logic [15:0] incoming_words;
    logic [1:0] next_subband;
    logic [1:0] next_phase;
    logic [SLOT_BITS-1:0] next_slot;
    logic next_symbol;
    logic [7:0] next_a;
    logic [7:0] next_b;

    assign head_job = queue[queue_head];
    assign head_words = first_words(head_job.newest, head_job.phase, ring_base[head_job.subband], ring_end[head_job.subband]);
    assign incoming_words = first_words(incoming.newest, incoming.phase, ring_base[incoming.subband], ring_end[incoming.subband]);

    always_comb begin
        if (take_queue) begin
            next_subband = head_job.subband;
            next_phase = head_job.phase;
            next_slot = head_job.slot;
            next_symbol = head_job.symbol;
            {next_a, next_b} = head_words;
        end else begin
            next_subband = incoming.subband;
            next_phase = incoming.phase;
            next_slot = incoming.slot;
            next_symbol = incoming.symbol;
            {next_a, next_b} = incoming_words;
        end
    end

    // a write of the oldest word with an open gate goes first, else the next
    // array cycle of the current job; the oldest words of the subbands are at
    // most 3 words apart, so their indices modulo 8 give the age order
    logic [3:0][3:0] older;

    for (genvar s = 0; s < 4; s++) begin : g_age
        for (genvar t = 0; t < 4; t++) begin : g_other
            logic [2:0] difference;

            assign difference = oldest_word[t] - oldest_word[s];
            assign older[s][t] = difference[2] | ((t < s) && (difference == 3'd0));
        end
        assign write_grant[s] = write_ready[s] & ~(|(write_ready & older[s]));
    end

    assign write = |write_ready;
    assign issue = current_valid & ~write;
    assign finishing = issue & (current_remaining == 7'd1);
    assign current_free = ~current_valid | finishing;

    for (genvar s = 0; s < 4; s++) begin : g_done
        assign job_running[s] = current_valid & (current_subband == 2'(s));
        assign job_done[s] = finishing & (current_subband == 2'(s));
    end

    assign job_cycle = current_cycle;

    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
        end else if (current_free) begin
            current_valid <= take_queue | take_incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (take_queue || take_incoming) begin
            current_subband <= next_subband;
            current_phase <= next_phase;
            current_slot <= next_slot;
            current_symbol <= next_symbol;
            current_cycle <= 6'd0;
            current_a <= next_a;
            current_b <= next_b;
            current_coef <= coef_base[next_subband];
            current_remaining <= taps[next_subband][9:3];
            current_base <= ring_base[next_subband];
            current_end <= ring_end[next_subband];
        end else if (issue) begin
            current_cycle <= current_cycle + 6'd1;
            current_a <= (current_a == current_base) ? current_end : current_a - 8'd1;
            current_b <= (current_b == current_end) ? current_base : current_b + 8'd1;
            current_coef <= current_coef + 7'd1;
            current_remaining <= current_remaining - 7'd1;
        end
    end

    // memory ports
    logic [1:0] granted;
    logic [1:0] write_subband;

    assign granted = {write_grant[3] | write_grant[2], write_grant[3] | write_grant[1]};

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            coef_read0 <= 1'b0;
            coef_read1 <= 1'b0;
            issue_array <= 1'b0;
            issue_write <= 1'b0;
        end else begin
            ram_enable <= write | issue;
            ram_write <= write;
            coef_read0 <= issue & ~bank;
            coef_read1 <= issue & bank;
            issue_array <= issue;
            issue_write <= write;
        end
    end

    always_ff @(posedge clk) begin
        ram_address_a <= write ? write_address[granted] : current_a;
        ram_address_b <= write ? write_address[granted] : current_b;
        write_subband <= granted;
        coef_address <= current_coef;
        issue_subband <= current_subband;
        issue_phase <= current_phase;
        issue_first <= current_cycle == 6'd0;
        issue_last <= current_remaining == 7'd1;
        issue_symbol <= current_symbol;
        issue_slot <= current_slot;
    end

    assign ram_write_data = write_word[write_subband];

    assign active = (queue_count != 5'd0) | current_valid | issue_array;

endmodule
