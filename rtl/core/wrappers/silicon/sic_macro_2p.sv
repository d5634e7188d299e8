// Two-port register file macro model

module sic_macro_2p #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1
) (
  input  logic                 CLKA,
  input  logic                 CENA,
  input  logic [ADDR_BITS-1:0] AA,
  output logic [WIDTH-1:0]     QA,
  input  logic                 CLKB,
  input  logic                 CENB,
  input  logic [ADDR_BITS-1:0] AB,
  input  logic [WIDTH-1:0]     DB
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Read port A
  always_ff @(posedge CLKA)
    if (!CENA)
      QA <= memory[AA];

  // Write port B
  always_ff @(posedge CLKB)
    if (!CENB)
      memory[AB] <= DB;

  // Flag illegal accesses
  // The two ports may run on different gated clocks of one root clock, so a
  // collision is a read and a write of one address at the same time. The
  // checks use blocking assignments, so the port that fires second sees the
  // first one in the same time step.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  realtime read_time = -1.0;
  realtime write_time = -1.0;
  logic [ADDR_BITS-1:0] read_address;
  logic [ADDR_BITS-1:0] write_address;

  always @(posedge CLKA)
    if (!CENA) begin
      read_time = $realtime;
      read_address = AA;
      if (read_time == write_time && write_address == AA)
        $error("%m: read and write of address %0d in one cycle", AA);
      if (32'(AA) >= DEPTH)
        $error("%m: read address %0d out of range", AA);
    end

  always @(posedge CLKB)
    if (!CENB) begin
      write_time = $realtime;
      write_address = AB;
      if (read_time == write_time && read_address == AB)
        $error("%m: read and write of address %0d in one cycle", AB);
      if (32'(AB) >= DEPTH)
        $error("%m: write address %0d out of range", AB);
    end
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */

endmodule
