// Kit edge flops with a clock-to-output delay
`timescale 1ps / 1ps

// The kit's models switch in zero time, so a register behind a clock gate
// could capture its neighbour's new value on the same edge. One picosecond on
// every flop output restores the capture order of the real circuit. The
// netlist copy names these modules in place of the kit cells.

module DFFHQNx1_delayed (
  output QN,
  input  D,
  input  CLK
);
  wire state;
  DFFHQNx1_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule

module DFFHQNx2_delayed (
  output QN,
  input  D,
  input  CLK
);
  wire state;
  DFFHQNx2_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule

module DFFHQNx3_delayed (
  output QN,
  input  D,
  input  CLK
);
  wire state;
  DFFHQNx3_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx1_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx2_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx3_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx4_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule
