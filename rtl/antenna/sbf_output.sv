module sbf_output (
    input  logic            clk,
    input  logic            rst,
    input  logic            port_rst,
    input  logic            ready,

    // alignment buffer
    input  logic [3:0][5:0] ready_pointer,
    output logic [3:0][5:0] read_pointer,
    output logic            read_enable,
    output logic [6:0]      read_address,
    input  logic [63:0]     read_data,
    input  logic            read_start,
    input  logic            read_last,
    input  logic            read_head,
    input  logic [3:0]      symbol_open,
    input  logic [3:0][5:0] write_pointer,

    // beats
    output logic [63:0]     out_data,
    output logic [1:0]      out_subband,
    output logic            out_symbol_start,
    output logic            out_last,
    output logic            out_head,
    output logic            out_valid,
    output logic [3:0]      out_pending
);

    // round robin over the subbands with a beat ready
    logic [3:0] available;
    logic [1:0] last_served;
    logic [1:0] choice;
    logic       found;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            available[k] = ready_pointer[k] != read_pointer[k];
        end
    end

    always_comb begin
        choice = last_served;
        found = 1'b0;
        for (int k = 1; k <= 4; k++) begin
            if (!found && available[2'(last_served + 2'(k))]) begin
                choice = 2'(last_served + 2'(k));
                found = 1'b1;
            end
        end
    end

    // a read is issued only when its beat will find room, in the output register or the held beat
    logic        pending;
    logic [1:0]  pending_subband;
    logic        held;
    logic [63:0] held_data;
    logic [1:0]  held_subband;
    logic        held_start;
    logic        held_last;
    logic        held_head;
    logic        load;
    logic        room;

    assign load = ready && (held || pending);
    assign room = (!held && !pending) || (load && !(held && pending));
    assign read_enable = found && room;
    assign read_address = {choice, read_pointer[choice][4:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            last_served <= 2'd0;
            pending <= 1'b0;
            held <= 1'b0;
        end else begin
            if (read_enable) begin
                read_pointer[choice] <= read_pointer[choice] + 6'd1;
                last_served <= choice;
            end
            pending <= read_enable;
            held <= (held && !load) || (pending && held) || (pending && !load);
        end
    end

    always_ff @(posedge clk) begin
        pending_subband <= choice;
        if (pending && (held || !load)) begin
            held_data <= read_data;
            held_subband <= pending_subband;
            held_start <= read_start;
            held_last <= read_last;
            held_head <= read_head;
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (load) begin
            out_data <= held ? held_data : read_data;
            out_subband <= held ? held_subband : pending_subband;
            out_symbol_start <= held ? held_start : read_start;
            out_last <= held ? held_last : read_last;
            out_head <= held ? held_head : read_head;
        end
    end

    always_ff @(posedge clk) begin
        if (port_rst || rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= load;
        end
    end

    // A subband stays pending while its symbol is open or any of its beats has yet to leave, so
    // the merge can tell when a symbol whose last beat never comes has ended. The flag falls a
    // cycle after the subband's last beat is on the port.
    logic [3:0] busy;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            busy[k] = symbol_open[k] || (write_pointer[k] != read_pointer[k])
                   || (pending && (pending_subband == 2'(k))) || (held && (held_subband == 2'(k)));
        end
    end

    always_ff @(posedge clk) begin
        if (port_rst || rst) begin
            out_pending <= 4'd0;
        end else begin
            out_pending <= busy;
        end
    end

endmodule
