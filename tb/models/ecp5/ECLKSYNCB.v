// ECLKSYNCB behavioural model
`timescale 1ns / 1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never gets a runt pulse
  reg stop_meta = 1'b0;
  reg stopped = 1'b0;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stopped <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
