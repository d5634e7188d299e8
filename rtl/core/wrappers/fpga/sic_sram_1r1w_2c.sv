// One-read one-write SRAM on two clocks, FPGA view

module sic_sram_1r1w_2c #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1
) (
  input  logic                 wclk,
  input  logic                 wce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 rclk,
  input  logic                 rce,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata
);

  // Pick block or distributed RAM
  if (DEPTH < 64) begin : g_distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wclk)
      if (wce && we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (rce && re)
        rdata <= memory[raddr];
  end else begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wclk)
      if (wce && we)
        memory[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (rce && re)
        rdata <= memory[raddr];
  end

`ifndef SYNTHESIS
  // Flag illegal accesses
  // Both ports share the root clock edge, so a collision is a write and a
  // read of one address at the same simulation time. The checks use blocking
  // assignments, so the port that fires second sees the first one in the
  // same time step.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  realtime write_time = -1.0;
  realtime read_time = -1.0;
  logic [ADDR_BITS-1:0] write_address;
  logic [ADDR_BITS-1:0] read_address;

  always @(posedge wclk)
    if (wce && we) begin
      write_time = $realtime;
      write_address = waddr;
      if (read_time == write_time && read_address == waddr)
        $error("%m: read and write of address %0d in one cycle", waddr);
      if (32'(waddr) >= DEPTH)
        $error("%m: write address %0d out of range", waddr);
    end

  always @(posedge rclk)
    if (rce && re) begin
      read_time = $realtime;
      read_address = raddr;
      if (read_time == write_time && write_address == raddr)
        $error("%m: read and write of address %0d in one cycle", raddr);
      if (32'(raddr) >= DEPTH)
        $error("%m: read address %0d out of range", raddr);
    end
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */
`endif

endmodule
