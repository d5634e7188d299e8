  // ---------------------------------------------------------------------------
  // Capture offset across reference stops
  // ---------------------------------------------------------------------------

  localparam real CYCLE_NS = SAMPLE_NS / 4.0;
  localparam int  CAPTURE_OFFSET_REG = 'h1034;

  // Capture offset changes reported since the baseline burst, in sys_clk cycles, and the time from the
  // replay start at the pins of port A to the receive pins of capture sample 0 in the baseline
  int      offset_reported [2];
  realtime offset_anchor [2];

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  // Receive sample of a port whose start at the pins lies nearest a time
  function automatic int nearest_rx_sample(input int port, input realtime when);
    int newest;
    newest = board.u_conv.rx_count[port] - 1;
    return newest - int'($floor((board.u_conv.rx_time(port, newest) - when) / SAMPLE_NS + 0.5));
  endfunction

  // Stop the reference, optionally moving the forwarded clock of port A with it, and wait for the
  // relock
  task automatic offset_stop(input int periods, input real step_a_ns);
    reference_stop_periods = periods;
    if (step_a_ns > 0.0) begin
      note($sformatf("forwarded clock of port A moved %0.3f ns later during the stop", step_a_ns));
      board.u_conv.step_receive(0, step_a_ns);
    end
    reference_stop();
    wait (board.ref_skip == 0);
    #(2000.0);
  endtask

  // One burst that must be captured. The design's reported offset change predicts which receive sample
  // each port captures first, and every capture word must equal the model's capture moved to it.
  task automatic offset_burst(input string what, input bit baseline, input bit stops_flagged);
    int unsigned data [$];
    int unsigned status;
    int unsigned value;
    int          state;
    int          errors;
    int          shift [2];
    int          difference [2];
    bit          figures_moved;

    arm("none", state);
    check(state == STATE_CAPTURED && header_words[3] == 0 && header_words[12] == slots * SLOT_SAMPLES,
          $sformatf("%s: burst captured (state %0d), %0d samples", what, state, header_words[12]));
    note($sformatf("%s: capture phases %05h, alignment figures %08h %08h, offset changes %04h", what,
                   header_words[5], header_words[6], header_words[7], header_words[15]));

    // Report the offset change by register as in the header
    read_ok(CAPTURE_OFFSET_REG, value);
    check(value[31:16] == header_words[15][15:0],
          $sformatf("%s: offset changes by register %04h and in the header %04h agree", what, value[31:16],
                    header_words[15][15:0]));
    difference[0] = signed_byte(header_words[15][7:0]);
    difference[1] = signed_byte(header_words[15][15:8]);

    if (baseline) begin
      check(header_words[2][2] == 1'b0 && header_words[15] == 0,
            $sformatf("%s: first valid burst, offset-changed %0d and offset changes %04h clear", what,
                      header_words[2][2], header_words[15]));
      measure_lead();
      for (int port = 0; port < 2; port++) begin
        offset_reported[port] = 0;
        offset_anchor[port]   = board.u_conv.rx_time(port, play_start[port] + capture_lead[port]) - monitor_start[0];
      end
      valid_header = header_words;
      return;
    end

    // offset-changed must be set exactly when a figure or a measured offset moved
    figures_moved = header_words[5] != valid_header[5] || header_words[6] != valid_header[6] ||
                    header_words[7] != valid_header[7] || difference[0] != 0 || difference[1] != 0;
    check(header_words[2][2] == figures_moved,
          $sformatf("%s: offset-changed %0d, figures or offsets moved %0d, port A %0d samples %0d cycles, port B %0d samples %0d cycles",
                    what, header_words[2][2], figures_moved, difference[0] >>> 2, difference[0] & 3,
                    difference[1] >>> 2, difference[1] & 3));
    if (stops_flagged)
      check(header_words[2][2] && header_words[5][19:16] != valid_header[5][19:16],
            $sformatf("%s: stop count moved from %0d to %0d and offset-changed set", what, valid_header[5][19:16],
                      header_words[5][19:16]));

    // Predict the first captured receive sample of each port from the replay start and the reported offset
    for (int port = 0; port < 2; port++) begin
      realtime when;
      int      first;
      realtime miss;
      offset_reported[port] += difference[port];
      when  = monitor_start[0] + offset_anchor[port] + offset_reported[port] * CYCLE_NS;
      first = nearest_rx_sample(port, when);
      miss  = board.u_conv.rx_time(port, first) - when;
      check(miss < 1.5 * CYCLE_NS && miss > -1.5 * CYCLE_NS,
            $sformatf("%s: port %s capture sample 0 predicted as receive sample %0d, %0.3f ns from its pins", what,
                      port == 0 ? "A" : "B", first, miss));
      shift[port] = first - play_start[port] - capture_lead[port];
    end

    // Compare every capture word with the model's capture moved by exactly the predicted samples
    memory_read(1'b1, CAPTURE_BASE, 2 * slots * SLOT_SAMPLES, data, status);
    errors = 0;
    for (int index = 0; index < 2 * slots * SLOT_SAMPLES; index++)
      if (index >= data.size() || data[index] != moved_capture(index, shift)) begin
        if (errors < 4)
          note($sformatf("capture word %0d: %08h, expected %08h", index, index < data.size() ? data[index] : 0,
                         moved_capture(index, shift)));
        errors++;
      end
    check(status == STATUS_OK && errors == 0,
          $sformatf("%s: %0d capture words equal capture.hex moved by the predicted %0d samples on port A and %0d on port B (%0d differ)",
                    what, 2 * slots * SLOT_SAMPLES, shift[0], shift[1], errors));

    // Find the actual move when the prediction failed, to tell a wrong report from a wrong capture
    if (errors != 0 && data.size() == 2 * slots * SLOT_SAMPLES)
      for (int port = 0; port < 2; port++)
        for (int trial = -3; trial <= 3; trial++) begin
          int moved [2];
          bit same;
          moved       = shift;
          moved[port] = trial;
          same        = 1'b1;
          for (int sample = 0; sample < slots * SLOT_SAMPLES && same; sample++)
            if (data[2 * sample + port] != moved_capture(2 * sample + port, moved)) same = 1'b0;
          if (same) note($sformatf("%s: port %0d capture moved by %0d samples", what, port, trial));
        end

    for (int port = 0; port < 2; port++)
      capture_lead[port] += shift[port];
    valid_header = header_words;
  endtask

  task automatic offset_phase();
    load_burst(0);
    load_tones();
    modulate(1'b0);
    offset_burst("offset baseline", 1'b1, 1'b0);
    if (!lead_known) return;

    // A stop of 37 periods moves the framing one word clock later against the converter. Port A's
    // forwarded clock moves seven word clocks later with it, so port A sees its arrivals six word clocks
    // later, which is two phases and more than a sample, and port B one earlier.
    offset_stop(37, 7.0 * CYCLE_NS);
    relock("stop with the forwarded clock moved");
    load_tones();
    modulate(1'b0);
    offset_burst("after the forwarded clock moved", 1'b0, 1'b0);

    // Four stops of 36 periods leave every phase as it was, and only the stop count can show them
    for (int stop = 0; stop < 4; stop++) begin
      offset_stop(36, 0.0);
      #(20000.0);
    end
    relock("four reference stops");
    load_tones();
    modulate(1'b0);
    offset_burst("after four reference stops", 1'b0, 1'b1);
  endtask
