// ECLKBRIDGECS behavioural model
`timescale 1ns / 1ps

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // The switch itself is not modelled. SEL must only change while both inputs
  // are stopped.
  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
