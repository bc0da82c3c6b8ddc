module sbf_align (
    input  logic             clk,
    input  logic             rst,
    input  logic [3:0][11:0] cp_length,
    input  logic [3:0][12:0] fft_length,
    input  logic [3:0]       enable,
    input  logic             apply,

    // filter results
    input  logic             result_valid,
    input  logic [1:0]       result_subband,
    input  logic [31:0]      result_iq,
    input  logic             result_start,
    output logic             busy,

    // buffer regions, one per subband
    input  logic [3:0][5:0]  read_pointer,
    output logic [3:0][5:0]  ready_pointer,
    input  logic             read_enable,
    input  logic [6:0]       read_address,
    output logic [63:0]      read_data,
    output logic             read_start,
    output logic             read_last,
    output logic             read_head,
    output logic [3:0]       symbol_open,
    output logic [3:0][5:0]  write_pointer
);

    // filter result register
    logic        result_valid_q;
    logic [1:0]  result_subband_q;
    logic [31:0] result_iq_q;
    logic        result_start_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_subband_q <= result_subband;
        result_iq_q <= result_iq;
        result_start_q <= result_start;
    end

    assign busy = result_valid_q;

    // symbol state, one set of counters per subband
    logic [3:0]      store;
    logic [3:0]      upper;
    logic [3:0]      first_beat;
    logic [3:0]      last_beat;
    logic [3:0]      head_beat;
    logic [3:0][4:0] slot;

    for (genvar k = 0; k < 4; k++) begin : g_subband
        logic        hit;
        logic        open;
        logic [11:0] prefix_left;
        logic [12:0] samples_left;
        logic        first;
        logic        kept;
        logic        skip;
        logic [5:0]  pointer;

        // a strobe restarts the symbol with this result
        logic        current_open;
        logic [11:0] current_prefix;
        logic [12:0] current_samples;
        logic        current_first;
        logic        current_kept;
        logic        current_skip;
        logic        in_prefix;
        logic        deliver;
        logic        earlier;
        logic        full;
        logic        closing;

        assign hit = result_valid_q && (result_subband_q == 2'(k));
        assign current_open = result_start_q || open;
        assign current_prefix = result_start_q ? cp_length[k] : prefix_left;
        assign current_samples = result_start_q ? fft_length[k] : samples_left;
        assign current_first = result_start_q || first;
        assign current_kept = !result_start_q && kept;
        assign current_skip = !result_start_q && skip;

        assign in_prefix = current_prefix != 12'd0;
        assign deliver = hit && current_open && !in_prefix && (current_samples != 13'd0);
        assign earlier = !current_samples[0];
        assign full = (pointer[5] != read_pointer[k][5]) && (pointer[4:0] == read_pointer[k][4:0]);
        assign closing = !in_prefix && (current_samples <= 13'd1);

        // the earlier sample reserves the slot, a full region drops the whole beat
        assign store[k] = deliver && (earlier ? !full : !current_skip);
        assign upper[k] = hit && !earlier;
        assign first_beat[k] = hit && current_first;
        assign last_beat[k] = hit && (current_samples == 13'd1);
        assign head_beat[k] = hit && !current_kept;
        assign slot[k] = hit ? pointer[4:0] : 5'd0;
        assign write_pointer[k] = pointer;
        assign symbol_open[k] = open;

        // A swap that disables the subband ends its open symbol there, since no output of it can
        // come any more.
        always_ff @(posedge clk) begin
            if (rst) begin
                open <= 1'b0;
                pointer <= 6'd0;
            end else if (apply && !enable[k]) begin
                open <= 1'b0;
            end else if (hit && current_open) begin
                open <= !closing;
                if (store[k] && !earlier) begin
                    pointer <= pointer + 6'd1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (hit && current_open) begin
                prefix_left <= current_prefix - 12'(in_prefix);
                samples_left <= current_samples - 13'(!in_prefix);
                first <= current_first && !(deliver && !earlier);
                kept <= current_kept || (store[k] && !earlier);
                skip <= deliver ? (earlier && full) : current_skip;
            end
        end
    end

    // buffer write, the earlier sample of a beat in the lower half
    logic        write_enable;
    logic [6:0]  write_address;
    logic [31:0] write_value;
    logic        write_upper;
    logic        write_start;
    logic        write_last;
    logic        write_head;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= |store;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= {result_subband_q, slot[0] | slot[1] | slot[2] | slot[3]};
        write_value <= result_iq_q;
        write_upper <= |upper;
        write_start <= |first_beat;
        write_last <= |last_beat;
        write_head <= |head_beat;
    end

    // a beat becomes readable one cycle after its pointer moves, when the buffer holds it
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_pointer <= '0;
        end else begin
            ready_pointer <= write_pointer;
        end
    end

    sbf_regfile_128x64 u_align_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({write_value, write_value}),
        .write_mask    ({{32{write_upper}}, {32{!write_upper}}})
    );

    // beat flags beside the buffer
    logic [127:0] flag_start;
    logic [127:0] flag_last;
    logic [127:0] flag_head;

    always_ff @(posedge clk) begin
        if (write_enable && write_upper) begin
            flag_start[write_address] <= write_start;
            flag_last[write_address] <= write_last;
            flag_head[write_address] <= write_head;
        end
    end

    // flags are looked up behind the registered address, beside the buffer's read
    logic [6:0] flag_address;

    always_ff @(posedge clk) begin
        if (read_enable) begin
            flag_address <= read_address;
        end
    end

    assign read_start = flag_start[flag_address];
    assign read_last = flag_last[flag_address];
    assign read_head = flag_head[flag_address];

endmodule
