// One-read one-write SRAM on two clocks, silicon view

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

  sic_macro_2p #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_macro (
    .CLKA (rclk),
    .CENA (!(rce && re)),
    .AA   (raddr),
    .QA   (rdata),
    .CLKB (wclk),
    .CENB (!(wce && we)),
    .AB   (waddr),
    .DB   (wdata)
  );

endmodule
