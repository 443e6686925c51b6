`timescale 1ns/1ps

// Kit flops with a clock-to-output delay
// A flop behind a clock gate or a tree buffer sees its edge a few delta cycles after the others,
// and with the kit's zero-delay output it would take the value that the flop before it has
// just launched. The netlist copy for simulation names these wrappers in place of the kit's
// flops, so every flop output comes 20 ps after its edge. Latches and clock gates keep the kit
// models.

`define RDEC_FLOP_QN(cell) \
module cell``_delayed (output QN, input D, input CLK); \
    wire qn; \
    cell u_cell (.QN(qn), .D(D), .CLK(CLK)); \
    assign #0.02 QN = qn; \
endmodule

`define RDEC_FLOP_Q(cell) \
module cell``_delayed (output Q, input D, input CLK); \
    wire q; \
    cell u_cell (.Q(q), .D(D), .CLK(CLK)); \
    assign #0.02 Q = q; \
endmodule

`define RDEC_SCAN_FLOP(cell) \
module cell``_delayed (output QN, input D, input SE, input SI, input CLK); \
    wire qn; \
    cell u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.02 QN = qn; \
endmodule

`RDEC_FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`RDEC_FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`RDEC_FLOP_QN(DFFHQNx3_ASAP7_75t_R)
`RDEC_FLOP_QN(DFFLQNx1_ASAP7_75t_R)
`RDEC_FLOP_QN(DFFLQNx2_ASAP7_75t_R)
`RDEC_FLOP_QN(DFFLQNx3_ASAP7_75t_R)
`RDEC_FLOP_Q(DFFHQx4_ASAP7_75t_R)
`RDEC_FLOP_Q(DFFLQx4_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFLx3_ASAP7_75t_R)
`RDEC_SCAN_FLOP(SDFLx4_ASAP7_75t_R)

// Reset synchronizer flop
module DFFASRHQNx1_ASAP7_75t_R_delayed (output QN, input D, input RESETN, input SETN, input CLK);
    wire qn;
    DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
    assign #0.02 QN = qn;
endmodule
