// ODDRX1F behavioural model
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output reg Q
);

  reg second = 1'b0;

  initial Q = 1'b0;

  // send D0 while SCLK is high and D1 while it is low
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else begin
      Q <= D0;
      second <= D1;
    end

  always @(negedge SCLK)
    if (!RST)
      Q <= second;

endmodule
