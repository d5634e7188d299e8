// One-read one-write SRAM, FPGA view

module sic_sram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata
);

  // Pick block or distributed RAM
  if (DEPTH < 64) begin : g_distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (ce && we)
        memory[waddr] <= wdata;

    always_ff @(posedge clk)
      if (ce && re)
        rdata <= memory[raddr];
  end else begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (ce && we)
        memory[waddr] <= wdata;

    always_ff @(posedge clk)
      if (ce && re)
        rdata <= memory[raddr];
  end

`ifndef SYNTHESIS
  // Flag illegal accesses
  always @(posedge clk)
    if (ce) begin
      if (we && re && waddr == raddr)
        $error("%m: read and write of address %0d in one cycle", raddr);
      if (we && 32'(waddr) >= DEPTH)
        $error("%m: write address %0d out of range", waddr);
      if (re && 32'(raddr) >= DEPTH)
        $error("%m: read address %0d out of range", raddr);
    end
`endif

endmodule
