module sbf_crossing_fifo #(
    parameter int WIDTH = 28
) (
    input  logic             write_clk,
    input  logic             write_rst,
    input  logic             scan_en,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_rst,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

    logic [7:0][WIDTH-1:0] storage;

    logic [3:0] write_pointer;
    logic [3:0] write_pointer_next;
    logic [3:0] write_gray;
    logic       write_held;
    logic       write_wait;
    logic       read_seen;
    logic [3:0] read_gray_sync;
    logic       read_held_sync;
    logic       full;
    logic       push;

    logic [3:0] read_pointer;
    logic [3:0] read_pointer_next;
    logic [3:0] read_gray;
    logic       read_held;
    logic       read_wait;
    logic       write_seen;
    logic [3:0] write_gray_sync;
    logic       write_held_sync;
    logic       empty;
    logic       pop;

    // write side, dfe_clk
    sbf_sync #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk      (write_clk),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    sbf_sync #(
        .WIDTH (1)
    ) u_read_held_sync (
        .clk      (write_clk),
        .async_in (read_held),
        .sync_out (read_held_sync)
    );

    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign push = write_valid & ~write_rst & ~write_wait & ~full;
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge write_clk) begin
        write_held <= write_rst;
    end

    // After its own reset the write side waits until the read side has been seen in reset
    // and out of it again, because the synchronized read pointer is stale until then.
    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_wait <= 1'b1;
            read_seen <= read_seen | read_held_sync;
        end else if (write_wait) begin
            if (read_held_sync) begin
                read_seen <= 1'b1;
            end else if (read_seen) begin
                read_seen <= 1'b0;
                write_wait <= 1'b0;
            end
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // entries, each behind its own clock gate
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        sbf_clock_gate u_gate (
            .clk       (write_clk),
            .enable    (push & (write_pointer[2:0] == 3'(i))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_data;
        end

        assign storage[i] = entry;
    end

    // read side, clk
    sbf_sync #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk      (read_clk),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    sbf_sync #(
        .WIDTH (1)
    ) u_write_held_sync (
        .clk      (read_clk),
        .async_in (write_held),
        .sync_out (write_held_sync)
    );

    assign empty = read_gray == write_gray_sync;
    assign pop = ~read_rst & ~read_wait & ~empty;
    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge read_clk) begin
        read_held <= read_rst;
    end

    // the read side stays empty until the write side has left reset, so nothing is replayed
    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_wait <= 1'b1;
            write_seen <= write_seen | write_held_sync;
        end else if (read_wait) begin
            if (write_held_sync) begin
                write_seen <= 1'b1;
            end else if (write_seen) begin
                write_seen <= 1'b0;
                read_wait <= 1'b0;
            end
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pop;
        end
    end

    always_ff @(posedge read_clk) begin
        if (pop) begin
            read_data <= storage[read_pointer[2:0]];
        end
    end

endmodule
