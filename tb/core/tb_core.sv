// Core testbench

`timescale 1ns / 1ps

module tb_core;

  import sic_pkg::*;

  localparam int MAX_WORDS = 131072;
  localparam int STEP_TIMEOUT = 4_000_000;

  // Enabled core clocks of a cancel step: exactly 122,880 a slot, and a fixed part no longer than that of
  // the worst legal settings (a window closing in symbol 13, the command taken on a divided edge)
  localparam int unsigned CANCEL_CLOCKS_PER_SLOT = 122880;
  localparam int unsigned CANCEL_FIXED_CLOCKS    = 18409;

  //--------------------------------------------------------------------------
  // Clock, reset and the core
  //--------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #10 clk = !clk;

  logic        root_ce;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [1:0]  cmd_step = '0;
  logic [6:0]  cmd_slots = '0;
  logic        abort = 1'b0;
  logic        busy;
  logic        done;
  logic [1:0]  step;
  logic        fusion_idle;
  logic        in_a_rd;
  logic [31:0] in_a_data;
  logic        in_b_rd;
  logic [31:0] in_b_data;
  logic        out_wr;
  logic [31:0] out_data;
  logic [35:0] probe;

  sic_core dut (.*);

  //--------------------------------------------------------------------------
  // Progress and results
  //--------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int log_file;
  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
      $fdisplay(log_file, "PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
      $fdisplay(log_file, "FAIL %s", what);
    end
  endtask

  //--------------------------------------------------------------------------
  // Random stalls
  //--------------------------------------------------------------------------

  logic [31:0] random_state = 32'h1234_5678;
  bit          stalls_on = 1'b0;
  logic        a_empty = 1'b0;
  logic        b_empty = 1'b0;
  logic        out_full = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // Raise each FIFO flag for runs of about four clocks, a fifth of the time
  always @(posedge clk) begin
    random_state <= next_random(random_state);
    if (stalls_on) begin
      a_empty  <= a_empty ? random_state[1:0] != 2'd0 : random_state[5:2] == 4'd0;
      b_empty  <= b_empty ? random_state[7:6] != 2'd0 : random_state[11:8] == 4'd0;
      out_full <= out_full ? random_state[13:12] != 2'd0 : random_state[17:14] == 4'd0;
    end else begin
      a_empty  <= 1'b0;
      b_empty  <= 1'b0;
      out_full <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Memory streams
  //--------------------------------------------------------------------------

  logic [31:0] tone_words [MAX_WORDS];
  logic [31:0] capture_words [MAX_WORDS];
  logic [31:0] expect_words [MAX_WORDS];
  logic [31:0] tx_words [MAX_WORDS];
  logic [31:0] result_words [MAX_WORDS];

  int  a_index = 0, a_length = 0;
  int  b_index = 0, b_length = 0;
  int  out_index = 0, out_length = 0;
  int  out_errors = 0, read_errors = 0;
  int  stall_cycles = 0;
  bit  aborting = 1'b0;
  logic [31:0] out_checksum = '0;

  assign root_ce = aborting || !((in_a_rd && a_empty) || (in_b_rd && b_empty) || (out_wr && out_full));
  assign in_a_data = (aborting || a_index >= a_length) ? 32'h0 : tone_words[a_index];
  assign in_b_data = (aborting || b_index >= b_length) ? 32'h0 : capture_words[b_index];

  always @(posedge clk) begin
    if (rst_n && !root_ce)
      stall_cycles <= stall_cycles + 1;
    if (rst_n && root_ce && !aborting) begin
      if (in_a_rd) begin
        if (a_index >= a_length)
          read_errors <= read_errors + 1;
        a_index <= a_index + 1;
      end
      if (in_b_rd) begin
        if (b_index >= b_length)
          read_errors <= read_errors + 1;
        b_index <= b_index + 1;
      end
      if (out_wr) begin
        if (out_index >= out_length || out_data !== expect_words[out_index]) begin
          if (out_errors < 5)
            $display("  word %0d: got %08x, expected %08x", out_index, out_data,
                     (out_index < out_length) ? expect_words[out_index] : 32'hx);
          out_errors <= out_errors + 1;
        end
        out_checksum <= {out_checksum[30:0], out_checksum[31]} ^ out_data ^ 32'(cycle);
        out_index <= out_index + 1;
      end
    end
  end

  task automatic streams_start(input int a_words, input int b_words, input int out_words);
    a_index = 0;
    b_index = 0;
    out_index = 0;
    a_length = a_words;
    b_length = b_words;
    out_length = out_words;
    out_errors = 0;
    read_errors = 0;
    stall_cycles = 0;
    out_checksum = '0;
  endtask

  //--------------------------------------------------------------------------
  // Register bus
  //--------------------------------------------------------------------------

  semaphore bus = new(1);

  // Record completed transfers with the values before the edge
  int          apb_count = 0;
  int          apb_errors = 0;
  logic [31:0] apb_last_data = '0;

  always @(posedge clk)
    if (apb_psel && apb_penable && apb_pready) begin
      apb_count     <= apb_count + 1;
      apb_errors    <= apb_errors + int'(apb_pslverr);
      apb_last_data <= apb_prdata;
    end

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data);
    int start_count;
    bus.get(1);
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= data;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk);
    apb_penable <= 1'b1;
    start_count = apb_count;
    while (apb_count == start_count)
      @(posedge clk);
    read_data = apb_last_data;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    bus.put(1);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    apb_access(address, 1'b1, data, unused_data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(address, 1'b0, '0, data);
  endtask

  //--------------------------------------------------------------------------
  // Sequencer side
  //--------------------------------------------------------------------------

  int command_count = 0;
  int command_phase = -1;

  always @(posedge clk)
    if (cmd_valid && cmd_ready && root_ce)
      command_count <= command_count + 1;

  // A step starts on a divided edge, so its length depends on the clock of the command within the
  // eight-clock unit cycle. With a phase set, the next command is taken that many clocks after a
  // divided edge.
  task automatic command(input logic [1:0] which, input int slots);
    int start_count;
    if (command_phase >= 0) begin
      do
        @(negedge clk);
      while (!dut.slow_strobe);
      repeat (command_phase) @(posedge clk);
      command_phase = -1;
    end
    start_count = command_count;
    cmd_step  <= which;
    cmd_slots <= 7'(slots);
    cmd_valid <= 1'b1;
    while (command_count == start_count)
      @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic wait_idle(input string what);
    longint unsigned start_cycle;
    start_cycle = cycle;
    while (busy && cycle - start_cycle < STEP_TIMEOUT)
      @(posedge clk);
    check(!busy, $sformatf("%s: core idle after %0d clocks", what, cycle - start_cycle));
  endtask

  // Wait for done, counting the pulses seen
  int done_count = 0;

  always @(posedge clk)
    if (rst_n && done && root_ce)
      done_count <= done_count + 1;

  // Count the enabled core clocks of each cancel step, from the clock after the core takes the command
  // up to and including the clock of its done
  int unsigned cancel_clocks = 0;
  int unsigned cancel_clocks_counting = 0;
  bit          cancel_counting = 1'b0;

  always @(posedge clk)
    if (!rst_n) begin
      cancel_counting <= 1'b0;
    end else if (root_ce) begin
      if (cmd_valid && cmd_ready && cmd_step == STEP_CANCEL) begin
        cancel_counting        <= 1'b1;
        cancel_clocks_counting <= 0;
      end else if (cancel_counting) begin
        cancel_clocks_counting <= cancel_clocks_counting + 1;
        if (done) begin
          cancel_counting <= 1'b0;
          cancel_clocks   <= cancel_clocks_counting + 1;
        end
      end
    end

  task automatic wait_done(input string what, output bit finished);
    longint unsigned start_cycle;
    int start_count;
    start_cycle = cycle;
    start_count = done_count;
    while (done_count == start_count && cycle - start_cycle < STEP_TIMEOUT)
      @(posedge clk);
    finished = done_count != start_count;
    check(finished, $sformatf("%s: done after %0d clocks", what, cycle - start_cycle));
  endtask

  //--------------------------------------------------------------------------
  // Register writes during a step
  //--------------------------------------------------------------------------

  localparam logic [11:0] SHADOWED [9] = '{
    REG_GUARD_MASK, REG_WINDOW_LEN, REG_LAMBDA_INV, REG_NOISE_INV, REG_P_MIN, REG_P_MAX,
    REG_WINDOW_OFFSET, REG_SUBBAND_START, REG_SUBBAND_LEN
  };
  logic [31:0] saved [9];

  task automatic junk_registers();
    for (int index = 0; index < 9; index++)
      apb_read(SHADOWED[index], saved[index]);
    repeat (3000) @(posedge clk);
    for (int index = 0; index < 9; index++)
      apb_write(SHADOWED[index], next_random(32'(index) ^ saved[index] ^ 32'h5A5A_1234));
  endtask

  task automatic restore_registers();
    for (int index = 0; index < 9; index++)
      apb_write(SHADOWED[index], saved[index]);
  endtask

  //--------------------------------------------------------------------------
  // Steps
  //--------------------------------------------------------------------------

  int  burst_slots = 0;
  int  result_count = 0;
  string burst_name = "";

  task automatic load_burst(input string path, input int slots, input int tones);
    burst_slots = slots;
    result_count = slots * SYMBOLS * tones * 2;
    burst_name = path;
    $readmemh({path, "/tones.hex"}, tone_words, 0, slots * SYMBOLS * TONES * 2 - 1);
    $readmemh({path, "/capture.hex"}, capture_words, 0, slots * SLOT_SAMPLES * 2 - 1);
    $readmemh({path, "/tx.hex"}, tx_words, 0, slots * SLOT_SAMPLES * 2 - 1);
    $readmemh({path, "/result.hex"}, result_words, 0, result_count - 1);
    $display("loaded %s: %0d slots, %0d result words", path, slots, result_count);
  endtask

  task automatic report_step(input string what, input int words);
    $fdisplay(log_file, "%s: words %0d errors %0d read errors %0d stalls %0d checksum %08x at clock %0d",
              what, out_index, out_errors, read_errors, stall_cycles, out_checksum, cycle);
    check(out_index == words && out_errors == 0 && read_errors == 0,
          $sformatf("%s: %0d of %0d words match, %0d read errors, %0d stalls", what,
                    out_index - out_errors, words, read_errors, stall_cycles));
  endtask

  task automatic run_modulate(input string options, input int count);
    bit finished;
    string what = $sformatf("modulate %s", burst_name);
    for (int index = 0; index < burst_slots * SLOT_SAMPLES * 2; index++)
      expect_words[index] = tx_words[index];
    streams_start(burst_slots * SYMBOLS * TONES * 2, 0, burst_slots * SLOT_SAMPLES * 2);
    command(STEP_MODULATE, burst_slots);
    if (options == "reset") begin
      while (out_index < count)
        @(posedge clk);
      core_reset(what);
      return;
    end
    if (options == "abort") begin
      abort_step(what, count);
      return;
    end
    if (options == "junk") begin
      fork
        junk_registers();
        wait_done(what, finished);
      join
      restore_registers();
    end else begin
      wait_done(what, finished);
    end
    report_step(what, burst_slots * SLOT_SAMPLES * 2);
  endtask

  // Abort a step after some words and check that it stops without done
  task automatic abort_step(input string what, input int words);
    int start_count;
    start_count = done_count;
    while (out_index < words)
      @(posedge clk);
    aborting <= 1'b1;
    abort    <= 1'b1;
    @(posedge clk);
    wait_idle($sformatf("%s aborted after %0d words", what, words));
    aborting <= 1'b0;
    abort    <= 1'b0;
    check(done_count == start_count, $sformatf("%s: no done pulse after the abort", what));
    check(out_errors == 0, $sformatf("%s: %0d words before the abort match", what, out_index));
  endtask

  task automatic run_cancel(input string options, input int abort_after);
    bit finished;
    logic [31:0] status;
    string what = $sformatf("cancel %s", burst_name);
    for (int index = 0; index < result_count; index++)
      expect_words[index] = result_words[index];
    streams_start(burst_slots * SYMBOLS * TONES * 2, burst_slots * SLOT_SAMPLES * 2, result_count);
    command(STEP_CANCEL, burst_slots);
    if (options == "junk") begin
      fork
        junk_registers();
        wait_done(what, finished);
      join
      restore_registers();
      report_step(what, result_count);
    end else if (options == "abort") begin
      abort_step(what, abort_after);
    end else if (options == "clear_in_pass") begin
      fork
        begin
          while (fusion_idle)
            @(posedge clk);
          apb_write(REG_CORE_CTRL, 32'h1);
          apb_read(REG_CORE_STATUS, status);
          check(status[4] && status[0], $sformatf("%s: clear pending during the pass (status %02x)", what, status));
        end
        wait_done(what, finished);
      join
      report_step(what, result_count);
    end else if (options == "overrun") begin
      overrun_test(what);
    end else begin
      wait_done(what, finished);
      report_step(what, result_count);
    end
    if (finished)
      $display("%s: %0d enabled core clocks", what, cancel_clocks);
    if (finished && options == "length")
      check_length(what);
  endtask

  // Bound the cancel step by the fixed part and the clocks of its slots
  int unsigned length_clocks [int];

  task automatic check_length(input string what);
    int unsigned fixed;
    longint      bound;
    if (!$value$plusargs("cancel_fixed_clocks=%d", fixed))
      fixed = CANCEL_FIXED_CLOCKS;
    bound = longint'(burst_slots) * CANCEL_CLOCKS_PER_SLOT + longint'(fixed);
    length_clocks[burst_slots] = cancel_clocks;
    check(longint'(cancel_clocks) <= bound,
          $sformatf("%s: %0d enabled core clocks for %0d slot(s), fixed part %0d, bound %0d (%0d a slot and %0d)",
                    what, cancel_clocks, burst_slots,
                    longint'(cancel_clocks) - longint'(burst_slots) * CANCEL_CLOCKS_PER_SLOT, bound,
                    CANCEL_CLOCKS_PER_SLOT, fixed));
  endtask

  // Check the clocks that one slot adds to a cancel step
  task automatic check_slot_clocks(input int fewer, input int more);
    longint difference;
    if (!length_clocks.exists(fewer) || !length_clocks.exists(more)) begin
      check(1'b0, $sformatf("cancel steps of %0d and %0d slots were timed", fewer, more));
      return;
    end
    difference = longint'(length_clocks[more]) - longint'(length_clocks[fewer]);
    check(difference == (longint'(more) - longint'(fewer)) * CANCEL_CLOCKS_PER_SLOT,
          $sformatf("cancel step of %0d slots %0d enabled core clocks longer than of %0d, %0d a slot against %0d",
                    more, difference, fewer, difference / (longint'(more) - longint'(fewer)), CANCEL_CLOCKS_PER_SLOT));
  endtask

  // Hold the fusion clock until the next window has closed, then stop
  task automatic overrun_test(input string what);
    logic [31:0] status;
    apb_read(REG_CORE_STATUS, status);
    check(!status[6], $sformatf("%s: no overrun before the test (status %02x)", what, status));
    while (fusion_idle)
      @(posedge clk);
    force dut.fusion_gate = 1'b0;
    repeat (8768 + 8768 / 2) @(posedge clk);
    aborting <= 1'b1;
    abort    <= 1'b1;
    release dut.fusion_gate;
    apb_read(REG_CORE_STATUS, status);
    check(status[6], $sformatf("%s: overrun flagged (status %02x)", what, status));
    wait_idle({what, " stopped"});
    aborting <= 1'b0;
    abort    <= 1'b0;
  endtask

  // Reset the core in mid-traffic and access it in the first clock after
  // The reset falls between clock edges, so flops on gated clocks, which see
  // no edge while the dividers are held, still take it.
  task automatic core_reset(input string what);
    logic [31:0] value;
    #3 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cmd_valid <= 1'b0;
    streams_start(0, 0, 0);
    apb_read(REG_CORE_ID, value);
    check(value == CORE_ID_VALUE, $sformatf("%s: CORE_ID %08x read in the first clock after reset", what, value));
    apb_write(REG_PROBE_SEL, 32'h5);
    apb_read(REG_PROBE_SEL, value);
    check(value == 32'h5, $sformatf("%s: PROBE_SEL written and read back after reset (%08x)", what, value));
    apb_read(REG_CORE_STATUS, value);
    check(value[0], $sformatf("%s: busy with the reset clear (status %02x)", what, value));
    wait_idle({what, " reset clear"});
    check_counts(0, 0);
    apb_write(REG_PROBE_SEL, 32'h0);
  endtask

  // Reset the core from its power-up state with root_ce high, then leave it alone. The runner fails
  // on any simulation error and on a missing release line.
  task automatic cold_reset(input int clocks, input int idle_clocks);
    logic [31:0] value;
    rst_n = 1'b0;
    repeat (clocks) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    $display("reset released after %0d clocks at %0t", clocks, $time);
    $fdisplay(log_file, "reset released after %0d clocks", clocks);
    repeat (idle_clocks) @(posedge clk);
    check(!busy && step == STEP_IDLE && fusion_idle && done_count == 0,
          $sformatf("cold reset: idle %0d clocks after the release, no done pulse", idle_clocks));
    apb_read(REG_CORE_STATUS, value);
    check(value == 32'h8, $sformatf("cold reset: CORE_STATUS %02x, idle with fusion idle and no overrun", value));
    apb_read(REG_COEF_STATE, value);
    check(value == 32'h0, $sformatf("cold reset: COEF_STATE %02x, no set pending or applied", value));
    check_counts(0, 0);
  endtask

  // Compare the fusion state with the model's, through the state memories
  logic [31:0] state_words [PILOTS * 12];

  task automatic check_state(input string what);
    logic [143:0] h_word;
    logic [125:0] p_word;
    int errors = 0;
    $readmemh({burst_name, "/state.hex"}, state_words, 0, PILOTS * 12 - 1);
    for (int tone = 0; tone < PILOTS; tone++) begin
`ifdef SILICON_VIEW
      h_word = dut.u_fusion.u_h_store.u_macro.memory[tone];
      p_word = dut.u_fusion.u_p_store.u_macro.memory[tone];
`else
      h_word = dut.u_fusion.u_h_store.g_block.memory[tone];
      p_word = dut.u_fusion.u_p_store.g_block.memory[tone];
`endif
      for (int lane = 0; lane < 8; lane++)
        if (h_word[18 * lane +: 18] !== state_words[tone * 12 + lane][17:0]) begin
          if (errors < 5)
            $display("  pilot tone %0d h lane %0d: got %05x, expected %05x", tone, lane,
                     h_word[18 * lane +: 18], state_words[tone * 12 + lane][17:0]);
          errors++;
        end
      if ({p_word[125:62], p_word[61:31], p_word[30:0]}
          !== {state_words[tone * 12 + 11], state_words[tone * 12 + 10], state_words[tone * 12 + 9][30:0],
               state_words[tone * 12 + 8][30:0]}) begin
        if (errors < 5)
          $display("  pilot tone %0d P: got %032x, expected %08x %08x %08x %08x", tone, p_word,
                   state_words[tone * 12 + 8], state_words[tone * 12 + 9], state_words[tone * 12 + 10],
                   state_words[tone * 12 + 11]);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: fusion state equals the model's, %0d differences", what, errors));
  endtask

  task automatic check_counts(input int slots, input int windows);
    logic [31:0] slots_read, windows_read, cycles_read;
    apb_read(REG_SLOTS_DONE, slots_read);
    apb_read(REG_WINDOWS_DONE, windows_read);
    apb_read(REG_FUSION_CYCLES, cycles_read);
    check(slots_read == 32'(slots) && windows_read == 32'(windows),
          $sformatf("SLOTS_DONE %0d (expected %0d), WINDOWS_DONE %0d (expected %0d)",
                    slots_read, slots, windows_read, windows));
    if (windows > 0)
      check(cycles_read > 0 && cycles_read < 8768,
            $sformatf("FUSION_CYCLES %0d within the shortest window spacing of 8,768", cycles_read));
  endtask

  // Select each probe group and check the fields known while idle
  task automatic check_probe();
    logic [31:0] slots_read;
    apb_read(REG_SLOTS_DONE, slots_read);
    for (int select = 0; select < 8; select++) begin
      apb_write(REG_PROBE_SEL, 32'(select));
      @(posedge clk);
      case (select)
        0: check(probe[35:31] == 5'd0 && !$isunknown(probe),
                 $sformatf("probe %0d shows the idle state (%09x)", select, probe));
        1: check(probe[32:0] == {1'b0, out_data}, $sformatf("probe %0d shows the writer (%09x)", select, probe));
        5: check(probe[31:0] == slots_read, $sformatf("probe %0d shows SLOTS_DONE (%09x)", select, probe));
        default: check(!$isunknown(probe), $sformatf("probe %0d is known (%09x)", select, probe));
      endcase
    end
    apb_write(REG_PROBE_SEL, 32'h0);

    // Read an address that holds no register
    apb_read(12'hFFC, slots_read);
    check(slots_read == 32'h0 && apb_errors == 0,
          $sformatf("empty address reads zero (%08x), %0d error responses so far", slots_read, apb_errors));
  endtask

  //--------------------------------------------------------------------------
  // Plan
  //--------------------------------------------------------------------------

  initial begin
    string plan_name, log_name, line, word, option;
    int plan, count, number, second;
    logic [31:0] value, address;

    if (!$value$plusargs("plan=%s", plan_name))
      plan_name = "plan.txt";
    if (!$value$plusargs("log=%s", log_name))
      log_name = "core.log";
    plan = $fopen(plan_name, "r");
    log_file = $fopen(log_name, "w");
    if (plan == 0) begin
      $display("cannot open plan %s", plan_name);
      $display("0 passed, 1 failed");
      $finish;
    end

    while ($fgets(line, plan) > 0) begin
      word = "";
      option = "";
      number = 0;
      second = 0;
      count = $sscanf(line, "%s", word);
      if (count < 1 || word.substr(0, 0) == "#") begin
        if (count >= 1)
          $display("%s", line.substr(0, line.len() - 2));
        continue;
      end
      $display("[%0d] %s", cycle, line.substr(0, line.len() - 2));

      case (word)
        "reset": core_reset("power-up");
        "coldreset": begin
          void'($sscanf(line, "%s %d %d", word, number, second));
          cold_reset(number, second);
        end
        "phase": begin
          void'($sscanf(line, "%s %d", word, number));
          command_phase = number;
        end
        "slotclocks": begin
          void'($sscanf(line, "%s %d %d", word, number, second));
          check_slot_clocks(number, second);
        end
        "stalls": begin
          void'($sscanf(line, "%s %d", word, number));
          stalls_on = number != 0;
        end
        "write": begin
          void'($sscanf(line, "%s %h %h", word, address, value));
          apb_write(address[11:0], value);
        end
        "clear": begin
          apb_write(REG_CORE_CTRL, 32'h1);
          wait_idle("clear");
        end
        "cleared": begin
          wait_idle("clear after the step");
          apb_read(REG_COEF_STATE, value);
          check(value[4:2] == 3'b000, $sformatf("clear left no pending or applied set (COEF_STATE %02x)", value));
        end
        "load": begin
          void'($sscanf(line, "%s %s %d %d", word, option, number, second));
          load_burst(option, number, second);
        end
        "modulate": begin
          void'($sscanf(line, "%s %d %s %d", word, number, option, second));
          run_modulate(option, second);
        end
        "cancel": begin
          void'($sscanf(line, "%s %s %d", word, option, number));
          run_cancel(option, number);
        end
        "state": check_state(burst_name);
        "probe": check_probe();
        "counts": begin
          void'($sscanf(line, "%s %d %d", word, number, second));
          check_counts(number, second);
        end
        "end": break;
        default: check(1'b0, {"unknown plan line ", line});
      endcase
    end

    $fdisplay(log_file, "%0d passed, %0d failed", passed, failed);
    $fclose(log_file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
