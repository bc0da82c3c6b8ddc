module sbf_merge_node #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        drain,
    input  logic        north_rst,
    input  logic [63:0] south_data,
    input  logic [1:0]  south_subband,
    input  logic        south_symbol_start,
    input  logic        south_last,
    input  logic        south_valid,
    output logic        south_ready,
    input  logic [63:0] north_data,
    input  logic [1:0]  north_subband,
    input  logic        north_symbol_start,
    input  logic        north_last,
    input  logic        north_head,
    input  logic [3:0]  north_pending,
    input  logic        north_valid,
    output logic        north_ready,
    output logic        north_open,
    input  logic        west_valid,
    input  logic [70:0] west_beat,
    output logic        west_ready,
    output logic        east_valid,
    output logic [70:0] east_beat,
    input  logic        east_ready
);

    localparam logic [2:0] SOUTH_ANTENNA = 3'(COLUMN);
    localparam logic [2:0] NORTH_ANTENNA = 3'(COLUMN + 4);

    logic [3:0]  open;
    logic [3:0]  open_next;
    logic        north_pass;

    logic        south_buffered;
    logic [67:0] south_entry;
    logic        north_buffered;
    logic [67:0] north_entry;

    logic [2:0]  request;
    logic [2:0]  grant;
    logic [1:0]  favoured;
    logic        slice_ready;
    logic [70:0] slice_beat;

    // north drain filter
    // A symbol opens with its first beat to reach the merge (the head, which is the symbol start
    // unless that beat was discarded) and ends with its last beat, with the head of a later
    // symbol, or once the partition holds nothing more of its subband. In drain a symbol that
    // opens now is dropped whole, while one already open keeps its beats up to its end, so the
    // off request never cuts a symbol that was started, and no ended symbol holds the drain.
    assign north_pass = north_valid & (~drain | (open[north_subband] & ~north_head));

    always_comb begin
        open_next = open;
        if (north_rst) begin
            open_next = 4'd0;
        end else begin
            if (north_valid) begin
                if (north_head) begin
                    open_next[north_subband] = ~drain & ~north_last;
                end else if (north_last) begin
                    open_next[north_subband] = 1'b0;
                end
            end
            open_next = open_next & north_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            open <= 4'd0;
            north_open <= 1'b0;
        end else begin
            open <= open_next;
            north_open <= |open_next;
        end
    end

    // input buffers
    sbf_merge_buffer #(
        .WIDTH (68)
    ) u_south_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (south_valid),
        .in_data   ({south_subband, south_symbol_start, south_last, south_data}),
        .in_ready  (south_ready),
        .out_valid (south_buffered),
        .out_data  (south_entry),
        .out_pop   (grant[1])
    );

    sbf_merge_buffer #(
        .WIDTH (68)
    ) u_north_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (north_pass),
        .in_data   ({north_subband, north_symbol_start, north_last, north_data}),
        .in_ready  (north_ready),
        .out_valid (north_buffered),
        .out_data  (north_entry),
        .out_pop   (grant[2])
    );

    // round robin over west, south and north
    assign request = {north_buffered, south_buffered, west_valid};

    always_comb begin
        grant = 3'b000;
        if (slice_ready) begin
            case (favoured)
                2'd0: begin
                    if (request[0]) begin
                        grant = 3'b001;
                    end else if (request[1]) begin
                        grant = 3'b010;
                    end else if (request[2]) begin
                        grant = 3'b100;
                    end
                end
                2'd1: begin
                    if (request[1]) begin
                        grant = 3'b010;
                    end else if (request[2]) begin
                        grant = 3'b100;
                    end else if (request[0]) begin
                        grant = 3'b001;
                    end
                end
                default: begin
                    if (request[2]) begin
                        grant = 3'b100;
                    end else if (request[0]) begin
                        grant = 3'b001;
                    end else if (request[1]) begin
                        grant = 3'b010;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            favoured <= 2'd0;
        end else if (grant[0]) begin
            favoured <= 2'd1;
        end else if (grant[1]) begin
            favoured <= 2'd2;
        end else if (grant[2]) begin
            favoured <= 2'd0;
        end
    end

    assign west_ready = grant[0];

    assign slice_beat = ({71{grant[0]}} & west_beat)
                      | ({71{grant[1]}} & {SOUTH_ANTENNA, south_entry})
                      | ({71{grant[2]}} & {NORTH_ANTENNA, north_entry});

    // output skid buffer
    sbf_stream_slice #(
        .WIDTH (71)
    ) u_output (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (|grant),
        .in_data   (slice_beat),
        .in_ready  (slice_ready),
        .out_valid (east_valid),
        .out_data  (east_beat),
        .out_ready (east_ready)
    );

endmodule
