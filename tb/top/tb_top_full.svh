  // ---------------------------------------------------------------------------
  // Full-size burst
  // ---------------------------------------------------------------------------

  localparam int  STALL_MODULATE    = 'h1020;
  localparam int  STREAM_ERRORS     = 'h1030;
  localparam int  BRIDGE_A_READ     = 'h1310;
  localparam int  BRIDGE_B_WRITTEN  = 'h1414;
  localparam int  PILOT_TONES       = 153;
  localparam real SAMPLE_RATE_HZ    = 30.72e6;
  localparam real STREAM_GBPS       = 1.966;
  localparam real EFFICIENT_GBPS    = 2.753;
  localparam real PEAK_GBPS         = 3.932;
  localparam real CANCEL_MS_PER_SLOT = 2.5;
  localparam real CORE_CLOCK_MHZ     = 49.152;

  // Enabled core clocks of a cancel step: 122,880 a slot and the fixed part of the worst legal settings
  // (a window closing in symbol 13, the command taken on a divided edge), the figure of the README's
  // known issues
  localparam int unsigned CANCEL_CLOCKS_PER_SLOT = 122880;
  localparam int unsigned CANCEL_FIXED_CLOCKS    = 18409;

  // Count the enabled core clocks of each cancel step, from the clock after the core takes the command
  // up to and including the clock of its done
  int unsigned cancel_clocks;
  int unsigned cancel_clocks_counting;
  bit          cancel_counting;

  always @(posedge board.dut.core_clk)
    if (board.dut.core_root_ce) begin
      if (board.dut.core_cmd_valid && board.dut.core_cmd_ready && board.dut.core_cmd_step == 2'd2) begin
        cancel_counting        <= 1'b1;
        cancel_clocks_counting <= 0;
      end else if (cancel_counting) begin
        cancel_clocks_counting <= cancel_clocks_counting + 1;
        if (board.dut.core_done) begin
          cancel_counting <= 1'b0;
          cancel_clocks   <= cancel_clocks_counting + 1;
        end
      end
    end

  // Compare the fusion state in the core's state memories with the model's
  logic [31:0] state_expected [PILOT_TONES * 12];

  task automatic check_state(input string what);
    logic [143:0] h_word;
    logic [125:0] p_word;
    int errors;
    errors = 0;
    $readmemh({case_path, "/state.hex"}, state_expected, 0, PILOT_TONES * 12 - 1);
    for (int tone = 0; tone < PILOT_TONES; tone++) begin
      h_word = board.dut.u_core.u_fusion.u_h_store.g_block.memory[tone];
      p_word = board.dut.u_core.u_fusion.u_p_store.g_block.memory[tone];
      for (int lane = 0; lane < 8; lane++)
        if (h_word[18 * lane +: 18] !== state_expected[tone * 12 + lane][17:0]) begin
          if (errors < 4)
            note($sformatf("pilot tone %0d h lane %0d: %05h, expected %05h", tone, lane, h_word[18 * lane +: 18],
                           state_expected[tone * 12 + lane][17:0]));
          errors++;
        end
      if ({p_word[125:62], p_word[61:31], p_word[30:0]} !==
          {state_expected[tone * 12 + 11], state_expected[tone * 12 + 10], state_expected[tone * 12 + 9][30:0],
           state_expected[tone * 12 + 8][30:0]}) begin
        if (errors < 4)
          note($sformatf("pilot tone %0d P: %032h, expected %08h %08h %08h %08h", tone, p_word,
                         state_expected[tone * 12 + 8], state_expected[tone * 12 + 9],
                         state_expected[tone * 12 + 10], state_expected[tone * 12 + 11]));
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: fusion state of %0d pilot tones equals the model's (%0d differ)", what,
                                 PILOT_TONES, errors));
  endtask

  // Report one memory's words during replay and capture as a rate at the nominal sample rate, and as
  // the share of its clocks that carried data
  task automatic stream_figures(input string memory, input string direction, input longint words,
                                input int samples);
    real gbps;
    real share;
    gbps  = words * 32.0 * SAMPLE_RATE_HZ / samples / 1.0e9;
    share = 100.0 * gbps / PEAK_GBPS;
    check(words >= 2 * longint'(samples) && gbps <= EFFICIENT_GBPS,
          $sformatf("SDRAM %s %s %0d words (%0d bytes) for %0d samples an antenna: %0.3f Gb/s, %0.1f%% of its clocks, against %0.3f Gb/s needed and %0.3f Gb/s at 70%% efficiency",
                    memory, direction, words, 4 * words, samples, gbps, share, STREAM_GBPS, EFFICIENT_GBPS));
  endtask

  // One burst through load, modulate, replay and capture, cancel and collect. A first arm with frame
  // errors on port B ends early and only locates the receive files, as in the bursts phase.
  task automatic full_burst();
    longint      read_before;
    longint      written_before;
    longint      words_a;
    longint      words_b;
    int unsigned arm_header [16];
    int unsigned port_stream_errors;
    int unsigned stall_modulate;
    int unsigned stall_cancel;
    int unsigned counted_before [2];
    int unsigned counted_after [2];
    int          samples;
    realtime     load_ns;
    realtime     replay_ns;
    real         cancel_limit_ms;
    int unsigned cancel_fixed;
    longint      cancel_bound;

    load_burst(0);
    samples = slots * SLOT_SAMPLES;
    note($sformatf("full-size burst: %0d slots, %0d samples an antenna", slots, samples));

    // Load and modulate
    step_start = $realtime;
    load_tones();
    load_ns = $realtime - step_start;
    modulate(1'b1);
    read_ok(STALL_MODULATE, stall_modulate);

    // Locate the receive files, then replay and capture the whole burst
    invalid_arm("frame", 1 << 3);
    if (!lead_known) return;
    read_ok(BRIDGE_A_READ, counted_before[0]);
    read_ok(BRIDGE_B_WRITTEN, counted_before[1]);
    read_before    = board.u_sdram_a.words_read;
    written_before = board.u_sdram_b.words_written;
    valid_arm("full-size burst");
    arm_header = header_words;
    read_ok(STREAM_ERRORS, port_stream_errors);
    words_a   = board.u_sdram_a.words_read - read_before;
    words_b   = board.u_sdram_b.words_written - written_before;
    read_ok(BRIDGE_A_READ, counted_after[0]);
    read_ok(BRIDGE_B_WRITTEN, counted_after[1]);
    replay_ns = monitor_end[0] - monitor_start[0];

    // Cancel without host traffic, collect, and compare the fused state
    cancel("full-size burst", 1'b0);
    check_state("full-size burst");
    read_ok(STALL_CANCEL, stall_cancel);

    // Figures of the burst and their bounds
    note("full-size burst figures");
    note($sformatf("load: %0d tone words in %0.3f ms", slots * SLOT_TONES, load_ns / 1.0e6));
    note($sformatf("modulate: %0.3f ms, %0d stalled core clocks", modulate_ns / 1.0e6, stall_modulate));
    stream_figures("A", "read", words_a, samples);
    stream_figures("B", "wrote", words_b, samples);
    check(32'(counted_after[0] - counted_before[0]) == 32'(words_a) &&
          32'(counted_after[1] - counted_before[1]) == 32'(words_b),
          $sformatf("bridge counters WORDS_READ of A and WORDS_WRITTEN of B moved by %0d and %0d, the models by %0d and %0d",
                    32'(counted_after[0] - counted_before[0]), 32'(counted_after[1] - counted_before[1]), words_a,
                    words_b));
    check(arm_header[10] == 0 && port_stream_errors == 0,
          $sformatf("replay underflows %0d, capture overflows %0d, in the header and in STREAM_ERRORS (%08h)",
                    arm_header[10][15:0], arm_header[10][31:16], port_stream_errors));
    check(replay_ns > (samples - 1.5) * SAMPLE_NS && replay_ns < (samples - 0.5) * SAMPLE_NS,
          $sformatf("replay at the pins: %0d samples in %0.4f ms, %0.4f ms at 30.72 Msps", samples, replay_ns / 1.0e6,
                    samples / SAMPLE_RATE_HZ * 1.0e3));
    note($sformatf("both antennas: port B starts %0.3f ns after port A", monitor_start[1] - monitor_start[0]));
    note($sformatf("capture offset %0d samples, capture sample 0 at receive file positions %0d and %0d",
                   arm_header[4][9:0], capture_lead[0], capture_lead[1]));
    check(header_words[13] == stall_modulate && header_words[14] == stall_cancel,
          $sformatf("stalled core clocks in the header: modulate %0d, cancel %0d, as in the registers",
                    header_words[13], header_words[14]));
    // Bound the cancel step by the listed figure, which is above the specification's 2.5 ms a slot
    // because the step also holds the pipeline fill and the last fusion pass
    if (!$value$plusargs("cancel_fixed_clocks=%d", cancel_fixed)) cancel_fixed = CANCEL_FIXED_CLOCKS;
    cancel_bound    = longint'(slots) * CANCEL_CLOCKS_PER_SLOT + longint'(cancel_fixed);
    cancel_limit_ms = CANCEL_MS_PER_SLOT * slots;
    check(cancel_clocks != 0 && longint'(cancel_clocks) <= cancel_bound,
          $sformatf("cancel: %0d enabled core clocks (%0.3f ms) against the listed %0d (%0.3f ms), the specification's %0.1f ms; %0.3f ms with %0d stalled core clocks",
                    cancel_clocks, cancel_clocks / CORE_CLOCK_MHZ / 1.0e3, cancel_bound,
                    cancel_bound / CORE_CLOCK_MHZ / 1.0e3, cancel_limit_ms, cancel_ns / 1.0e6, stall_cancel));
    note($sformatf("collect: %0d result words in %0.3f ms", result_words, collect_ns / 1.0e6));
  endtask
