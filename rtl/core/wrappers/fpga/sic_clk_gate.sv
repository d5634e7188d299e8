// Clock gate, FPGA view

module sic_clk_gate (
  input  logic clk,
  input  logic ce_in,
  input  logic en,
  output logic clk_out,
  output logic ce_out
);

  assign clk_out = clk;
  assign ce_out  = ce_in & en;

endmodule
