// One-read one-write SRAM, silicon view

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

  sic_macro_2p #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_macro (
    .CLKA (clk),
    .CENA (!(ce && re)),
    .AA   (raddr),
    .QA   (rdata),
    .CLKB (clk),
    .CENB (!(ce && we)),
    .AB   (waddr),
    .DB   (wdata)
  );

endmodule
