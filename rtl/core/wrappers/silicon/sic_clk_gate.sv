// Clock gate, silicon view

module sic_clk_gate (
  input  logic clk,
  input  logic ce_in,
  input  logic en,
  output logic clk_out,
  output logic ce_out
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch
    if (!clk)
      enable_latched = en & ce_in;

  assign clk_out = clk & enable_latched;
  assign ce_out  = 1'b1;

endmodule
