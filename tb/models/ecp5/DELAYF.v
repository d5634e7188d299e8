// DELAYF behavioural model
`timescale 1ns / 1ps

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real STEP_NS = 0.025,
  parameter real INSERTION_NS = 0.1
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  localparam integer LAST_TAP = 127;

  integer tap;

  initial begin
    Z = 1'b0;
    tap = DEL_VALUE;
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
  end

  // LOADN low holds the delay at DEL_VALUE
  always @(LOADN)
    if (LOADN === 1'b0)
      tap = DEL_VALUE;

  // step one tap on each rising MOVE, DIRECTION high decreases
  always @(posedge MOVE)
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b1) begin
        if (tap > 0)
          tap = tap - 1;
      end else if (tap < LAST_TAP) begin
        tap = tap + 1;
      end
    end

  assign CFLAG = (DIRECTION === 1'b1) ? (tap == 0) : (tap == LAST_TAP);

  // Keep every edge in a queue, because the delay can exceed the bit time
  // and an intra-assignment delay would take A at the later time.
  real    due [$];
  reg     level [$];
  event   pushed;

  always @(A) begin
    due.push_back($realtime + INSERTION_NS + tap * STEP_NS);
    level.push_back(A);
    -> pushed;
  end

  initial
    forever begin
      if (due.size() == 0)
        @(pushed);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      Z = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end

endmodule
