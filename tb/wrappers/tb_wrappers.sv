// Wrapper testbench

`timescale 1ns / 1ps

module tb_wrappers;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   trace_file;

  // Generate the root clock
  always #10 clk = ~clk;

  // Draw the stimulus on the root clock
  logic [31:0] lfsr = 32'h1234_5678;
  logic [31:0] stimulus;

  always_ff @(posedge clk) begin
    lfsr  <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    cycle <= cycle + 1;
  end

  assign stimulus = lfsr;

  logic root_ce;
  logic gate_en;

  // Stall about one root cycle in eight
  assign root_ce = (stimulus[2:0] != 3'd5);
  assign gate_en = stimulus[7] | stimulus[8];

  // Dividers and gate
  logic clk2, ce2, strobe2;
  logic clk8, ce8, strobe8;
  logic clkg, ceg;

  sic_clk_div #(.DIV(2)) u_div2 (
    .clk, .rst_n, .ce_in(root_ce), .clk_out(clk2), .ce_out(ce2), .strobe(strobe2)
  );

  sic_clk_div #(.DIV(8)) u_div8 (
    .clk, .rst_n, .ce_in(root_ce), .clk_out(clk8), .ce_out(ce8), .strobe(strobe8)
  );

  sic_clk_gate u_gate (
    .clk(clk8), .ce_in(ce8), .en(gate_en), .clk_out(clkg), .ce_out(ceg)
  );

  // Count in every domain
  logic [15:0] count2, count8, count_gated;
  logic [15:0] sampled8;

  always_ff @(posedge clk2)
    if (ce2) begin
      if (!rst_n) count2 <= '0;
      else count2 <= count2 + 1'b1;
    end

  always_ff @(posedge clk8)
    if (ce8) begin
      if (!rst_n) count8 <= '0;
      else count8 <= count8 + 16'd3;
    end

  always_ff @(posedge clkg)
    if (ceg) begin
      if (!rst_n) count_gated <= '0;
      else count_gated <= count_gated + 16'd5;
    end

  // Sample the slow count on its strobe
  always_ff @(posedge clk)
    if (!rst_n) sampled8 <= '0;
    else if (root_ce && strobe8) sampled8 <= count8 ^ count2;

  // One-read one-write SRAM at clk/8
  logic [5:0]  ram_waddr, ram_raddr;
  logic [15:0] ram_wdata, ram_rdata;
  logic        ram_we, ram_re;

  assign ram_we    = rst_n && stimulus[9];
  assign ram_re    = rst_n && stimulus[10];
  assign ram_waddr = stimulus[16:11];
  assign ram_wdata = stimulus[31:16];
`ifdef COLLIDE
  assign ram_raddr = ram_waddr;
`else
  assign ram_raddr = (stimulus[22:17] == ram_waddr) ? ram_waddr + 6'd1 : stimulus[22:17];
`endif

  sic_sram_1r1w #(.WIDTH(16), .DEPTH(64)) u_ram (
    .clk(clk8), .ce(ce8), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  // Large one-read one-write SRAM on the gated clock
  logic [9:0]  big_waddr, big_raddr;
  logic [35:0] big_rdata;

  assign big_waddr = {stimulus[3:0], ram_waddr};
  assign big_raddr = {stimulus[3:0], ram_raddr};

  sic_sram_1r1w #(.WIDTH(36), .DEPTH(1024)) u_big (
    .clk(clkg), .ce(ceg), .we(ram_we), .waddr(big_waddr), .wdata({ram_wdata, ram_wdata, 4'h9}),
    .re(ram_re), .raddr(big_raddr), .rdata(big_rdata)
  );

  // Single-port SRAM at clk/2
  logic [15:0] sp_rdata;
  logic        sp_en;

  assign sp_en = rst_n && stimulus[12];

  sic_sram_sp #(.WIDTH(16), .DEPTH(128)) u_sp (
    .clk(clk2), .ce(ce2), .en(sp_en), .we(stimulus[13]), .addr(stimulus[20:14]),
    .wdata(stimulus[31:16]), .rdata(sp_rdata)
  );

  // Two-clock SRAM written at clk/8 and read at clk/2
  logic [7:0]  dual_raddr;
  logic        dual_re;
  logic [15:0] dual_rdata;

  assign dual_raddr = stimulus[30:23];
  assign dual_re    = rst_n && stimulus[11] && !(strobe8 && ram_we && dual_raddr == {2'b00, ram_waddr});

  sic_sram_1r1w_2c #(.WIDTH(16), .DEPTH(256)) u_dual (
    .wclk(clk8), .wce(ce8), .we(ram_we), .waddr({2'b00, ram_waddr}), .wdata(ram_wdata),
    .rclk(clk2), .rce(ce2), .re(dual_re), .raddr(dual_raddr), .rdata(dual_rdata)
  );

  // Reference memories on the root clock
  logic [15:0] ref_ram [64];
  logic [15:0] ref_sp [128];
  logic [15:0] ref_dual [256];
  logic [35:0] ref_big [1024];
  logic [15:0] ref_ram_rdata, ref_sp_rdata, ref_dual_rdata;
  logic [35:0] ref_big_rdata;
  logic        ref_valid;

  // Mark unwritten words unknown
  // A read of a word never written is not compared, because the silicon
  // macro returns X there in a four-state run.
  initial begin
    for (int i = 0; i < 1024; i++) ref_big[i] = 'x;
    for (int i = 0; i < 256; i++) ref_dual[i] = 'x;
    for (int i = 0; i < 128; i++) ref_sp[i] = 'x;
    for (int i = 0; i < 64; i++) ref_ram[i] = 'x;
  end

  function automatic logic differs(logic [35:0] actual, logic [35:0] expected);
    return !$isunknown(expected) && actual !== expected;
  endfunction

  always_ff @(posedge clk) begin
    if (root_ce && strobe8) begin
      if (ram_we) ref_ram[ram_waddr] <= ram_wdata;
      if (ram_re) ref_ram_rdata <= ref_ram[ram_raddr];
      if (ram_we) ref_dual[{2'b00, ram_waddr}] <= ram_wdata;
      if (gate_en && ram_we) ref_big[big_waddr] <= {ram_wdata, ram_wdata, 4'h9};
      if (gate_en && ram_re) ref_big_rdata <= ref_big[big_raddr];
    end
    if (root_ce && strobe2) begin
      if (sp_en && stimulus[13]) ref_sp[stimulus[20:14]] <= stimulus[31:16];
      if (sp_en && !stimulus[13]) ref_sp_rdata <= ref_sp[stimulus[20:14]];
      if (dual_re) ref_dual_rdata <= ref_dual[dual_raddr];
    end
  end

  // Compare and trace in mid cycle
  always @(negedge clk) begin
    if (ref_valid) begin
      if (differs(36'(ram_rdata), 36'(ref_ram_rdata)) || differs(36'(sp_rdata), 36'(ref_sp_rdata)) ||
          differs(36'(dual_rdata), 36'(ref_dual_rdata)) || differs(big_rdata, ref_big_rdata)) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: read data %h %h %h %h, expected %h %h %h %h", cycle,
                   ram_rdata, sp_rdata, dual_rdata, big_rdata,
                   ref_ram_rdata, ref_sp_rdata, ref_dual_rdata, ref_big_rdata);
      end
      if (strobe8 && !strobe2) begin
        errors++;
        $display("cycle %0d: clk/8 strobe without clk/2 strobe", cycle);
      end
    end
    if (rst_n)
      $fdisplay(trace_file, "%0d %h %h %h %h %h %h %h %h %h %b%b", cycle, count2, count8, count_gated,
                sampled8, ram_rdata, sp_rdata, dual_rdata, big_rdata, lfsr, strobe2, strobe8);
  end

  // Run the sequence
  initial begin
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "wrappers_trace.txt";
    trace_file = $fopen(trace_name, "w");
    ref_valid = 1'b0;
    $display("reset");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    $display("run %0d root cycles", CYCLES);

    // Prime every memory read port before checking
    repeat (600) @(posedge clk);
    ref_valid = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      repeat (CYCLES / 4) @(posedge clk);
      $display("  %0d cycles, %0d mismatches", step * CYCLES / 4, errors);
    end
    $fclose(trace_file);
    if (count8 == 0 || count_gated == 0 || count2 == 0) begin
      errors++;
      $display("a divided or gated domain never ran");
    end
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
