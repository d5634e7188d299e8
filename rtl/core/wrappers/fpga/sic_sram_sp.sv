// Single-port SRAM, FPGA view

module sic_sram_sp #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 en,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata
);

  // Pick block or distributed RAM
  // The read data hold during a write, which is the block RAM's normal mode.
  if (DEPTH < 64) begin : g_distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (ce && en) begin
        if (we)
          memory[addr] <= wdata;
        else
          rdata <= memory[addr];
      end
  end else begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (ce && en) begin
        if (we)
          memory[addr] <= wdata;
        else
          rdata <= memory[addr];
      end
  end

`ifndef SYNTHESIS
  // Flag illegal accesses
  always @(posedge clk)
    if (ce && en && 32'(addr) >= DEPTH)
      $error("%m: address %0d out of range", addr);
`endif

endmodule
