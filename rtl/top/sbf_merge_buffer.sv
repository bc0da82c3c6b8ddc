module sbf_merge_buffer #(
    parameter int WIDTH = 68
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    logic [3:0][WIDTH-1:0] storage;
    logic [1:0]            write_pointer;
    logic [1:0]            read_pointer;
    logic [2:0]            count;
    logic [2:0]            count_next;
    logic                  push;
    logic                  pop;

    // A beat that finds the buffer full is dropped. The partition cannot cause this, because
    // it starts no beat once its copy of in_ready is low and in_ready falls with two entries free.
    assign push = in_valid & (count != 3'd4);
    assign pop = out_pop & out_valid;
    assign count_next = count + {2'd0, push} - {2'd0, pop};
    assign out_valid = count != 3'd0;
    assign out_data = storage[read_pointer];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            in_ready <= 1'b1;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            in_ready <= count_next <= 3'd1;
        end
    end

    // entries, each behind its own clock gate
    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        sbf_clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (write_pointer == 2'(i))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= in_data;
        end

        assign storage[i] = entry;
    end

endmodule
