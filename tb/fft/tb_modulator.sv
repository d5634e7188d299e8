// Modulator testbench

`timescale 1ns / 1ps

module tb_modulator;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ce = 1'b0;
  logic        start = 1'b0;
  logic [6:0]  slots = '0;
  logic        busy, done;
  logic        tone_valid = 1'b0;
  logic [31:0] tone_data = '0;
  logic        tone_ready;
  logic        smp_valid;
  logic [31:0] smp_data;

  always #10 clk = ~clk;

  sic_modulator dut (.*);

  logic [31:0] tones [$];
  int          out_file;
  int          samples = 0;
  int          taken = 0;
  int          protocol_errors = 0;

  // Collect samples
  logic recording = 1'b1;
  int   burst_samples = 0;

  always @(posedge clk)
    if (ce && smp_valid) begin
      burst_samples++;
      if (recording) begin
        $fdisplay(out_file, "%h", smp_data);
        samples++;
      end
    end

  initial begin
    string in_name, out_name;
    int    in_file, bursts = 1, burst_slots = 1, stall_percent = 0, gap_percent = 0, seed = 1;
    int    cycles, abort_after, burst_tones, burst_taken;
    logic  restart = 1'b0;
    logic [31:0] word;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "need +in= and +out=");
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("slots=%d", burst_slots));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    in_file = $fopen(in_name, "r");
    if (in_file == 0)
      $fatal(1, "cannot open %s", in_name);
    while ($fscanf(in_file, "%h", word) == 1)
      tones.push_back(word);
    $fclose(in_file);
    cycles = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      if (!$value$plusargs($sformatf("slots%0d=%%d", burst), burst_slots))
        void'($value$plusargs("slots=%d", burst_slots));
      cycles += burst_slots * 14 * 612;
    end
    if (tones.size() != cycles)
      $fatal(1, "tone file holds %0d words, expected %0d", tones.size(), cycles);
    out_file = $fopen(out_name, "w");
    void'($urandom(seed));

    // Reset
    repeat (3) @(negedge clk);
    ce = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int burst = 0; burst < bursts; burst++) begin
      int gaps, first;
      if (!$value$plusargs($sformatf("slots%0d=%%d", burst), burst_slots))
        void'($value$plusargs("slots=%d", burst_slots));
      $display("burst %0d: %0d slots", burst, burst_slots);
      gaps  = 0;
      first = -1;
      abort_after = -1;
      void'($value$plusargs($sformatf("abort%0d=%%d", burst), abort_after));
      burst_tones   = burst_slots * 14 * 612;
      burst_taken   = 0;
      burst_samples = 0;

      // Start and ignore outputs on its edge
      recording = 1'b0;
      start     = 1'b1;
      slots     = 7'(burst_slots);
      // Offer the next burst's first word, which a restart must not take
      if (restart) begin
        ce         = 1'b1;
        tone_valid = 1'b1;
        tone_data  = tones[0];
      end
      do @(posedge clk); while (!ce);
      if (tone_valid && tone_ready) begin
        $display("  tone taken on the start edge");
        protocol_errors++;
      end
      @(negedge clk);
      start     = 1'b0;
      restart   = 1'b0;
      recording = abort_after < 0;

      // Feed tones until done
      cycles = 0;
      while (1) begin
        ce         = ($urandom_range(99) >= stall_percent);
        tone_valid = tones.size() != 0 && ($urandom_range(99) >= gap_percent);
        tone_data  = tone_valid ? tones[0] : 32'hDEAD_BEEF;
        @(posedge clk);
        if (ce && tone_valid && tone_ready) begin
          void'(tones.pop_front());
          taken++;
          burst_taken++;
        end
        if (ce && done)
          break;
        if (abort_after >= 0 && burst_samples >= abort_after)
          break;
        if (ce && smp_valid && first < 0) begin
          first = samples;
          $display("  first sample %0d cycles after start", cycles);
        end
        if (ce && busy && !smp_valid && first >= 0)
          gaps++;
        cycles++;
        if (cycles > burst_slots * 14 * 1112 * 20 + 50000) begin
          $display("time-out in burst %0d", burst);
          protocol_errors++;
          break;
        end
        @(negedge clk);
      end
      @(negedge clk);
      tone_valid = 1'b0;

      // Abort mid-burst and restart with the next burst
      // The unit sees a reset without enabled edges, as in a core reset,
      // and only the next start may return it to its initial state.
      if (abort_after >= 0) begin
        $display("  aborted after %0d samples and %0d tones", burst_samples, burst_taken);
        ce    = 1'b0;
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        repeat (burst_tones - burst_taken) void'(tones.pop_front());
        restart = 1'b1;
        continue;
      end

      if (busy)
        protocol_errors++;
      $display("  %0d tones taken, %0d samples so far, %0d output gaps", taken, samples, gaps);
      repeat (5) @(negedge clk);
    end

    $fclose(out_file);
    $display("%0d samples, %0d protocol errors", samples, protocol_errors);
    $finish;
  end

endmodule
