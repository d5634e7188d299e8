// Reset handshake of a crossing

module cdc_reset_link (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_reset_n,
  output logic a_up,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_reset_n,
  output logic b_up
);

  logic both_rst_n;

  // Clear both halves on either reset and release each half on its own clock.
  assign both_rst_n = a_rst_n & b_rst_n;

  lib_reset_sync u_a_reset (.clk(a_clk), .arst_n(both_rst_n), .rst_n_out(a_reset_n));
  lib_reset_sync u_b_reset (.clk(b_clk), .arst_n(both_rst_n), .rst_n_out(b_reset_n));

  // Open each half once it sees the other released. The flag is a register, so it falls on the first
  // edge after a reset asserts and never between edges.
  lib_sync_bit #(.RESET_VALUE(1'b0)) u_a_peer (.clk(a_clk), .rst_n(a_reset_n), .d(b_reset_n), .q(a_up));
  lib_sync_bit #(.RESET_VALUE(1'b0)) u_b_peer (.clk(b_clk), .rst_n(b_reset_n), .d(a_reset_n), .q(b_up));

endmodule
