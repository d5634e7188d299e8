// Demodulator testbench

`timescale 1ns / 1ps

module tb_demodulator;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ce = 1'b0;
  logic        start = 1'b0;
  logic [6:0]  slots = '0;
  logic [6:0]  wo = '0;
  logic        busy, done;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_drain = 1'b0;
  logic        tone_valid;
  logic [9:0]  tone_index;
  logic [31:0] tone_y;
  logic        tone_last;
  logic [3:0]  sym_index;
  logic [6:0]  slot_index;

  always #10 clk = ~clk;

  sic_demodulator dut (.*);

  logic [31:0] samples [$];
  int          out_file;
  int          tones = 0;
  int          protocol_errors = 0;

  // Collect tones
  logic recording = 1'b1;
  int   burst_tones = 0;

  always @(posedge clk)
    if (ce && tone_valid) begin
      burst_tones++;
      if (recording) begin
        $fdisplay(out_file, "%0d %0d %0d %h %0d", slot_index, sym_index, tone_index, tone_y, tone_last);
        tones++;
      end
    end

  initial begin
    string in_name, out_name;
    int    in_file, bursts = 1, burst_slots = 1, offset = 8, stall_percent = 0, gap_percent = 0, seed = 1;
    int    cycles, total, drained, abort_after;
    logic  restart = 1'b0;
    logic [31:0] word;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "need +in= and +out=");
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    in_file = $fopen(in_name, "r");
    if (in_file == 0)
      $fatal(1, "cannot open %s", in_name);
    while ($fscanf(in_file, "%h", word) == 1)
      samples.push_back(word);
    $fclose(in_file);
    out_file = $fopen(out_name, "w");
    void'($urandom(seed));

    // Reset
    repeat (3) @(negedge clk);
    ce = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int burst = 0; burst < bursts; burst++) begin
      if (!$value$plusargs($sformatf("slots%0d=%%d", burst), burst_slots))
        void'($value$plusargs("slots=%d", burst_slots));
      if (!$value$plusargs($sformatf("wo%0d=%%d", burst), offset))
        void'($value$plusargs("wo=%d", offset));
      total = burst_slots * 15360;
      if (samples.size() < total)
        $fatal(1, "sample file too short for burst %0d", burst);
      $display("burst %0d: %0d slots, window offset %0d", burst, burst_slots, offset);
      abort_after = -1;
      void'($value$plusargs($sformatf("abort%0d=%%d", burst), abort_after));
      burst_tones = 0;

      // Start and ignore outputs on its edge
      recording = 1'b0;
      start     = 1'b1;
      slots     = 7'(burst_slots);
      wo    = 7'(offset);
      // Offer the next burst's first word, which a restart must not take
      if (restart) begin
        ce        = 1'b1;
        smp_valid = 1'b1;
        smp_data  = samples[0];
      end
      do @(posedge clk); while (!ce);
      @(negedge clk);
      start     = 1'b0;
      restart   = 1'b0;
      recording = abort_after < 0;

      // Stream the capture, then drain samples until done
      cycles  = 0;
      drained = 0;
      while (1) begin
        ce        = ($urandom_range(99) >= stall_percent);
        smp_valid = ($urandom_range(99) >= gap_percent);
        smp_drain = total == 0;
        smp_data  = (total != 0) ? samples[0] : 32'd0;
        @(posedge clk);
        if (ce && smp_valid) begin
          if (total != 0) begin
            void'(samples.pop_front());
            total--;
          end else begin
            drained++;
          end
        end
        if (ce && done)
          break;
        if (abort_after >= 0 && burst_tones >= abort_after)
          break;
        cycles++;
        if (cycles > burst_slots * 15360 * 20 + 50000) begin
          $display("time-out in burst %0d", burst);
          protocol_errors++;
          break;
        end
        @(negedge clk);
      end
      @(negedge clk);
      smp_valid = 1'b0;
      smp_drain = 1'b0;

      // Abort mid-burst and restart with the next burst
      // The unit sees a reset without enabled edges, as in a core reset,
      // and only the next start may return it to its initial state.
      if (abort_after >= 0) begin
        $display("  aborted after %0d tones with %0d samples left", burst_tones, total);
        ce    = 1'b0;
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        repeat (total) void'(samples.pop_front());
        restart = 1'b1;
        continue;
      end

      if (total != 0) begin
        $display("done before the capture was read");
        protocol_errors++;
      end
      if (busy)
        protocol_errors++;
      $display("  %0d drain samples, %0d tones so far", drained, tones);
      repeat (5) @(negedge clk);
    end

    $fclose(out_file);
    $display("%0d tones, %0d protocol errors", tones, protocol_errors);
    $finish;
  end

endmodule
