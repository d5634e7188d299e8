// IFS1P3IX behavioural model
`timescale 1ns / 1ps

module IFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  CD,
  input  D,
  input  SP,
  input  SCLK,
  output reg Q
);

  initial Q = 1'b0;

  // synchronous clear over the clock enable
  always @(posedge SCLK)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;

endmodule
