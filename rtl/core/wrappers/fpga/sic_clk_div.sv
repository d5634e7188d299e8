// Clock divider, FPGA view

module sic_clk_div #(
  parameter int DIV = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ce_in,
  output logic clk_out,
  output logic ce_out,
  output logic strobe
);

  localparam int PHASE_BITS = (DIV > 2) ? $clog2(DIV) : 1;

  logic [PHASE_BITS-1:0] phase;

  // Count root cycles
  // The phase is held at its last value outside the enable while reset is
  // asserted. The strobe is then high in every root cycle, so synchronous
  // resets in the divided domains take effect, and every divider of the core
  // leaves reset on the same root edge, so a clk/8 edge is always a clk/2 edge.
  always_ff @(posedge clk)
    if (!rst_n)
      phase <= PHASE_BITS'(DIV - 1);
    else if (ce_in)
      phase <= (phase == PHASE_BITS'(DIV - 1)) ? '0 : phase + 1'b1;

  assign strobe  = (DIV <= 1) ? 1'b1 : (phase == PHASE_BITS'(DIV - 1));
  assign clk_out = clk;
  assign ce_out  = ce_in & strobe;

endmodule
