// Reciprocal unit testbench

`timescale 1ns / 1ps

module tb_recip;

  localparam int LATENCY = sic_fusion_pkg::RECIP_LATENCY;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        valid_in = 1'b0;
  logic [17:0] x = '0;
  logic        valid_out;
  logic [17:0] y;

  always #5 clk = ~clk;

  sic_recip dut (.clk, .ce, .valid_in, .x, .valid_out, .y);

  // Expected quotients in issue order, with the cycle count at issue
  logic [17:0] want [$];
  int          issued_at [$];
  int          cycles = 0;
  int          checked = 0;
  int          errors = 0;
  int          latency_errors = 0;

  always @(posedge clk) begin
    if (ce) begin
      cycles <= cycles + 1;
      if (valid_out) begin
        logic [17:0] expected;
        int          start;
        expected = want.pop_front();
        start = issued_at.pop_front();
        if (y !== expected) begin
          if (errors < 8) $display("  MISMATCH x index %0d: got %h want %h", checked, y, expected);
          errors++;
        end
        if (cycles - start != LATENCY) latency_errors++;
        checked++;
      end
    end
  end

  // Every mantissa once, with random gaps and stalls, ce changed on the falling edge
  initial begin
    longint quotient;
    int passed;
    int failed;
    for (int value = 1 << 17; value < (1 << 18); value++) begin
      @(negedge clk);
      while ($urandom_range(9) == 0) begin
        ce = 1'b0;
        @(negedge clk);
      end
      ce = 1'b1;
      valid_in = 1'b1;
      x = 18'(value);
      quotient = (64'd1 << 35) / 64'(value);
      want.push_back(quotient > 64'h3FFFF ? 18'h3FFFF : 18'(quotient));
      issued_at.push_back(cycles);
      @(negedge clk);
      valid_in = 1'b0;
      while ($urandom_range(3) == 0) @(negedge clk);
    end
    @(negedge clk);
    ce = 1'b1;
    repeat (LATENCY + 4) @(negedge clk);

    passed = 0;
    failed = 0;
    if (checked == (1 << 17) && errors == 0) begin
      passed++;
      $display("PASS all %0d mantissas", checked);
    end else begin
      failed++;
      $display("FAIL %0d of %0d results wrong", errors, checked);
    end
    if (latency_errors == 0 && checked > 0) begin
      passed++;
      $display("PASS latency %0d", LATENCY);
    end else begin
      failed++;
      $display("FAIL %0d results off the latency of %0d", latency_errors, LATENCY);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
