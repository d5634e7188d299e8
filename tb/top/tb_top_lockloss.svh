// PLL lock-loss phase

  localparam int BURST_COUNT  = 'h101C;
  localparam int FUSION_TONES = 153;

  // ---------------------------------------------------------------------------
  // Fusion state
  // ---------------------------------------------------------------------------

  logic [143:0] kept_h [FUSION_TONES];
  logic [125:0] kept_p [FUSION_TONES];
  logic [31:0]  model_state [FUSION_TONES * 12];

  function automatic logic [143:0] fusion_h(input int tone);
    return board.dut.u_core.u_fusion.u_h_store.g_block.memory[tone];
  endfunction

  function automatic logic [125:0] fusion_p(input int tone);
    return board.dut.u_core.u_fusion.u_p_store.g_block.memory[tone];
  endfunction

  // Keep a copy of the state memories before a lock loss
  task automatic fusion_keep();
    for (int tone = 0; tone < FUSION_TONES; tone++) begin
      kept_h[tone] = fusion_h(tone);
      kept_p[tone] = fusion_p(tone);
    end
  endtask

  task automatic fusion_unchanged(input string what);
    int differences = 0;
    for (int tone = 0; tone < FUSION_TONES; tone++)
      if (fusion_h(tone) !== kept_h[tone] || fusion_p(tone) !== kept_p[tone]) differences++;
    check(differences == 0, $sformatf("%s: fusion state as before the loss (%0d tones differ)", what, differences));
  endtask

  // Compare the state memories with a state file of the model, 12 words a pilot tone
  task automatic fusion_equals(input string file, input string what);
    int differences = 0;
    model_state[0] = 'x;
    $readmemh(file, model_state, 0, FUSION_TONES * 12 - 1);
    for (int tone = 0; tone < FUSION_TONES; tone++) begin
      logic [143:0] h_word;
      logic [125:0] p_word;
      bit           same;
      h_word = fusion_h(tone);
      p_word = fusion_p(tone);
      same   = {p_word[125:62], p_word[61:31], p_word[30:0]} ===
               {model_state[tone * 12 + 11], model_state[tone * 12 + 10], model_state[tone * 12 + 9][30:0],
                model_state[tone * 12 + 8][30:0]};
      for (int lane = 0; lane < 8; lane++)
        if (h_word[18 * lane +: 18] !== model_state[tone * 12 + lane][17:0]) same = 1'b0;
      if (!same) differences++;
    end
    check(differences == 0, $sformatf("%s: fusion state equals %s (%0d tones differ)", what, file, differences));
  endtask

  // ---------------------------------------------------------------------------
  // Lock losses
  // ---------------------------------------------------------------------------

  // The stop lasts whole samples here, so the framing comes back in step with the converter and the capture
  // keeps its place. The stop is still counted and sets offset-changed.
  localparam int WHOLE_SAMPLE_STOP = 40;

  function automatic string loss_name(input string kind);
    return kind == "drop" ? "PLL lock drop" : "reference stop";
  endfunction

  // Start a lock loss and return at once: a lock drop with the reference running, or a reference stop
  task automatic lock_loss(input string kind);
    if (kind == "drop") begin
      note("PLL lock dropped for 300 ns with the reference running");
      board.dut.u_clocks.u_pll.unlock_until = $realtime + 300.0;
      sys_resets++;
    end else begin
      reference_stop();
    end
  endtask

  // Write the tones without reading them back. The transmit samples at the pins check them.
  task automatic reload_tones();
    int unsigned data [$];
    int unsigned status;
    for (int index = 0; index < slots * SLOT_TONES; index++)
      data.push_back(tone_words[index]);
    memory_write(1'b0, TONES_BASE, data, status);
    check(status == STATUS_OK, $sformatf("%0d tone words loaded again, status %0d", data.size(), status));
  endtask

  // A core step cut by a lock loss ends as an aborted step
  task automatic check_step_aborted(input string what, input int done_event);
    int unsigned value;
    int unsigned events;
    int unsigned root;
    read_ok(SEQ_STATUS, value);
    read_ok(SEQ_EVENTS, events);
    read_ok(ROOT_EVENTS, root);
    check(value[3:0] == 4'(STATE_IDLE) && events[EV_STEP_ABORTED] && events[EV_CONTENTS_LOST] && !events[done_event],
          $sformatf("%s: sequencer idle with the step aborted and the SDRAM contents lost (state %0d, events %03h)",
                    what, value[3:0], events));
    check(root[0] && root[2], $sformatf("%s: core step aborted by the lock loss, root events %01h", what, root));
  endtask

  // ---------------------------------------------------------------------------
  // One lock loss in each step
  // ---------------------------------------------------------------------------

  task automatic modulate_loss(input string kind);
    string what;
    int    state;
    what = {loss_name(kind), " in the modulate step"};
    for (int index = 0; index < reg_count; index++)
      write_ok(reg_address[index], reg_value[index]);
    write_ok(BURST_SLOTS, slots);
    write_ok(CAPTURE_OFFSET, CAPTURE_D);
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(ROOT_EVENTS, 'hF);
    fusion_keep();

    note(what);
    probe_index  = 0;
    probe_errors = 0;
    probe_cancel = 1'b0;
    write_ok(SEQ_CTRL, CMD_MODULATE);
    wait_state(1 << SEQ_MODULATE, 200.0, what, state);
    #(1200000.0);
    lock_loss(kind);
    relock(what);
    wait_core_idle(3000.0, what);
    note($sformatf("%s: core wrote %0d words, %0d differ from tx.hex", what, probe_index, probe_errors));

    check_step_aborted(what, EV_MODULATE_DONE);
    check(probe_index > 0 && probe_errors == 0,
          $sformatf("%s: the %0d words written before the abort equal tx.hex", what, probe_index));
    fusion_unchanged(what);
    check_core_untouched(what);
  endtask

  task automatic capture_loss(input string kind);
    string       what;
    int          state;
    int unsigned count;
    int unsigned events;
    int unsigned causes;
    int unsigned value;
    what = {loss_name(kind), " in mid-capture"};
    read_ok(BURST_COUNT, count);
    write_ok(ROOT_EVENTS, 'hF);
    fusion_keep();

    arm(kind == "drop" ? "lockdrop" : "refstop", state);
    read_ok(SEQ_EVENTS, events);
    read_ok(INVALID_CAUSE, causes);
    check(state == STATE_INVALID && causes[10] && events[EV_BURST_INVALID] && events[EV_CONTENTS_LOST] &&
          !events[EV_BURST_CAPTURED],
          $sformatf("%s: burst invalid with the PLL lock-loss cause (state %0d, causes %04h, events %03h)", what,
                    state, causes, events));
    check(header_words[0] == 32'h5342_4844 && header_words[1] == count + 1 && !header_words[2][0] &&
          header_words[2][14:8] == 7'(slots) && header_words[3] == causes &&
          header_words[4][9:0] == 10'(CAPTURE_D) && header_words[11] > 0 &&
          header_words[11] < slots * SLOT_SAMPLES && header_words[12] > 0 && header_words[12] < slots * SLOT_SAMPLES,
          $sformatf("%s: header of burst %0d written after the relock, causes %04h, %0d samples replayed and %0d captured",
                    what, header_words[1], header_words[3], header_words[11], header_words[12]));

    // The transmit samples went with the SDRAM contents, so arm waits for the next modulate step
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(SEQ_CTRL, CMD_ARM);
    read_ok(SEQ_EVENTS, events);
    read_ok(SEQ_STATUS, value);
    check(events[EV_COMMAND_REFUSED] && value[3:0] == 4'(STATE_INVALID),
          $sformatf("%s: arm refused until the next modulate step (state %0d, events %03h)", what, value[3:0],
                    events));

    read_ok(CLOCK_STATUS, value);
    check(value[0] && value[1], $sformatf("%s: PLL locked again, clock status %04h", what, value));
    read_ok(ROOT_EVENTS, value);
    check(value[0] == 1'b0, $sformatf("%s: no core step aborted, root events %01h", what, value));
    fusion_unchanged(what);
    check_core_untouched(what);
  endtask

  // Abort a cancel step by a lock loss delay_us after it started, then take the expected figures of the
  // variant that the counts name from the folder of variants. The delay decides whether a window was fused
  // before the abort, and the counts show which.
  string variant;

  task automatic cancel_loss(input string kind, input real delay_us, input string variants);
    string what;
    int    state;
    int    counted_slots;
    int    counted_windows;
    what = {loss_name(kind), " in the cancel step"};
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(ROOT_EVENTS, 'hF);

    note(what);
    probe_index  = 0;
    probe_errors = 0;
    probe_cancel = 1'b1;
    write_ok(SEQ_CTRL, CMD_CANCEL);
    wait_state(1 << STATE_CANCEL, 200.0, what, state);
    #(delay_us * 1000.0);
    lock_loss(kind);
    relock(what);
    wait_core_idle(3000.0, what);
    note($sformatf("%s: core wrote %0d words, %0d differ from the model", what, probe_index, probe_errors));
    check_step_aborted(what, EV_CANCEL_DONE);

    read_core_counts(counted_slots, counted_windows);
    variant = $sformatf("%s/s%0d_w%0d", variants, counted_slots - core_slots, counted_windows - core_windows);
    note($sformatf("%s: %0d slots and %0d windows fused before the abort, expected figures from %s", what,
                   counted_slots - core_slots, counted_windows - core_windows, variant));
    read_plan({variant, "/plan.txt"});
    $readmemh({variant, "/result.hex"}, result_words_expected, 0, result_words - 1);
    fusion_equals({variant, "/aborted_state.hex"}, what);
    core_slots   = counted_slots;
    core_windows = counted_windows;
  endtask

  // Read the result back and lose the lock while the words come in
  task automatic collect_loss(input string kind);
    string       what;
    int unsigned data [$];
    int unsigned status;
    int unsigned items;
    int unsigned value;
    int          start;
    int          wrong;
    what = {loss_name(kind), " while the result is read"};
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(ROOT_EVENTS, 'hF);
    fusion_keep();

    note(what);
    start = board.u_host.words_received;
    fork
      begin
        host_take();
        board.u_host.mem_read(1'b1, RESULT_BASE, result_words, packet_tag, data, status, items);
        host_busy = 1'b0;
      end
      begin
        wait (board.u_host.words_received >= start + result_words / 3);
        lock_loss(kind);
      end
    join
    wrong = 0;
    for (int index = 0; index < data.size(); index++)
      if (data[index] != (index < int'(items) ? result_words_expected[index] : 0)) wrong++;
    check(status == STATUS_MEMORY_DOWN && items > 0 && items < result_words && data.size() == result_words &&
          wrong == 0,
          $sformatf("%s: MEMORY_DOWN after %0d result words equal to the model, the rest zero (%0d wrong)", what,
                    items, wrong));

    relock(what);
    read_ok(SEQ_STATUS, value);
    check(value[3:0] == 4'(STATE_IDLE), $sformatf("%s: sequencer idle (state %0d)", what, value[3:0]));
    read_ok(SEQ_EVENTS, value);
    check(value[EV_CONTENTS_LOST] && !value[EV_STEP_ABORTED],
          $sformatf("%s: SDRAM contents lost and no step aborted, events %03h", what, value));
    read_ok(ROOT_EVENTS, value);
    check(value[0] == 1'b0, $sformatf("%s: no core step aborted, root events %01h", what, value));
    fusion_unchanged(what);
    check_core_untouched(what);
  endtask

  // INVALID_CAUSE to SAMPLES_CAPTURED, which a sys_clk reset keeps
  localparam int KEPT_FIRST = INVALID_CAUSE;
  localparam int KEPT_WORDS = 10;

  function automatic string kept_name(input int index);
    string names [KEPT_WORDS] = '{"INVALID_CAUSE", "BURST_COUNT", "STALL_MODULATE", "STALL_CANCEL", "RX_ERRORS_A",
                                  "RX_ERRORS_B", "STREAM_ERRORS", "CAPTURE_PHASE", "SAMPLES_REPLAYED",
                                  "SAMPLES_CAPTURED"};
    return names[index];
  endfunction

  // Lose the lock with the burst in CAPTURED. The sequencer returns to IDLE, and the burst figures must
  // read as before the loss, the offset change in CAPTURE_PHASE too, although the header that also holds it
  // went with the SDRAM contents.
  task automatic captured_loss(input string kind);
    string       what;
    int unsigned held [KEPT_WORDS];
    int unsigned relocked [KEPT_WORDS];
    int unsigned value;
    int          differences;
    what = {loss_name(kind), " in CAPTURED"};

    // Read the figures of the captured burst
    read_ok(SEQ_STATUS, value);
    check(value[3:0] == 4'(STATE_CAPTURED), $sformatf("%s: burst in CAPTURED before the loss (state %0d)", what,
                                                      value[3:0]));
    for (int index = 0; index < KEPT_WORDS; index++)
      read_ok(KEPT_FIRST + 4 * index, held[index]);
    note($sformatf("%s: CAPTURE_PHASE %08h, BURST_COUNT %0d, samples %0d and %0d", what, held[7], held[1],
                   held[8], held[9]));
    check(held[7][31:16] == header_words[15][15:0] && held[7][31:16] != 0,
          $sformatf("%s: offset change %04h by register equals header word 15 and is not zero", what,
                    held[7][31:16]));
    check(held[1][15:0] == header_words[1][15:0] && held[8] == header_words[11] && held[9] == header_words[12],
          $sformatf("%s: burst count and sample counts by register equal the header", what));

    write_ok(SEQ_EVENTS, 'h3FF);
    note(what);
    lock_loss(kind);
    relock(what);

    // Only the sequencer state, the events and the two burst settings change
    read_ok(SEQ_STATUS, value);
    check(value[3:0] == 4'(STATE_IDLE), $sformatf("%s: sequencer idle (state %0d)", what, value[3:0]));
    read_ok(SEQ_EVENTS, value);
    check(value == 32'h040, $sformatf("%s: only the SDRAM contents lost, events %03h", what, value));
    read_ok(BURST_SLOTS, value);
    check(value == 4, $sformatf("%s: BURST_SLOTS back to 4, reads %0d", what, value));
    read_ok(CAPTURE_OFFSET, value);
    check(value == 0, $sformatf("%s: CAPTURE_OFFSET back to 0, reads %0d", what, value));

    // Compare the kept figures with those read before the loss
    differences = 0;
    for (int index = 0; index < KEPT_WORDS; index++) begin
      read_ok(KEPT_FIRST + 4 * index, relocked[index]);
      if (relocked[index] != held[index]) begin
        note($sformatf("%s: %s reads %08h, %08h before the loss", what, kept_name(index), relocked[index],
                       held[index]));
        differences++;
      end
    end
    check(relocked[7] == held[7], $sformatf("%s: CAPTURE_PHASE %08h as before the loss (%08h)", what, relocked[7],
                                           held[7]));
    check(differences == 0, $sformatf("%s: %0d burst figures from INVALID_CAUSE to SAMPLES_CAPTURED as before the loss (%0d differ)",
                                      what, KEPT_WORDS, differences));
    check_core_untouched(what);
  endtask

  // A valid burst after a lock loss of the given kind. A whole-sample reference stop sets offset-changed
  // but must leave the capture in place.
  task automatic arm_after(input string kind, input string what);
    int lead [2];
    lead = capture_lead;
    if (kind == "drop") begin
      valid_arm(what, 1'b1);
    end else begin
      valid_arm(what, 1'b0, 1'b0, 1'b1);
      check(capture_lead[0] == lead[0] && capture_lead[1] == lead[1], $sformatf("%s: capture in place after a stop of %0d reference periods", what,
                                            WHOLE_SAMPLE_STOP));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  task automatic lockloss_phase();
    int state;

    reference_stop_periods = WHOLE_SAMPLE_STOP;

    // Modulate step of burst 0
    load_burst(0);
    load_tones();
    modulate_loss("drop");
    reload_tones();
    modulate_loss("stop");

    // Locate the receive files, then replay and capture
    reload_tones();
    modulate(1'b0);
    arm("none", state);
    check(state == STATE_CAPTURED, $sformatf("burst 0 captured to locate the receive files (state %0d)", state));
    measure_lead();
    if (!lead_known) return;
    capture_loss("drop");
    reload_tones();
    modulate(1'b0);
    capture_loss("stop");

    // Cancel step of burst 0, then the burst again in full and its result read
    reload_tones();
    modulate(1'b0);
    arm_after("stop", "burst 0 after the reference stop in capture");
    cancel_loss("drop", 150.0, {vectors, "/abort0"});
    reload_tones();
    modulate(1'b0);
    arm_after("drop", "burst 0 again after the lock drop in cancel");
    cancel("burst 0 again");
    fusion_equals({variant, "/state.hex"}, "burst 0 again");
    collect_loss("stop");

    // Cancel step of burst 1, then the burst again in full and its result read
    load_burst(1);
    reload_tones();
    modulate(1'b0);
    arm_after("stop", "burst 1 after the reference stop in collect");
    cancel_loss("stop", 1000.0, variant);
    reload_tones();
    modulate(1'b0);
    arm_after("stop", "burst 1 again after the reference stop in cancel");
    cancel("burst 1 again");
    fusion_equals({variant, "/state.hex"}, "burst 1 again");
    collect_loss("drop");

    // One more burst, whose capture must equal the model's
    reload_tones();
    modulate(1'b0);
    arm_after("drop", "burst 1 after the lock drop in collect");
    check_core_untouched("burst 1 after the lock drop in collect");

    // A stop of 37 periods moves the framing one word clock, so the next burst reports an offset change
    // that the lock drop in CAPTURED must keep
    reference_stop_periods = 37;
    lock_loss("stop");
    relock("reference stop of 37 periods");
    reload_tones();
    modulate(1'b0);
    valid_arm("burst 1 after the reference stop of 37 periods", 1'b0, 1'b0, 1'b1);
    captured_loss("drop");
  endtask
