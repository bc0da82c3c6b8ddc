module sbf_window #(
    parameter  int FULL_WORDS,
    localparam int SLOTS = FULL_WORDS + 1,
    localparam int SLOT_BITS = $clog2(SLOTS)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 bank,
    input  logic                 issue_array,
    input  logic                 issue_write,
    input  logic [1:0]           issue_subband,
    input  logic [1:0]           issue_phase,
    input  logic                 issue_first,
    input  logic                 issue_last,
    input  logic                 issue_symbol,
    input  logic [SLOT_BITS-1:0] issue_slot,
    input  logic [127:0]         sample_a,
    input  logic [127:0]         sample_b,
    input  logic [63:0]          coef0,
    input  logic [63:0]          coef1,
    output logic [SLOT_BITS-1:0] read_slot,
    input  logic [3:0][95:0]     packer_words,
    output logic                 window_valid,
    output logic                 window_first,
    output logic                 window_last,
    output logic [1:0]           window_subband,
    output logic                 window_symbol,
    output logic [1:0]           window_phase,
    output logic [6:0][31:0]     window_newer,
    output logic [6:0][31:0]     window_older,
    output logic [63:0]          window_coef,
    output logic                 active
);

    // memory access cycle
    logic access_array;
    logic access_write;
    logic [1:0] access_subband;
    logic [1:0] access_phase;
    logic access_first;
    logic access_last;
    logic access_symbol;

    always_ff @(posedge clk) begin
        if (rst) begin
            access_array <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_array <= issue_array;
            access_write <= issue_write;
        end
    end

    always_ff @(posedge clk) begin
        access_subband <= issue_subband;
        access_phase <= issue_phase;
        access_first <= issue_first;
        access_last <= issue_last;
        access_symbol <= issue_symbol;
        read_slot <= issue_slot;
    end

    // window of the previous array cycle, loaded straight from the memories and
    // frozen during write cycles
    logic advance;
    logic held_array;
    logic [1:0] held_subband;
    logic [1:0] held_phase;
    logic held_first;
    logic held_last;
    logic held_symbol;
    logic [127:0] held_a;
    logic [95:0] held_a_previous;
    logic [127:0] held_b;
    logic [63:0] held_coef;

    assign advance = ~access_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_array <= 1'b0;
        end else if (advance) begin
            held_array <= access_array;
        end
    end

    // the partial word is taken here, before its slot can be refilled
    always_ff @(posedge clk) begin
        if (advance) begin
            held_subband <= access_subband;
            held_phase <= access_phase;
            held_first <= access_first;
            held_last <= access_last;
            held_symbol <= access_symbol;
            held_a <= sample_a;
            held_a_previous <= access_first ? packer_words[access_subband] : held_a[95:0];
            held_b <= sample_b;
            held_coef <= bank ? coef1 : coef0;
        end
    end

    // newer samples come from A and the packer, older ones from B, and the
    // last cycle of a misaligned job takes its upper B word from A
    assign window_valid = advance & held_array;
    assign window_first = held_first;
    assign window_last = held_last;
    assign window_subband = held_subband;
    assign window_symbol = held_symbol;
    assign window_phase = held_phase;
    assign window_newer = {held_a_previous, held_a};
    assign window_older = {held_last ? held_a[95:0] : sample_b[95:0], held_b};
    assign window_coef = held_coef;

    assign active = access_array | held_array;

endmodule
