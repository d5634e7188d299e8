// Single-port SRAM macro model

module sic_macro_sp #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1
) (
  input  logic                 CLK,
  input  logic                 CEN,
  input  logic                 WEN,
  input  logic [ADDR_BITS-1:0] A,
  input  logic [WIDTH-1:0]     D,
  output logic [WIDTH-1:0]     Q
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Read or write
  always_ff @(posedge CLK)
    if (!CEN) begin
      if (!WEN)
        memory[A] <= D;
      else
        Q <= memory[A];
    end

  // Flag illegal accesses
  always @(posedge CLK)
    if (!CEN && 32'(A) >= DEPTH)
      $error("%m: address %0d out of range", A);

endmodule
