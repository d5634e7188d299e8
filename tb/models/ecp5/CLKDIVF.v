// CLKDIVF behavioural model
`timescale 1ns / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // Start edge after reset: -1 picks one at random on every release, 0 or 1
  // forces the first or the second CLKI edge. start_once, when 0 or 1, forces
  // the next release only. A testbench sets both through the hierarchy.
  integer start_mode = -1;
  integer start_once = -1;
  integer slip_count = 0;
  integer start_edge = 0;

  reg [31:0] random_word;
  reg divided = 1'b0;
  reg running = 1'b0;
  integer wait_edges = 0;
  reg slip_pending = 1'b0;
  reg align_meta = 1'b0;
  reg align_sync = 1'b0;
  reg align_seen = 1'b0;

  initial
    if (DIV != "2.0") begin
      $display("CLKDIVF %m: only DIV 2.0 is modelled");
      $finish;
    end

  assign CDIVX = divided;

  // Count the start delay and the slips on CLKI. A rising ALIGNWD holds the
  // output for one extra CLKI cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      running = 1'b0;
      slip_pending = 1'b0;
      align_meta <= 1'b0;
      align_sync <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_meta <= ALIGNWD;
      align_sync <= align_meta;
      align_seen <= align_sync;
      if (align_sync && !align_seen) begin
        slip_pending = 1'b1;
        slip_count = slip_count + 1;
      end
      if (!running) begin
        if (start_once == 0 || start_once == 1) begin
          start_edge = start_once;
          start_once = -1;
        end else if (start_mode == 0 || start_mode == 1) begin
          start_edge = start_mode;
        end else begin
          random_word = $urandom;
          start_edge = random_word[0];
        end
        wait_edges = start_edge;
        running = 1'b1;
      end
      if (wait_edges > 0)
        wait_edges = wait_edges - 1;
      else if (slip_pending)
        slip_pending = 1'b0;
      else
        divided <= ~divided;
    end
  end

endmodule
