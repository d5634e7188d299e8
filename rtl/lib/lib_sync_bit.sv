// Two-flop level synchronizer

module lib_sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic level_sync_meta;
  logic level_sync;

  always_ff @(posedge clk)
    if (!rst_n) begin
      level_sync_meta <= RESET_VALUE;
      level_sync      <= RESET_VALUE;
    end else begin
      level_sync_meta <= d;
      level_sync      <= level_sync_meta;
    end

  assign q = level_sync;

endmodule
