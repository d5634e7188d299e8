// Pilot generator

module sic_pilot_gen
  import sic_pilot_pkg::*;
(
  input  logic       clk,
  input  logic       ce,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  output logic [1:0] sign_0,
  output logic [1:0] sign_1
);

  logic [30:0] x1;
  logic [30:0] x2_0;
  logic [30:0] x2_1;

  // Step two bits per pilot tone
  // Bit i of each register holds x(n + 1600 + i), so bits 0 and 1 are the
  // pair (n_I, n_Q) of the current pilot tone.
  function automatic logic [30:0] step_x1(input logic [30:0] x);
    return {x[4] ^ x[1], x[3] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] x);
    return {x[4] ^ x[3] ^ x[2] ^ x[1], x[3] ^ x[2] ^ x[1] ^ x[0], x[30:2]};
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x1   <= PILOT_X1_WARM;
      x2_0 <= PILOT_X2_WARM_0;
      x2_1 <= PILOT_X2_WARM_1;
    end else if (ce) begin
      if (restart) begin
        x1   <= PILOT_X1_WARM;
        x2_0 <= PILOT_X2_WARM_0;
        x2_1 <= PILOT_X2_WARM_1;
      end else if (advance) begin
        x1   <= step_x1(x1);
        x2_0 <= step_x2(x2_0);
        x2_1 <= step_x2(x2_1);
      end
    end

  // Form the sign bits, Q above I
  assign sign_0 = x1[1:0] ^ x2_0[1:0];
  assign sign_1 = x1[1:0] ^ x2_1[1:0];

endmodule
