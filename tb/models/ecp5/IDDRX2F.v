// IDDRX2F behavioural model
`timescale 1ns / 1ps

module IDDRX2F #(
  parameter GSR = "ENABLED",
  parameter real SETUP_NS = 0.15,
  parameter real HOLD_NS = 0.15
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  // Word alignment is made by the slip of the CLKDIVF that drives SCLK, so
  // ALIGNWD here has no effect of its own.
  reg [3:0] shift = 4'b0000;
  reg [31:0] random_word;
  realtime last_change = -1.0e6;
  realtime last_edge = -1.0e6;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    Q2 = 1'b0;
    Q3 = 1'b0;
  end

  // spoil a bit whose hold window D has broken
  always @(D) begin
    if ($realtime - last_edge < HOLD_NS) begin
      random_word = $urandom;
      shift[0] = random_word[0];
    end
    last_change = $realtime;
  end

  // capture one bit on each edge
  function capture_bit;
    input value;
    begin
      if ($realtime - last_change < SETUP_NS || value === 1'bx || value === 1'bz) begin
        random_word = $urandom;
        capture_bit = random_word[0];
      end else
        capture_bit = value;
    end
  endfunction

  // Hand the last four bits to SCLK at the ECLK edge where SCLK falls, half a
  // word clock before the fabric samples them.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      shift = 4'b0000;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
      Q2 <= 1'b0;
      Q3 <= 1'b0;
    end else begin
      if (SCLK === 1'b1) begin
        Q0 <= shift[3];
        Q1 <= shift[2];
        Q2 <= shift[1];
        Q3 <= shift[0];
      end
      shift = {shift[2:0], capture_bit(D)};
      last_edge = $realtime;
    end
  end

  always @(negedge ECLK) begin
    if (!RST) begin
      shift = {shift[2:0], capture_bit(D)};
      last_edge = $realtime;
    end
  end

endmodule
