// IFS1P3JX behavioural model
`timescale 1ns / 1ps

module IFS1P3JX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output reg Q
);

  initial Q = 1'b1;

  // synchronous preset over the clock enable
  always @(posedge SCLK)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule
