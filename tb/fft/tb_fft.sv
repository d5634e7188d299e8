// Transform testbench

`timescale 1ns / 1ps

module tb_fft;

  parameter bit INVERSE = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ce = 1'b0;
  logic        start = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        next_valid;
  logic        out_valid;
  logic [9:0]  out_index;
  logic [31:0] out_data;

  always #10 clk = ~clk;

  sic_fft #(.INVERSE(INVERSE)) dut (.*);

  logic [31:0] words [$];
  int          expected_outputs;
  int          outputs = 0;
  int          out_file;
  int          index_errors = 0;
  int          stall_percent = 20;
  int          gap_percent = 20;
  int          restart_after = 0;
  logic        recording = 1'b1;

  // Collect outputs
  always @(posedge clk)
    if (ce && out_valid && recording) begin
      if (out_index != 10'(outputs))
        index_errors++;
      $fdisplay(out_file, "%h", out_data);
      outputs++;
    end

  // Check the announced output against the next one
  logic announced_valid;

  always @(posedge clk)
    if (ce && in_valid)
      announced_valid <= next_valid;

  always @(negedge clk)
    if (out_valid && !announced_valid)
      index_errors++;

  initial begin
    string in_name, out_name;
    int    in_file, code;
    logic [31:0] word;
    int    seed = 1;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "need +in= and +out=");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("restart=%d", restart_after));
    in_file = $fopen(in_name, "r");
    if (in_file == 0)
      $fatal(1, "cannot open %s", in_name);
    while ($fscanf(in_file, "%h", word) == 1)
      words.push_back(word);
    $fclose(in_file);
    if (words.size() <= restart_after || (words.size() - restart_after) % 1024 != 0)
      $fatal(1, "input holds %0d words, not whole blocks after %0d", words.size(), restart_after);
    expected_outputs = words.size() - restart_after;
    out_file = $fopen(out_name, "w");
    void'($urandom(seed));

    // Reset
    repeat (4) @(negedge clk);
    ce = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Stream a partial run, stop the enable, then start again
    // The words up to the restart are dropped, and the outputs of the new
    // run must match a run from reset.
    if (restart_after > 0) begin
      recording = 1'b0;
      start     = 1'b1;
      while (restart_after > 0) begin
        ce       = ($urandom_range(99) >= stall_percent);
        in_valid = ($urandom_range(99) >= gap_percent);
        in_data  = words[0];
        @(posedge clk);
        if (ce && in_valid) begin
          void'(words.pop_front());
          restart_after--;
        end
        @(negedge clk);
        if (ce)
          start = 1'b0;
      end
      ce = 1'b0;
      repeat (10) @(negedge clk);
    end

    // Stream the blocks, then zeros until the last block is out
    start = 1'b1;
    while (outputs < expected_outputs) begin
      ce       = ($urandom_range(99) >= stall_percent);
      in_valid = ($urandom_range(99) >= gap_percent);
      in_data  = (words.size() != 0) ? words[0] : 32'd0;
      @(posedge clk);
      if (ce && in_valid && words.size() != 0)
        void'(words.pop_front());

      // Drop start away from the edge, which the unit samples
      // Outputs on the start edge still belong to the previous run.
      @(negedge clk);
      if (ce) begin
        start     = 1'b0;
        recording = 1'b1;
      end
    end
    $fclose(out_file);
    $display("%0d outputs, %0d index errors", outputs, index_errors);
    $finish;
  end

endmodule
