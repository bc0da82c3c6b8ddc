module sbf_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [2:0]  antenna_id,

    // broadcast sample and strobes
    input  logic        in_valid,
    input  logic [2:0]  in_antenna,
    input  logic [23:0] in_iq,
    input  logic [3:0]  tim_symbol,

    // admission of a swap
    input  logic        swap_start,
    input  logic        swap_checking,
    input  logic        swap_admitted,

    // fifo head
    output logic        head_valid,
    output logic [23:0] head_iq,
    output logic [3:0]  head_symbol,
    output logic        head_swap,
    input  logic        pop
);

    localparam int DEPTH = 16;

    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic       full;
    logic       own;
    logic       write;

    assign full = (write_pointer[4] != read_pointer[4]) && (write_pointer[3:0] == read_pointer[3:0]);
    assign own = in_valid && (in_antenna == antenna_id);
    assign write = own && !full;

    // strobes wait for the partition's own sample
    logic [3:0] symbol_pending;
    logic       swap_pending;
    logic       swap_request;

    assign swap_request = swap_pending || swap_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            symbol_pending <= 4'd0;
            swap_pending <= 1'b0;
        end else if (own) begin
            symbol_pending <= 4'd0;
            swap_pending <= 1'b0;
        end else begin
            symbol_pending <= symbol_pending | tim_symbol;
            swap_pending <= swap_request;
        end
    end

    // entries
    logic [23:0] entry_iq [DEPTH];
    logic [3:0]  entry_symbol [DEPTH];
    logic        entry_swap [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [23:0] iq;
        logic [3:0]  symbol;

        sbf_clock_gate u_gate (
            .clk       (clk),
            .enable    (write && (write_pointer[3:0] == 4'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            iq <= in_iq;
            symbol <= symbol_pending | tim_symbol;
        end

        assign entry_iq[e] = iq;
        assign entry_symbol[e] = symbol;
    end

    // commit, held back for a sample that carries a swap until its admission is known
    logic waiting;
    logic discard;
    logic resolve;
    logic commit;

    assign resolve = waiting && !swap_checking;
    assign commit = (write && !swap_request && !discard) || (resolve && (swap_admitted || !discard));

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            waiting <= 1'b0;
            discard <= 1'b1;
        end else begin
            if (commit) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (resolve) begin
                waiting <= 1'b0;
            end else if (write && swap_request) begin
                waiting <= 1'b1;
            end
            if (resolve && swap_admitted) begin
                discard <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            entry_swap[write_pointer[3:0]] <= resolve && swap_admitted;
        end
    end

    assign head_valid = write_pointer != read_pointer;
    assign head_iq = entry_iq[read_pointer[3:0]];
    assign head_symbol = entry_symbol[read_pointer[3:0]];
    assign head_swap = entry_swap[read_pointer[3:0]];

endmodule
