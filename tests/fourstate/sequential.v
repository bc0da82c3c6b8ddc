// The kit's sequential models are UDPs that update in the active region, so in a netlist
// without delays a flip-flop on a short branch of the clock tree can change before one on a
// long branch has sampled. These models update on the nonblocking region instead. An edge
// through x keeps the state only where the new value equals it, as the kit's tables do.
`timescale 1ns/1ps

`define CLOCKED(edge_from, edge_to, state, next) \
    reg clock_was; \
    always @(CLK) begin \
        if (clock_was === edge_from && CLK === edge_to) \
            state <= next; \
        else if (clock_was !== edge_to && CLK !== edge_from && clock_was !== CLK) \
            state <= (state === next) ? state : 1'bx; \
        clock_was = CLK; \
    end

`define SCAN_FLOP(name, edge_from, edge_to) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    `CLOCKED(edge_from, edge_to, QN, ~(SE ? SI : D)) \
endmodule

`define FLOP_QN(name, edge_from, edge_to) \
module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    `CLOCKED(edge_from, edge_to, QN, ~D) \
endmodule

`define FLOP_Q(name, edge_from, edge_to) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    `CLOCKED(edge_from, edge_to, Q, D) \
endmodule

`define LATCH(name, open) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(D or CLK) begin \
        if (CLK === open) \
            Q = D; \
        else if (CLK !== !open) \
            Q = (Q === D) ? Q : 1'bx; \
    end \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enabled; \
    always @(ENA or SE or CLK) begin \
        if (CLK === 1'b0) \
            enabled = ENA | SE; \
        else if (CLK !== 1'b1) \
            enabled = (enabled === (ENA | SE)) ? enabled : 1'bx; \
    end \
    assign GCLK = CLK & enabled; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, 1'b0, 1'b1)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, 1'b0, 1'b1)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, 1'b0, 1'b1)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, 1'b0, 1'b1)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, 1'b1, 1'b0)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, 1'b1, 1'b0)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, 1'b1, 1'b0)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, 1'b1, 1'b0)

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, 1'b0, 1'b1)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, 1'b0, 1'b1)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, 1'b0, 1'b1)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, 1'b1, 1'b0)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, 1'b1, 1'b0)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, 1'b1, 1'b0)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, 1'b0, 1'b1)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, 1'b1, 1'b0)

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// SETN wins when both are low, as clear_preset_var1 of the Liberty ff says
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    reg clock_was;
    always @(CLK or RESETN or SETN) begin
        if (SETN === 1'b0)
            QN <= 1'b0;
        else if (RESETN === 1'b0)
            QN <= (SETN === 1'b1) ? 1'b1 : 1'bx;
        else if (SETN !== 1'b1 || RESETN !== 1'b1)
            QN <= 1'bx;
        else if (clock_was === 1'b0 && CLK === 1'b1)
            QN <= ~D;
        else if (clock_was !== 1'b1 && CLK !== 1'b0 && clock_was !== CLK)
            QN <= (QN === ~D) ? QN : 1'bx;
        clock_was = CLK;
    end
endmodule
