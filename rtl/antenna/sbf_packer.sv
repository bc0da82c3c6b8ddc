module sbf_packer #(
    parameter  int FULL_WORDS,
    localparam int SLOTS = FULL_WORDS + 1,
    localparam int SLOT_BITS = $clog2(SLOTS),
    localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 apply,
    input  logic [7:0]           ring_words,
    input  logic [7:0]           start_address,
    input  logic [7:0]           ring_base,
    input  logic [7:0]           ring_end,
    input  logic                 sample_valid,
    input  logic [31:0]          sample_iq,
    input  logic                 job_push,
    input  logic                 job_done,
    input  logic                 job_running,
    input  logic [5:0]           job_cycle,
    input  logic                 write_grant,
    output logic                 write_ready,
    output logic [2:0]           oldest_word,
    output logic [127:0]         write_word,
    output logic [7:0]           write_address,
    output logic [7:0]           fill_address,
    output logic [1:0]           fill_position,
    output logic [SLOT_BITS-1:0] fill_slot,
    input  logic [SLOT_BITS-1:0] read_slot,
    output logic [95:0]          read_word,
    output logic                 overflow
);

    function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
        if (slot == SLOT_BITS'(SLOTS - 1)) begin
            return '0;
        end else begin
            return slot + 1'b1;
        end
    endfunction

    function automatic logic [7:0] next_address(input logic [7:0] address);
        if (address == ring_end) begin
            return ring_base;
        end else begin
            return address + 8'd1;
        end
    endfunction

    logic [SLOT_BITS-1:0] oldest_slot;
    logic [COUNT_BITS-1:0] used_slots;
    logic starting;
    logic completing;
    logic full_word_held;

    assign starting = sample_valid & (fill_position == 2'd0);
    assign completing = sample_valid & (fill_position == 2'd3);

    // a sample that needs a new slot while all slots hold unwritten words is lost
    assign overflow = starting & (used_slots == COUNT_BITS'(SLOTS));

    // word storage, one clock gate per sample position
    logic [SLOTS-1:0][127:0] words;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        for (genvar p = 0; p < 4; p++) begin : g_position
            logic load;
            logic sample_clk;
            logic [31:0] held;

            assign load = sample_valid & (fill_slot == SLOT_BITS'(k)) & (fill_position == 2'(p));

            sbf_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (sample_clk)
            );

            always_ff @(posedge sample_clk) begin
                held <= sample_iq;
            end

            assign words[k][32*p+31:32*p] = held;
        end
    end

    // the memories take the word in the cycle after the grant, when its slot is
    // already free but cannot be refilled before the following clock edge
    logic [SLOT_BITS-1:0] written_slot;

    always_ff @(posedge clk) begin
        if (write_grant) begin
            written_slot <= oldest_slot;
        end
    end

    always_comb begin
        write_word = words[0];
        read_word = words[0][95:0];
        for (int k = 1; k < SLOTS; k++) begin
            if (written_slot == SLOT_BITS'(k)) begin
                write_word = words[k];
            end
            if (read_slot == SLOT_BITS'(k)) begin
                read_word = words[k][95:0];
            end
        end
    end

    // fill side
    always_ff @(posedge clk) begin
        if (rst || apply) begin
            fill_position <= 2'd0;
            fill_slot <= '0;
        end else if (sample_valid) begin
            fill_position <= fill_position + 2'd1;
            if (completing) begin
                fill_slot <= next_slot(fill_slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (apply) begin
            fill_address <= start_address;
        end else if (completing) begin
            fill_address <= next_address(fill_address);
        end
    end

    // write side
    always_ff @(posedge clk) begin
        if (rst || apply) begin
            oldest_slot <= '0;
        end else if (write_grant) begin
            oldest_slot <= next_slot(oldest_slot);
        end
    end

    always_ff @(posedge clk) begin
        if (apply) begin
            write_address <= start_address;
        end else if (write_grant) begin
            write_address <= next_address(write_address);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || apply) begin
            used_slots <= '0;
        end else if (starting && !write_grant) begin
            used_slots <= used_slots + 1'b1;
        end else if (write_grant && !starting) begin
            used_slots <= used_slots - 1'b1;
        end
    end

    // write gate: word j overwrites ring word j - N/4, which is last read by the
    // latest job of this subband with an output n <= 4j + 2, queued before word j
    // was complete, in the array cycle that the distance of its word to j gives
    logic [4:0] outstanding;
    logic [2:0] distance;
    logic [6:0] half;
    logic [7:0] quarter;
    logic [5:0] reader_cycle;
    logic reader_none;

    always_ff @(posedge clk) begin
        if (rst || apply) begin
            outstanding <= 5'd0;
        end else if (job_push && !job_done) begin
            outstanding <= outstanding + 5'd1;
        end else if (job_done && !job_push) begin
            outstanding <= outstanding - 5'd1;
        end
    end

    // words completed since the word of the latest job
    always_ff @(posedge clk) begin
        if (rst || apply || job_push) begin
            distance <= 3'd0;
        end else if (completing && distance != 3'd7) begin
            distance <= distance + 3'd1;
        end
    end

    // side B reads the word in cycle d while d < N/8, else side A in cycle N/4 - 1 - d
    assign half = ring_words[7:1];
    assign quarter = ring_words;
    assign reader_none = 8'(distance) >= quarter;
    assign reader_cycle = (7'(distance) < half) ? 6'(distance) : 6'(quarter - 8'd1 - 8'(distance));

    logic [SLOTS-1:0][4:0] waiting_jobs;
    logic [SLOTS-1:0][5:0] waiting_cycle;
    logic [SLOTS-1:0] waiting_none;

    for (genvar k = 0; k < SLOTS; k++) begin : g_gate
        always_ff @(posedge clk) begin
            if (rst || apply) begin
                waiting_jobs[k] <= 5'd0;
            end else if (completing && fill_slot == SLOT_BITS'(k)) begin
                waiting_jobs[k] <= outstanding - 5'(job_done);
            end else if (job_done && waiting_jobs[k] != 5'd0) begin
                waiting_jobs[k] <= waiting_jobs[k] - 5'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (completing && fill_slot == SLOT_BITS'(k)) begin
                waiting_cycle[k] <= reader_cycle;
                waiting_none[k] <= reader_none;
            end
        end
    end

    logic [4:0] oldest_jobs;
    logic [5:0] oldest_cycle;
    logic oldest_none;
    logic gate_open;

    always_comb begin
        oldest_jobs = waiting_jobs[0];
        oldest_cycle = waiting_cycle[0];
        oldest_none = waiting_none[0];
        for (int k = 1; k < SLOTS; k++) begin
            if (oldest_slot == SLOT_BITS'(k)) begin
                oldest_jobs = waiting_jobs[k];
                oldest_cycle = waiting_cycle[k];
                oldest_none = waiting_none[k];
            end
        end
    end

    assign gate_open = (oldest_jobs == 5'd0) | ((oldest_jobs == 5'd1) & (oldest_none | (job_running & (job_cycle > oldest_cycle))));
    assign full_word_held = (used_slots > COUNT_BITS'(1)) | ((used_slots == COUNT_BITS'(1)) & (fill_position == 2'd0));
    assign write_ready = full_word_held & gate_open;

    // index of the oldest word modulo 8, for the age order of the writes
    always_ff @(posedge clk) begin
        if (rst || apply) begin
            oldest_word <= 3'd0;
        end else if (write_grant) begin
            oldest_word <= oldest_word + 3'd1;
        end
    end

endmodule
