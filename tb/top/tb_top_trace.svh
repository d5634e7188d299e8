// Trace capture and host port error phases

  localparam int PROBE_SEL           = 'h0038;
  localparam int TRACE_CTRL          = 'h2000;
  localparam int TRACE_CONFIG        = 'h2004;
  localparam int TRACE_PRE           = 'h2008;
  localparam int TRACE_MASK          = 'h200C;
  localparam int TRACE_STATUS        = 'h201C;

  localparam int unsigned STATUS_BAD_OPCODE   = 32'(ST_BAD_OPCODE);
  localparam int unsigned STATUS_BAD_ARGUMENT = 32'(ST_BAD_ARGUMENT);
  localparam int unsigned STATUS_MEMORY_DOWN  = 32'(ST_MEMORY_DOWN);
  localparam int unsigned STATUS_TRACE_BUSY   = 32'(ST_TRACE_BUSY);

  localparam int TRIGGER_ALWAYS  = 0;
  localparam int TRIGGER_MATCH   = 1;
  localparam int TRIGGER_DIFFER  = 2;
  localparam int TRIGGER_COMMAND = 3;
  localparam int TRIGGER_DONE    = 4;
  localparam int TRIGGER_ABORT   = 5;
  localparam int TRIGGER_STALL   = 6;

  // ---------------------------------------------------------------------------
  // Probe bus record
  // ---------------------------------------------------------------------------

  // Keep the probe word and the trigger inputs of every core clock, indexed by a copy of the trace time
  // counter, and the clocks of the trace commands on the APB. The reference model of the trace unit works
  // from this record.
  localparam int HISTORY = 65536;

  logic [35:0] probe_history [HISTORY];
  logic [4:0]  flag_history [HISTORY];
  longint      trace_clock;
  longint      trace_arm_clock;
  longint      trace_stop_clock;
  longint      trace_now_clocks [$];

  function automatic int history_slot(input longint clock);
    return int'(clock % longint'(HISTORY));
  endfunction

  initial begin
    trace_clock      = 0;
    trace_arm_clock  = -1;
    trace_stop_clock = -1;
  end

  always @(posedge board.dut.core_clk) begin
    probe_history[history_slot(trace_clock)] = board.dut.core_probe;
    flag_history[history_slot(trace_clock)]  = {board.dut.event_stall, board.dut.core_abort, board.dut.event_done,
                                                  board.dut.event_command, board.dut.core_root_ce};
    if (board.dut.apb_psel_trace && board.dut.apb_penable && board.dut.apb_pwrite && board.dut.apb_paddr[7:0] == 8'h00) begin
      if (board.dut.apb_pwdata[0]) begin
        trace_arm_clock  = trace_clock;
        trace_stop_clock = -1;
        trace_now_clocks.delete();
      end else if (board.dut.apb_pwdata[1]) begin
        if (trace_stop_clock < 0) trace_stop_clock = trace_clock;
      end else if (board.dut.apb_pwdata[2]) begin
        trace_now_clocks.push_back(trace_clock);
      end
    end
    if (!board.dut.core_rst_n) begin
      trace_clock     = 0;
      trace_arm_clock = -1;
    end else
      trace_clock++;
  end

  // ---------------------------------------------------------------------------
  // Trace reference model
  // ---------------------------------------------------------------------------

  int          trace_select;
  bit          trace_enabled_only;
  int          trace_pre;
  logic [35:0] trace_mask;
  logic [35:0] trace_value;

  // Model outcome of the last arm
  bit     model_stopped;
  bit     model_triggered;
  int     model_count;
  int     model_trigger_index;
  longint model_trigger_time;
  longint model_times [$];

  // Replay the capture from the arm on: the unit stores from the clock after the arm write, each entry two
  // clocks old, fills the pre-trigger part, then waits for the condition or a trigger now written while it
  // waits, and stops after the rest of the ring or at the stop write.
  task automatic trace_model();
    longint stored [$];
    int     held;
    int     trigger_entry;
    int     post_left;
    bit     host_pending;
    bit     running;

    running         = trace_arm_clock >= 0;
    model_triggered = 1'b0;
    host_pending    = 1'b0;
    post_left       = 0;
    trigger_entry   = 0;
    model_trigger_time = 0;
    for (longint clock = trace_arm_clock + 1; running && clock < trace_clock; clock++) begin
      logic [35:0] word;
      logic [4:0]  flags;
      bit          waiting;
      bit          condition;
      if (trace_stop_clock >= 0 && clock >= trace_stop_clock) begin
        running = 1'b0;
        break;
      end
      waiting = !model_triggered && stored.size() >= trace_pre;
      foreach (trace_now_clocks[index])
        if (trace_now_clocks[index] == clock && waiting) host_pending = 1'b1;
      word  = probe_history[history_slot(clock - 2)];
      flags = flag_history[history_slot(clock - 2)];
      if (trace_enabled_only && !flags[0]) continue;
      case (trace_select)
        TRIGGER_ALWAYS:  condition = 1'b1;
        TRIGGER_MATCH:   condition = (word & trace_mask) == (trace_value & trace_mask);
        TRIGGER_DIFFER:  condition = (word & trace_mask) != (trace_value & trace_mask);
        TRIGGER_COMMAND: condition = flags[1];
        TRIGGER_DONE:    condition = flags[2];
        TRIGGER_ABORT:   condition = flags[3];
        TRIGGER_STALL:   condition = flags[4];
        default:         condition = 1'b0;
      endcase
      if (waiting && (condition || host_pending)) begin
        model_triggered    = 1'b1;
        trigger_entry      = stored.size();
        model_trigger_time = clock - 2;
        post_left          = TRACE_DEPTH - trace_pre - 1;
        if (post_left == 0) running = 1'b0;
      end else if (model_triggered) begin
        post_left--;
        if (post_left == 0) running = 1'b0;
      end
      stored.push_back(clock - 2);
    end
    model_stopped = !running;

    // Keep the newest ring's worth, oldest first
    held = stored.size() < TRACE_DEPTH ? stored.size() : TRACE_DEPTH;
    model_times.delete();
    for (int index = stored.size() - held; index < stored.size(); index++)
      model_times.push_back(stored[index]);
    model_count         = held;
    model_trigger_index = trigger_entry - (stored.size() - held);
  endtask

  // ---------------------------------------------------------------------------
  // Trace access
  // ---------------------------------------------------------------------------

  task automatic trace_fetch(input int first, input int number, input bit payload, output logic [35:0] entries [$],
                             output int unsigned status, output int unsigned items);
    host_take();
    board.u_host.trace_read(first, number, int'(payload), packet_tag, entries, status, items);
    host_busy = 1'b0;
  endtask

  // Set the trigger, the pre-trigger depth and the match words, then arm
  task automatic trace_arm(input int select, input bit enabled_only, input int pre, input logic [35:0] mask,
                           input logic [35:0] value);
    int unsigned status;
    int unsigned items;
    int unsigned words [$];
    trace_select       = select;
    trace_enabled_only = enabled_only;
    trace_pre          = pre;
    trace_mask         = mask;
    trace_value        = value;
    write_ok(TRACE_CONFIG, {23'd0, enabled_only, 5'd0, 3'(select)});
    write_ok(TRACE_PRE, pre);

    // mask and value in one four-register packet
    words = {mask[31:0], 32'(mask[35:32]), value[31:0], 32'(value[35:32])};
    host_take();
    board.u_host.reg_write(TRACE_MASK, words, packet_tag, status, items);
    host_busy = 1'b0;
    if (status != STATUS_OK || items != 4)
      check(0, $sformatf("trace mask and value written, status %0d, %0d registers", status, items));
    write_ok(TRACE_CTRL, 1);
  endtask

  // Poll TRACE_STATUS until the state, and the triggered bit if asked, are reached
  task automatic trace_wait(input int wanted, input bit need_trigger, input real timeout_us, input string what);
    int unsigned value;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline) begin
      read_ok(TRACE_STATUS, value);
      if (value[1:0] == 2'(wanted) && (!need_trigger || value[4])) return;
      #(1000.0);
    end
    check(0, $sformatf("%s: trace state %0d reached within %0.0f us (status %02h)", what, wanted, timeout_us, value));
  endtask

  // Compare the registers and three windows of entries (oldest, around the trigger, newest) with the model
  task automatic trace_compare(input string what);
    int unsigned data [$];
    int unsigned status;
    int unsigned items;
    logic [35:0] entries [$];
    longint      time_stamp;
    int          windows [3][2];
    int          wrong;
    int          compared;

    trace_model();
    host_take();
    board.u_host.reg_read(TRACE_STATUS, 5, packet_tag, data, status, items);
    host_busy = 1'b0;
    time_stamp = longint'({data[4][15:0], data[3]});
    check(status == STATUS_OK && items == 5 && data[0][1:0] == 2'd0 && model_stopped &&
          data[0][4] == model_triggered && data[1] == model_count,
          $sformatf("%s: trace stopped, triggered %0d, %0d entries held (model %0d, %0d)", what, data[0][4],
                    data[1], model_triggered, model_count));
    if (model_triggered)
      check(data[2] == model_trigger_index && time_stamp == model_trigger_time,
            $sformatf("%s: trigger entry %0d at time %0d (model %0d at %0d)", what, data[2], time_stamp,
                      model_trigger_index, model_trigger_time));
    if (data[1] != model_count || model_count == 0) return;

    windows[0] = '{0, 16};
    windows[1] = '{model_trigger_index - 16, model_trigger_index + 48};
    windows[2] = '{model_count - 16, model_count};
    wrong    = 0;
    compared = 0;
    for (int window = 0; window < 3; window++) begin
      int first;
      int last;
      first = windows[window][0] < 0 ? 0 : windows[window][0];
      last  = windows[window][1] > model_count ? model_count : windows[window][1];
      if (last <= first) continue;
      trace_fetch(first, last - first, 1'b1, entries, status, items);
      if (status != STATUS_OK || items != 32'(last - first) || entries.size() != last - first) begin
        check(0, $sformatf("%s: trace read of entries %0d to %0d, status %0d, %0d entries", what, first, last - 1,
                           status, items));
        return;
      end
      for (int index = first; index < last; index++) begin
        logic [35:0] expected;
        expected = probe_history[history_slot(model_times[index])];
        compared++;
        if (entries[index - first] !== expected) begin
          if (wrong < 4)
            note($sformatf("%s: trace entry %0d is %09h, probe at time %0d was %09h", what, index,
                           entries[index - first], model_times[index], expected));
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d trace entries equal the probe bus at their times (%0d differ)", what,
                                compared, wrong));
  endtask

  // ---------------------------------------------------------------------------
  // Trace phase
  // ---------------------------------------------------------------------------

  // Hold the core's tone FIFO empty until the core has stalled for a number of clocks on a tone read. The
  // FIFO keeps its words, so the step goes on unchanged afterwards. The low flag is held with the empty
  // flag, as a real FIFO shows them, because the root enable decides from it after an enabled cycle.
  task automatic hold_tones_empty(input int clocks);
    int stalled = 0;
    int waited  = 0;
    @(posedge board.dut.core_clk);
    force board.dut.mem_a_core_rd_empty = 1'b1;
    force board.dut.mem_a_core_rd_low = 1'b1;
    while (stalled < clocks && waited < 50000) begin
      @(posedge board.dut.core_clk);
      if (board.dut.event_stall) stalled++;
      waited++;
    end
    release board.dut.mem_a_core_rd_empty;
    release board.dut.mem_a_core_rd_low;
    note($sformatf("tone FIFO held empty for %0d core clocks, %0d of them stalled", waited, stalled));
  endtask

  // Core output words before each clock of the record, counted from the modulate command of the phase
  int out_words;
  int out_word_history [HISTORY];

  always @(posedge board.dut.core_clk) begin
    out_word_history[history_slot(trace_clock)] = out_words;
    if (board.dut.core_out_wr && board.dut.core_root_ce && !board.dut.core_abort) out_words++;
  end

  task automatic trace_registers();
    int unsigned value;
    int unsigned status;
    int unsigned items;
    int unsigned data [$];

    // reset values, and unused bits that read as zero
    host_take();
    board.u_host.reg_read(TRACE_CONFIG, 11, packet_tag, data, status, items);
    host_busy = 1'b0;
    check(status == STATUS_OK && items == 11 && data[0] == 0 && data[1] == 6144 && data[2] == 0 && data[3] == 0 &&
          data[4] == 0 && data[5] == 0 && data[6] == 0 && data[7] == 0 && data[8] == 0 && data[9] == 0 &&
          data[10] == 0,
          $sformatf("trace registers at their reset values, TRACE_PRE %0d", data.size() > 1 ? data[1] : 0));
    write_ok(TRACE_CONFIG, 32'hFFFF_FFFF);
    read_ok(TRACE_CONFIG, value);
    check(value == 32'h0000_0107, $sformatf("TRACE_CONFIG keeps bits 8 and 2:0, reads %08h", value));
    write_ok(TRACE_PRE, 32'hFFFF_C000 | 100);
    read_ok(TRACE_PRE, value);
    check(value == 100, $sformatf("TRACE_PRE keeps bits 13:0, reads %0d", value));
    data = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1234_5678, 32'hFFFF_FFF5};
    host_take();
    board.u_host.reg_write(TRACE_MASK, data, packet_tag, status, items);
    board.u_host.reg_read(TRACE_MASK, 4, packet_tag, data, status, items);
    host_busy = 1'b0;
    check(status == STATUS_OK && items == 4 && data[0] == 32'hFFFF_FFFF && data[1] == 32'hF &&
          data[2] == 32'h1234_5678 && data[3] == 32'h5,
          $sformatf("mask and value written and read in four-register packets: %08h %08h %08h %08h", data[0],
                    data[1], data[2], data[3]));
    host_take();
    board.u_host.reg_read('h2030, 2, packet_tag, data, status, items);
    host_busy = 1'b0;
    check(status == STATUS_OK && data.size() == 2 && data[0] == 0 && data[1] == 0,
          $sformatf("trace block addresses without a register read as zero, status %0d", status));
  endtask

  // Trace read packets with arguments that break the rules, and reads at the edges of the capture
  task automatic trace_arguments(input int held);
    int unsigned status;
    int unsigned items;
    int unsigned echo;
    int unsigned header;
    logic [35:0] entries [$];
    bit          ok;

    trace_fetch(held - 1, 1, 1'b1, entries, status, items);
    check(status == STATUS_OK && items == 1, $sformatf("trace read of the newest entry %0d, status %0d", held - 1,
                                                      status));
    trace_fetch(held - 1, 2, 1'b0, entries, status, items);
    check(status == STATUS_BAD_ARGUMENT && items == 0,
          $sformatf("trace read past TRACE_COUNT %0d refused, status %0d", held, status));
    trace_fetch(0, 0, 1'b0, entries, status, items);
    check(status == STATUS_BAD_ARGUMENT, $sformatf("trace read of no entries refused, status %0d", status));
    trace_fetch(32'h4000, 1, 1'b0, entries, status, items);
    check(status == STATUS_BAD_ARGUMENT, $sformatf("trace read from entry 16384 refused, status %0d", status));
    trace_fetch(0, 32'h0001_0001, 1'b0, entries, status, items);
    check(status == STATUS_BAD_ARGUMENT, $sformatf("trace read with bits 31:16 of the number set refused, status %0d",
                                                   status));
    trace_fetch(TRACE_DEPTH - 8, 9, 1'b0, entries, status, items);
    check(status == STATUS_BAD_ARGUMENT, $sformatf("trace read past entry 12,287 refused, status %0d", status));

    // count field of the header set
    host_take();
    header = {OP_TRACE_READ, 8'(packet_tag), 16'd1};
    board.u_host.send(header);
    board.u_host.send(0);
    board.u_host.send(1);
    board.u_host.receive(echo, ok);
    board.u_host.finish_status(status, items);
    host_busy = 1'b0;
    check(echo == header && status == STATUS_BAD_ARGUMENT,
          $sformatf("trace read with a header count refused, status %0d", status));
  endtask

  task automatic trace_phase();
    int unsigned value;
    int unsigned status;
    int unsigned items;
    int unsigned data [$];
    logic [35:0] entries [$];
    logic [35:0] word;
    int          state;
    int unsigned sequencer;
    int          index;
    int          wrong;
    int          first_word;
    int          compared;

    note("trace capture through the host port");
    if (slots == 0) begin
      load_burst(0);
      load_tones();
    end
    trace_registers();

    // Start a modulate step for probe traffic, triggering on the accepted command
    for (int register = 0; register < reg_count; register++)
      write_ok(reg_address[register], reg_value[register]);
    write_ok(BURST_SLOTS, slots);
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(PROBE_SEL, 0);
    trace_arm(TRIGGER_COMMAND, 1'b0, 16, '0, '0);
    trace_wait(2, 1'b0, 50.0, "command trigger");
    out_words    = 0;
    probe_index  = 0;
    probe_errors = 0;
    probe_cancel = 1'b0;
    write_ok(SEQ_CTRL, CMD_MODULATE);
    trace_wait(3, 1'b1, 50.0, "command trigger");
    write_ok(TRACE_CTRL, 2);
    trace_compare("command trigger, stopped");

    // Probe differs from the word it holds now, no pre-trigger part
    word = probe_history[history_slot(trace_clock - 1)];
    trace_arm(TRIGGER_DIFFER, 1'b0, 0, {36{1'b1}}, word);
    trace_wait(3, 1'b1, 50.0, "differ trigger");
    write_ok(TRACE_CTRL, 2);
    trace_compare("differ trigger, stopped");

    // Stall held on the tone FIFO
    trace_arm(TRIGGER_STALL, 1'b0, 64, '0, '0);
    trace_wait(2, 1'b0, 50.0, "stall trigger");
    hold_tones_empty(200);
    trace_wait(3, 1'b1, 50.0, "stall trigger");
    write_ok(TRACE_CTRL, 2);
    trace_compare("stall trigger, stopped");

    // Trigger now, refused while filling and taken while waiting for a step done that never comes. The wait
    // is long enough for the ring to wrap.
    trace_arm(TRIGGER_DONE, 1'b0, 12000, '0, '0);
    trace_fetch(0, 4, 1'b1, entries, status, items);
    check(status == STATUS_TRACE_BUSY && items == 0 && entries.size() == 4 && entries[0] == 0 && entries[3] == 0,
          $sformatf("trace read while filling ends with TRACE_BUSY and zero entries, status %0d", status));
    write_ok(TRACE_CTRL, 4);
    read_ok(TRACE_STATUS, value);
    check(value[1:0] == 2'd1 && !value[4], $sformatf("trigger now while filling is not taken, status %02h", value));
    trace_wait(2, 1'b0, 400.0, "host trigger");
    #(25000.0);
    read_ok(TRACE_STATUS, value);
    check(value[1:0] == 2'd2 && !value[4], $sformatf("no step done while the modulate step runs, status %02h", value));
    write_ok(TRACE_CTRL, 4);
    trace_wait(0, 1'b1, 100.0, "host trigger");
    trace_compare("host trigger, ring wrapped");

    // First core output word after the pre-trigger part, on the output probe
    write_ok(PROBE_SEL, 1);
    trace_arm(TRIGGER_MATCH, 1'b0, 256, 36'h1_0000_0000, 36'h1_0000_0000);
    trace_wait(0, 1'b1, 1000.0, "output match");
    trace_compare("output match");
    if (model_triggered) begin
      trace_fetch(model_trigger_index, 64, 1'b1, entries, status, items);
      first_word = out_word_history[history_slot(model_trigger_time)];
      wrong      = 0;
      compared   = 0;
      for (int entry = 0; entry < entries.size(); entry++) begin
        longint at;
        at = model_times[model_trigger_index + entry];
        if (entries[entry][32] && flag_history[history_slot(at)][0]) begin
          index = out_word_history[history_slot(at)];
          if (entries[entry][31:0] != tx_words[index]) wrong++;
          compared++;
        end
      end
      check(status == STATUS_OK && entries[0][32] && compared > 8 && wrong == 0,
            $sformatf("output match: trace holds transmit words %0d on in tx.hex order, %0d compared, %0d differ",
                      first_word, compared, wrong));
    end
    trace_arguments(TRACE_DEPTH);

    // Every clock in which the core is enabled, across a stall, with the largest pre-trigger depth
    trace_arm(TRIGGER_ALWAYS, 1'b1, TRACE_DEPTH - 1, '0, '0);
    #(20000.0);
    hold_tones_empty(300);
    trace_wait(0, 1'b1, 400.0, "enabled clocks");
    trace_compare("enabled clocks only, pre-trigger depth 12,287");
    if (model_times.size() != 0) begin
      longint span;
      int     stalled;
      span    = model_times[model_times.size() - 1] - model_times[0] + 1;
      stalled = 0;
      for (longint clock = model_times[0]; clock <= model_times[model_times.size() - 1]; clock++)
        if (!flag_history[history_slot(clock)][0]) stalled++;
      check(stalled >= 100 && span - longint'(stalled) == longint'(model_times.size()),
            $sformatf("enabled clocks only: %0d entries span %0d core clocks, %0d of them stalled",
                      model_times.size(), span, stalled));
    end

    // Core abort
    write_ok(PROBE_SEL, 0);
    trace_arm(TRIGGER_ABORT, 1'b0, 32, '0, '0);
    trace_wait(2, 1'b0, 50.0, "abort trigger");
    write_ok(SEQ_CTRL, CMD_ABORT);
    trace_wait(3, 1'b1, 50.0, "abort trigger");
    write_ok(TRACE_CTRL, 2);
    trace_compare("abort trigger, stopped");
    wait_core_idle(500.0, "abort of the traced modulate step");
    wait_state(1 << STATE_IDLE, 200.0, "abort of the traced modulate step", state);
    write_ok(ROOT_EVENTS, 'hF);
    write_ok(SEQ_EVENTS, 'h3FF);
    trace_arguments(model_count);

    // Core clock reset in the middle of a trace read, with a second modulate step running
    write_ok(SEQ_CTRL, CMD_MODULATE);
    wait_state(1 << int'(SEQ_MODULATE), 50.0, "second traced modulate step", state);
    note("core clock reset in the middle of a trace read and of a modulate step");
    fork
      trace_fetch(0, model_count, 1'b1, entries, status, items);
      begin
        #(2000.0);
        domain_reset("core", 300.0);
      end
    join
    wrong = 0;
    for (int entry = 0; entry < entries.size(); entry++)
      if (entry < int'(items) ? entries[entry] !== probe_history[history_slot(model_times[entry])]
                              : entries[entry] != 0)
        wrong++;
    check(status == STATUS_TRACE_BUSY && items > 0 && int'(items) < model_count && entries.size() == model_count &&
          wrong == 0,
          $sformatf("trace read cut by a core clock reset: TRACE_BUSY after %0d of %0d entries, the rest zero, %0d wrong",
                    items, model_count, wrong));
    wait_core_idle(100.0, "core clock reset");
    host_take();
    board.u_host.reg_read(TRACE_CONFIG, 11, packet_tag, data, status, items);
    host_busy = 1'b0;
    check(status == STATUS_OK && data[0] == 0 && data[1] == 6144 && data[6] == 0 && data[7] == 0 && data[9] == 0 &&
          data[10] == 0,
          $sformatf("core clock reset clears the trace unit: status %02h, %0d entries, time %0d", data[6], data[7],
                    data[9]));
    read_ok(SEQ_EVENTS, value);
    read_ok(SEQ_STATUS, sequencer);
    check(value[EV_CORE_RESET] && sequencer[3:0] == 4'(STATE_IDLE),
          $sformatf("core clock reset ended the modulate step: events %03h, sequencer state %0d", value,
                    sequencer[3:0]));
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(ROOT_EVENTS, 'hF);

    // Core clock reset during a 64-register read
    fork
      begin
        host_take();
        board.u_host.reg_read(TRACE_CTRL, 64, packet_tag, data, status, items);
        host_busy = 1'b0;
      end
      begin
        #(3000.0);
        domain_reset("core", 300.0);
      end
    join
    check(status == STATUS_BUS && items > 0 && items < 64 && data.size() == 64,
          $sformatf("core clock reset during a 64-register read: BUS_DOWN after %0d registers, status %0d", items,
                    status));
    wait_core_idle(100.0, "second core clock reset");
  endtask

  // ---------------------------------------------------------------------------
  // Host port error phase
  // ---------------------------------------------------------------------------

  localparam int SCRATCH_BASE = 'h400000;

  // Collect one response: the echo, a given number of payload words and the status word
  task automatic collect(input int payload, output int unsigned echo, output int unsigned data [$],
                         output int unsigned status, output int unsigned items);
    int unsigned word;
    bit          ok;
    board.u_host.receive(echo, ok);
    data.delete();
    for (int index = 0; index < payload; index++) begin
      board.u_host.receive(word, ok);
      data.push_back(word);
    end
    board.u_host.finish_status(status, items);
  endtask

  // Send raw packet words and collect the response
  task automatic raw_packet(input int unsigned words [$], input int payload, output int unsigned echo,
                            output int unsigned data [$], output int unsigned status, output int unsigned items);
    host_take();
    foreach (words[index]) board.u_host.send(words[index]);
    collect(payload, echo, data, status, items);
    host_busy = 1'b0;
  endtask

  // A raw packet that must be refused with BAD_ARGUMENT and no payload, followed in the same stream by a
  // read of SHELL_ID that must answer normally
  task automatic refused_packet(input int unsigned words [$], input string what);
    int unsigned echo;
    int unsigned read_echo;
    int unsigned data [$];
    int unsigned status;
    int unsigned items;
    int unsigned read_status;
    int unsigned read_items;
    int unsigned next_header;
    host_take();
    next_header = {OP_REG_READ, 8'(packet_tag), 16'd1};
    foreach (words[index]) board.u_host.send(words[index]);
    board.u_host.send(next_header);
    board.u_host.send(SHELL_ID);
    collect(0, echo, data, status, items);
    collect(1, read_echo, data, read_status, read_items);
    host_busy = 1'b0;
    check(echo == words[0] && status == STATUS_BAD_ARGUMENT && items == 0 && read_echo == next_header &&
          read_status == STATUS_OK && data[0] == SHELL_ID_VALUE,
          $sformatf("%s: BAD_ARGUMENT without payload, status %0d, then the next packet answers", what, status));
  endtask

  task automatic host_packets();
    int unsigned header;
    int unsigned echo;
    int unsigned data [$];
    int unsigned pattern [$];
    int unsigned status;
    int unsigned items;
    int unsigned value;
    int unsigned kept;
    logic [7:0]  opcodes [3];
    int          holes [5];

    // Unknown opcodes are echoed with BAD_OPCODE, and the next word is a header again
    opcodes = '{8'h00, 8'h06, 8'hFF};
    foreach (opcodes[index]) begin
      logic [7:0] opcode;
      int unsigned read_echo;
      int unsigned read_status;
      int unsigned read_items;
      opcode = opcodes[index];
      host_take();
      header = {opcode, 8'(packet_tag), 16'h1234};
      board.u_host.send(header);
      board.u_host.send({OP_REG_READ, 8'(packet_tag), 16'd1});
      board.u_host.send(SHELL_ID);
      collect(0, echo, data, status, items);
      collect(1, read_echo, data, read_status, read_items);
      host_busy = 1'b0;
      check(echo == header && status == STATUS_BAD_OPCODE && items == 0 && read_status == STATUS_OK &&
            data[0] == SHELL_ID_VALUE,
            $sformatf("opcode %02h echoed with BAD_OPCODE (status %0d), the next word read as a header", opcode,
                      status));
    end

    // Register packets that break the address and count rules
    refused_packet('{{OP_REG_READ, 8'd1, 16'd1}, 32'h0000_1002}, "register read at an unaligned address");
    refused_packet('{{OP_REG_READ, 8'd2, 16'd1}, 32'h0001_1000}, "register read with address bits 31:16 set");
    refused_packet('{{OP_REG_READ, 8'd3, 16'd0}, 32'h0000_1000}, "register read of no registers");
    refused_packet('{{OP_REG_READ, 8'd4, 16'd3}, 32'h0000_FFF8}, "register read past 0xFFFC");
    read_ok(CAPTURE_OFFSET, kept);
    refused_packet('{{OP_REG_WRITE, 8'd5, 16'd2}, 32'h0000_1016, 32'h155, 32'h2AA},
                   "register write at an unaligned address, two data words dropped");
    refused_packet('{{OP_REG_WRITE, 8'd6, 16'd0}, 32'h0000_1014}, "register write of no registers");
    refused_packet('{{OP_REG_WRITE, 8'd7, 16'd3}, 32'h0000_FFF8, 32'h1, 32'h2, 32'h3},
                   "register write past 0xFFFC, three data words dropped");
    read_ok(CAPTURE_OFFSET, value);
    check(value == kept, $sformatf("refused writes left CAPTURE_OFFSET at %0d (reads %0d)", kept, value));

    // Addresses that no block decodes end with SLAVE_ERROR and read zero
    holes = '{'h1600, 'h1FFC, 'h2200, 'h3000, 'hFFFC};
    foreach (holes[index]) begin
      int address;
      address = holes[index];
      reg_read(address, value, status);
      check(status == STATUS_SLAVE && value == 0,
            $sformatf("read of unmapped address %04h: SLAVE_ERROR and zero (status %0d, %08h)", address, status,
                      value));
    end
    host_take();
    board.u_host.reg_read('h15F8, 4, packet_tag, data, status, items);
    host_busy = 1'b0;
    check(status == STATUS_SLAVE && items == 2 && data.size() == 4 && data[0] == 0 && data[1] == 0 &&
          data[2] == 0 && data[3] == 0,
          $sformatf("four-register read from 15F8 into the hole: %0d transferred, status %0d", items, status));
    pattern = {32'h1, 32'h2, 32'h3, 32'h4};
    host_take();
    board.u_host.reg_write('h21F8, pattern, packet_tag, status, items);
    host_busy = 1'b0;
    check(status == STATUS_SLAVE && items == 2,
          $sformatf("four-register write from 21F8 past the root block: %0d transferred, status %0d", items,
                    status));

    // Memory packets that break the address and length rules
    pattern.delete();
    for (int index = 0; index < 8; index++) pattern.push_back(32'hC0FF_EE00 + 32'(index));
    memory_write(1'b1, SCRATCH_BASE, pattern, status);
    check(status == STATUS_OK, $sformatf("eight words written to SDRAM B, status %0d", status));
    refused_packet('{{OP_MEM_READ, 8'd8, 16'd0}, {1'b0, 8'h01, 23'h000100}, 32'd4},
                   "memory read with address bits 30:23 set");
    refused_packet('{{OP_MEM_READ, 8'd9, 16'd0}, 32'h0, 32'd0}, "memory read of length zero");
    refused_packet('{{OP_MEM_READ, 8'd10, 16'd0}, 32'h0, 32'h0100_0004}, "memory read with length bits 31:24 set");
    refused_packet('{{OP_MEM_READ, 8'd11, 16'd0}, {1'b1, 8'h00, 23'h7FFFFE}, 32'd3}, "memory read past 0x7FFFFF");
    refused_packet('{{OP_MEM_READ, 8'd12, 16'd1}, 32'h0, 32'd4}, "memory read with a header count");
    refused_packet('{{OP_MEM_WRITE, 8'd13, 16'd0}, {1'b1, 8'h80, 23'(SCRATCH_BASE)}, 32'd4, 32'h1, 32'h2, 32'h3,
                     32'h4}, "memory write with address bits 30:23 set, four data words dropped");
    refused_packet('{{OP_MEM_WRITE, 8'd14, 16'd0}, {1'b1, 8'h00, 23'(SCRATCH_BASE)}, 32'd0},
                   "memory write of length zero");
    memory_read(1'b1, SCRATCH_BASE, 8, data, status);
    check(status == STATUS_OK && data == pattern, "refused memory writes left SDRAM B unchanged");
    memory_read(1'b1, 'h7FFFFE, 2, data, status);
    check(status == STATUS_OK && data.size() == 2, $sformatf("memory read of the last two words, status %0d",
                                                             status));
  endtask

  // Memory packets while sys_clk is held in reset, and a reset in the middle of a long read
  task automatic memory_down();
    int unsigned header;
    int unsigned echo;
    int unsigned data [$];
    int unsigned pattern [$];
    int unsigned status;
    int unsigned items;
    int unsigned value;
    int          wrong;
    realtime     deadline;

    note("memory packets across sys_clk resets");

    // Reset sys_clk in the middle of a 2048-word write, and send more memory packets while it lasts
    for (int index = 0; index < 2048; index++) pattern.push_back(32'hA500_0000 + 32'(index));
    fork
      begin
        host_take();
        board.u_host.mem_write(1'b1, SCRATCH_BASE, pattern, packet_tag, status, items);
        check(status == STATUS_MEMORY_DOWN && items > 0 && items < 2048,
              $sformatf("sys_clk reset during a 2048-word write: MEMORY_DOWN after %0d words, status %0d", items,
                        status));
        board.u_host.mem_read(1'b1, SCRATCH_BASE, 16, packet_tag, data, status, items);
        host_busy = 1'b0;
        wrong = 0;
        foreach (data[index]) if (data[index] != 0) wrong++;
        check(status == STATUS_MEMORY_DOWN && data.size() == 16 && wrong == 0 && items == 0,
              $sformatf("memory read in a sys_clk reset: MEMORY_DOWN, 16 zero words (status %0d, %0d not zero)",
                        status, wrong));
        pattern = {32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8};
        host_take();
        board.u_host.mem_write(1'b0, SCRATCH_BASE, pattern, packet_tag, status, items);
        host_busy = 1'b0;
        check(status == STATUS_MEMORY_DOWN && items == 0,
              $sformatf("memory write in a sys_clk reset: MEMORY_DOWN, %0d words taken", items));
        read_ok(CORE_ID, value);
        check(value == 32'h5C1C_0001, "register read after the refused write data");
        check(!board.dut.sys_rst_n, "the packets above met the sys_clk reset");
      end
      begin
        #(8000.0);
        domain_reset("sys", 60000.0);
      end
    join

    // wait for the memories to come back
    deadline = $realtime + 100000.0;
    do begin
      #(2000.0);
      memory_read(1'b1, SCRATCH_BASE, 1, data, status);
    end while (status != STATUS_OK && $realtime < deadline);
    check(status == STATUS_OK, $sformatf("SDRAM B answers again after the reset, status %0d", status));
    read_ok(SEQ_EVENTS, value);
    check(value[EV_CONTENTS_LOST], $sformatf("SDRAM contents reported lost after the reset, events %03h", value));

    // Read 4096 words and reset sys_clk while they come back
    pattern.delete();
    for (int index = 0; index < 4096; index++) pattern.push_back(32'h5A00_0000 ^ 32'(index * 7));
    memory_write(1'b1, SCRATCH_BASE, pattern, status);
    check(status == STATUS_OK, $sformatf("4096 words written to SDRAM B, status %0d", status));
    host_take();
    header = {OP_MEM_READ, 8'(packet_tag), 16'd0};
    board.u_host.send(header);
    board.u_host.send({1'b1, 8'd0, 23'(SCRATCH_BASE)});
    board.u_host.send(4096);
    #(12000.0);
    domain_reset("sys", 500.0);
    collect(4096, echo, data, status, items);
    host_busy = 1'b0;
    wrong = 0;
    for (int index = 0; index < data.size(); index++)
      if (data[index] != (index < int'(items) ? pattern[index] : 0)) wrong++;
    check(echo == header && status == STATUS_MEMORY_DOWN && items > 0 && items < 4096 && data.size() == 4096 &&
          wrong == 0,
          $sformatf("sys_clk reset during a 4096-word read: MEMORY_DOWN after %0d words, the rest zero, %0d wrong",
                    items, wrong));
    wait_aligned(3000.0);
  endtask

  // Read a run of registers in one packet that must answer OK
  task automatic read_block(input int address, input int count, output int unsigned data [$]);
    int unsigned status;
    int unsigned items;
    host_take();
    board.u_host.reg_read(address, count, packet_tag, data, status, items);
    host_busy = 1'b0;
    if (status != STATUS_OK || items != 32'(count) || data.size() != count) begin
      check(0, $sformatf("read of %0d registers from %04h, status %0d, %0d transferred", count, address, status,
                         items));
      while (data.size() < count) data.push_back(32'hDEAD_BEEF);
    end
  endtask

  task automatic write_block(input int address, input int unsigned data [$]);
    int unsigned status;
    int unsigned items;
    host_take();
    board.u_host.reg_write(address, data, packet_tag, status, items);
    host_busy = 1'b0;
    if (status != STATUS_OK || items != 32'(data.size()))
      check(0, $sformatf("write of %0d registers from %04h, status %0d, %0d transferred", data.size(), address,
                         status, items));
  endtask

  // Shell and core registers after the sys_clk resets of this phase, which leave a known state
  task automatic register_map();
    int unsigned data [$];
    int unsigned kept [$];
    int unsigned fields [$];
    int unsigned value;
    int          counted_slots;
    int          counted_windows;
    bit          ok;

    note("register map after the sys_clk reset");

    // sequencer, and a command that IDLE does not take
    read_block(SHELL_ID, 6, data);
    check(data[0] == SHELL_ID_VALUE && data[1] == 0 && data[2][3:0] == 4'(STATE_IDLE) && data[2][10:8] == 3'b111 &&
          data[3][EV_CONTENTS_LOST] && data[4] == 4 && data[5] == 0,
          $sformatf("sequencer after the reset: status %08h, events %03h, BURST_SLOTS %0d, CAPTURE_OFFSET %0d",
                    data[2], data[3], data[4], data[5]));
    write_ok(SEQ_EVENTS, 'h3FF);
    write_ok(SEQ_CTRL, CMD_CANCEL);
    read_block(SEQ_STATUS, 2, data);
    check(data[0][3:0] == 4'(STATE_IDLE) && data[1] == 32'h1 << EV_COMMAND_REFUSED,
          $sformatf("cancel in IDLE ignored with command refused: state %0d, events %03h", data[0][3:0], data[1]));
    write_ok(SEQ_EVENTS, 'h3FF);

    // converter ports: one realignment counted since the reset, then the counters cleared
    for (int port = 0; port < 2; port++) begin
      int base;
      base = port == 0 ? 'h1100 : 'h1200;
      read_block(base, 7, data);
      check(data[0][0] && !data[0][1] && data[0][2] && data[1] == 0 && data[4][15:0] == 1 && data[6] == 0,
            $sformatf("port %s after the reset: status %03h, %0d realignments", port == 0 ? "A" : "B", data[0],
                      data[4][15:0]));
      write_ok(base + 'h04, 1);
      read_block(base + 'h08, 4, data);
      check(data[0] == 0 && data[1] == 0 && data[2] == 0 && data[3] == 0,
            $sformatf("port %s counters cleared: %08h %08h %08h %08h", port == 0 ? "A" : "B", data[0], data[1],
                      data[2], data[3]));
    end

    // SDRAM bridges: lost contents, reset values, limits and the counter clear
    for (int memory = 0; memory < 2; memory++) begin
      int    base;
      string name;
      base = memory == 0 ? 'h1300 : 'h1400;
      name = memory == 0 ? "A" : "B";

      // wait out the power-up wait of 200 us after the last sys_clk reset
      begin
        realtime deadline;
        deadline = $realtime + 300.0e3;
        read_ok(base, value);
        while (!value[0] && $realtime < deadline) begin
          #(2000.0);
          read_ok(base, value);
        end
        check(value[0], $sformatf("bridge %s initialised again after the reset, status %02h", name, value));
      end
      read_block(base, 11, data);
      check(data[0][0] && data[0][1] && data[1][0] && data[2] == 114 && data[3] == 9,
            $sformatf("bridge %s after the reset: status %02h, events %02h, read delay %0d, read capture %0d", name,
                      data[0], data[1], data[2], data[3]));
      write_ok(base + 'h04, 1);
      read_block(base, 2, data);
      check(!data[0][1] && !data[1][0], $sformatf("bridge %s lost-contents event cleared: status %02h, events %02h",
                                                  name, data[0], data[1]));
      write_ok(base + 'h0C, 15);
      read_ok(base + 'h0C, value);
      ok = value == 11;
      write_ok(base + 'h0C, 2);
      read_ok(base + 'h0C, value);
      ok = ok && value == 6;
      write_ok(base + 'h0C, 9);
      write_ok(base + 'h08, 32'hFFFF_FF80 | 114);
      read_block(base + 'h08, 2, data);
      check(ok && data[0] == 114 && data[1] == 9,
            $sformatf("bridge %s read capture limited to 6 to 11, read delay keeps bits 6:0", name));
      write_ok(base + 'h2C, 1);
      read_block(base + 'h10, 7, data);
      check(data[0] == 0 && data[1] == 0 && data[2] == 0 && data[4] == 32'h03FF_0000 && data[5] == 0 && data[6] == 0,
            $sformatf("bridge %s counters and levels cleared: %08h %08h %08h, levels %08h %08h %08h", name, data[0],
                      data[1], data[2], data[4], data[5], data[6]));
    end

    // core registers: fields written with ones, then the kept values written back
    read_block('h0010, 11, kept);
    fields = {32'h3FFF, 32'h1F, 32'h3FFFF, 32'hFFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7F, 32'h3FF,
              32'h3FF, 32'hF};
    data.delete();
    for (int index = 0; index < 11; index++) data.push_back(32'hFFFF_FFFF);
    write_block('h0010, data);
    read_block('h0010, 11, data);
    check(data == fields, $sformatf("core registers 010 to 038 keep their fields: %p", data));
    write_block('h0010, kept);
    read_block('h0010, 11, data);
    check(data == kept, "core registers 010 to 038 written back");
    read_core_counts(counted_slots, counted_windows);
    read_block(SLOTS_DONE, 4, data);
    check(data[0] == 32'(counted_slots) && data[1] == 32'(counted_windows) && data[2][31:5] == 0,
          $sformatf("core counts read in one packet: %0d slots, %0d windows, coefficient state %02h", data[0],
                    data[1], data[2]));
  endtask

  task automatic host_error_phase();
    note("host port errors");
    host_packets();
    memory_down();
    register_map();
  endtask
