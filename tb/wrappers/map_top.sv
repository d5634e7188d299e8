// SRAM mapping top

module map_top (
  input  logic        clk,
  input  logic        ce_big,
  input  logic        ce_sp,
  input  logic        ce_dual_write,
  input  logic        ce_dual_read,
  input  logic        ce_small,
  input  logic        we,
  input  logic        re,
  input  logic        en,
  input  logic [9:0]  waddr,
  input  logic [9:0]  raddr,
  input  logic [35:0] wdata,
  output logic [35:0] rdata_big,
  output logic [35:0] rdata_sp,
  output logic [35:0] rdata_dual,
  output logic [35:0] rdata_small
);

  sic_sram_1r1w #(.WIDTH(36), .DEPTH(1024)) u_big (
    .clk, .ce(ce_big), .we, .waddr, .wdata, .re, .raddr, .rdata(rdata_big)
  );

  sic_sram_sp #(.WIDTH(36), .DEPTH(1024)) u_sp (
    .clk, .ce(ce_sp), .en, .we, .addr(waddr), .wdata, .rdata(rdata_sp)
  );

  sic_sram_1r1w_2c #(.WIDTH(36), .DEPTH(1024)) u_dual (
    .wclk(clk), .wce(ce_dual_write), .we, .waddr, .wdata,
    .rclk(clk), .rce(ce_dual_read), .re, .raddr, .rdata(rdata_dual)
  );

  sic_sram_1r1w #(.WIDTH(36), .DEPTH(32)) u_small (
    .clk, .ce(ce_small), .we, .waddr(waddr[4:0]), .wdata, .re, .raddr(raddr[4:0]),
    .rdata(rdata_small)
  );

endmodule
