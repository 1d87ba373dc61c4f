// the kit's sequential models are UDPs that update in the active region, where a flop behind a
// deeper clock-tree branch can take its neighbour's new value in a zero-delay simulation, so these
// models update with nonblocking assignments and stand in for them

module sequential_flop #(
    parameter RISING = 1
) (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

wire active = RISING ? CLK : ~CLK;
wire next = ~(SE ? SI : D);
reg  previous = 1'b0;

// an edge through x keeps the state only where it equals the next one
always @(active) begin
    if (previous === 1'b0 && active === 1'b1)
        QN <= next;
    else if (previous !== active && previous !== 1'b1 && active !== 1'b0)
        QN <= QN === next ? QN : 1'bx;
    previous = active;
end

endmodule

module sequential_clock_gate (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

reg enable_q;

always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
        enable_q = ENA | SE;
    else if (CLK !== 1'b1 && enable_q !== (ENA | SE))
        enable_q = 1'bx;
end

assign GCLK = CLK & enable_q;

endmodule

module SDFHx1_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFHx2_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFHx3_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFHx4_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFLx1_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFLx2_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFLx3_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module SDFLx4_ASAP7_75t_R (
    output QN,
    input  D,
    input  SE,
    input  SI,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

endmodule

module DFFHQNx1_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module DFFHQNx2_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module DFFHQNx3_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(1)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module DFFLQNx1_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module DFFLQNx2_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module DFFLQNx3_ASAP7_75t_R (
    output QN,
    input  D,
    input  CLK
);

sequential_flop #(.RISING(0)) model (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));

endmodule

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx2p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx3_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx4_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx4DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx5_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx5p33DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx6p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx8DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

sequential_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
