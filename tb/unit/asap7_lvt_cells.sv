// LVT cell names for simulation

// The kit ships behavioural models of its RVT cells only. These modules give
// the LVT cells that the RTL instantiates the function of the RVT models.

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  ICGx2_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);
  INVx1_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule
