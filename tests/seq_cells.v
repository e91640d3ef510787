// Sequential cell models

// These stand in for the kit's sequential cells in gate-level runs, with
// the RVT names. A clock edge from or to X captures only where D matches the
// stored value and makes the rest X, so a clock gate whose enable is unknown
// leaves its flops unknown, as the silicon would.

`define SPO_FLOP(name, out, invert) \
module name (out, D, CLK); \
    output reg out; \
    input D, CLK; \
    always @(posedge CLK) \
        out <= (CLK === 1'b1) ? invert D : ((out === (invert D)) ? out : 1'bx); \
endmodule

`define SPO_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    wire next = SE ? SI : D; \
    always @(posedge CLK) \
        QN <= (CLK === 1'b1) ? ~next : ((QN === ~next) ? QN : 1'bx); \
endmodule

`define SPO_LATCH(name, open) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @* \
        case (CLK) \
            open: Q = D; \
            ~open: ; \
            default: if (Q !== D) Q = 1'bx; \
        endcase \
endmodule

`define SPO_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable; \
    always @* \
        case (CLK) \
            1'b0: enable = ENA | SE; \
            1'b1: ; \
            default: if (enable !== (ENA | SE)) enable = 1'bx; \
        endcase \
    assign GCLK = CLK & enable; \
endmodule

`SPO_FLOP(DFFHQNx1_ASAP7_75t_R, QN, ~)
`SPO_FLOP(DFFHQNx2_ASAP7_75t_R, QN, ~)
`SPO_FLOP(DFFHQNx3_ASAP7_75t_R, QN, ~)
`SPO_FLOP(DFFHQx4_ASAP7_75t_R, Q, )

`SPO_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SPO_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SPO_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SPO_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`SPO_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`SPO_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`SPO_LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`SPO_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`SPO_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`SPO_LATCH(DHLx3_ASAP7_75t_R, 1'b1)

`SPO_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SPO_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
