// Reset synchronizer

module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic rst_sync_meta;
  logic rst_sync;

  // Assert asynchronously, release on the second edge. Keep every synchronizer, because synthesis
  // otherwise merges those with the same clock and input, and one of them then drives the logic of
  // every copy across the die.
  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      rst_sync_meta <= 1'b0;
      rst_sync      <= 1'b0;
    end else begin
      rst_sync_meta <= 1'b1;
      rst_sync      <= rst_sync_meta;
    end

  assign rst_n_out = rst_sync;

endmodule
