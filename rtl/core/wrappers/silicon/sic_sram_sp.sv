// Single-port SRAM, silicon view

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

  sic_macro_sp #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_macro (
    .CLK (clk),
    .CEN (!(ce && en)),
    .WEN (!we),
    .A   (addr),
    .D   (wdata),
    .Q   (rdata)
  );

endmodule
