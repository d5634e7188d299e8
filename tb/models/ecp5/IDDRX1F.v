// IDDRX1F behavioural model
`timescale 1ns / 1ps

module IDDRX1F #(
  parameter GSR = "ENABLED",
  parameter real SETUP_NS = 0.3,
  parameter real HOLD_NS = 0.3
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  // Both samples leave on the rising edge after the falling one, so Q0 is the
  // rising-edge sample of the previous cycle and Q1 the falling-edge sample
  // between them. RST acts on the clock because the IOLOGIC flip-flops of the
  // same pin run with a synchronous reset.
  reg rise_sample;
  reg fall_sample;
  reg [31:0] random_word;
  realtime last_change = -1.0e6;
  realtime last_edge = -1.0e6;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    rise_sample = 1'b0;
    fall_sample = 1'b0;
  end

  // spoil a sample whose hold window D has broken
  always @(D) begin
    if ($realtime - last_edge < HOLD_NS) begin
      random_word = $urandom;
      if (SCLK) rise_sample = random_word[0];
      else fall_sample = random_word[0];
    end
    last_change = $realtime;
  end

  function sample;
    input value;
    begin
      if ($realtime - last_change < SETUP_NS || value === 1'bx || value === 1'bz) begin
        random_word = $urandom;
        sample = random_word[0];
      end else begin
        sample = value;
      end
    end
  endfunction

  always @(posedge SCLK) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
    rise_sample = sample(D);
    last_edge = $realtime;
  end

  always @(negedge SCLK) begin
    fall_sample = sample(D);
    last_edge = $realtime;
  end

endmodule
