// ODDRX2F behavioural model
`timescale 1ns / 1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);

  reg [3:0] hold = 4'b0000;
  reg [3:0] serial = 4'b0000;

  initial Q = 1'b0;

  // take the word on the word clock
  always @(posedge SCLK or posedge RST)
    if (RST)
      hold <= 4'b0000;
    else
      hold <= {D3, D2, D1, D0};

  // Load the serializer at the ECLK edge where SCLK falls, so the word taken
  // on the last SCLK edge is half a word clock old, and send D0 first.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      serial = 4'b0000;
      Q <= 1'b0;
    end else begin
      if (SCLK === 1'b1)
        serial = hold;
      Q <= serial[0];
      serial = {1'b0, serial[3:1]};
    end
  end

  always @(negedge ECLK) begin
    if (!RST) begin
      Q <= serial[0];
      serial = {1'b0, serial[3:1]};
    end
  end

endmodule
