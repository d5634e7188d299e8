// Top-level testbench
`timescale 1ns / 1ps

module tb_top;

  import shell_host_pkg::*;

  parameter int MAX_SLOTS = 4;

  localparam real HALF_NS      = 2.035;
  localparam real SAMPLE_NS    = 16.0 * HALF_NS;
  localparam int  SLOT_SAMPLES = 15360;
  localparam int  SLOT_TONES   = 14 * 612 * 2;
  localparam int  MAX_SAMPLES  = MAX_SLOTS * SLOT_SAMPLES;
  localparam int  MAX_RESULT   = MAX_SLOTS * 14 * 612 * 2;
  localparam int  PLAY_DEPTH   = MAX_SAMPLES + 4096;
  localparam int  CONV_DEPTH   = 8192;
  localparam int  LOOP_DELAY   = 24;
  localparam int  CAPTURE_D    = 64;

  // register map
  localparam int CORE_ID          = 'h0000;
  localparam int CORE_CTRL        = 'h0004;
  localparam int CORE_STATUS      = 'h0008;
  localparam int SLOTS_DONE       = 'h0040;
  localparam int WINDOWS_DONE     = 'h0044;
  localparam int SHELL_ID         = 'h1000;
  localparam int SEQ_CTRL         = 'h1004;
  localparam int SEQ_STATUS       = 'h1008;
  localparam int SEQ_EVENTS       = 'h100C;
  localparam int BURST_SLOTS      = 'h1010;
  localparam int CAPTURE_OFFSET   = 'h1014;
  localparam int INVALID_CAUSE    = 'h1018;
  localparam int STALL_CANCEL     = 'h1024;
  localparam int PORT_TX_ERRORS_A = 'h1114;
  localparam int PORT_TX_ERRORS_B = 'h1214;
  localparam int CLOCK_STATUS     = 'h1500;
  localparam int ROOT_EVENTS      = 'h2104;
  localparam int STALL_COUNT      = 'h2108;
  localparam int DROPPED_WRITES   = 'h210C;

  localparam int TONES_BASE   = 'h000000;
  localparam int TX_BASE      = 'h200000;
  localparam int CAPTURE_BASE = 'h000000;
  localparam int RESULT_BASE  = 'h300000;
  localparam int HEADER_BASE  = 'h7FFC00;

  // shell identifier, release 1.0
  localparam int unsigned SHELL_ID_VALUE = 32'h5348_0100;

  localparam int unsigned STATUS_OK      = 32'(ST_OK);
  localparam int unsigned STATUS_SLAVE   = 32'(ST_SLAVE_ERROR);
  localparam int unsigned STATUS_BUS     = 32'(ST_BUS_DOWN);
  localparam int          STATE_IDLE     = int'(SEQ_IDLE);
  localparam int          STATE_READY    = int'(SEQ_READY);
  localparam int          STATE_CAPTURED = int'(SEQ_CAPTURED);
  localparam int          STATE_INVALID  = int'(SEQ_INVALID);
  localparam int          STATE_CANCEL   = int'(SEQ_CANCEL);
  localparam int          STATE_DONE     = int'(SEQ_DONE);

  localparam int CMD_MODULATE = 1;
  localparam int CMD_ARM      = 2;
  localparam int CMD_CANCEL   = 4;
  localparam int CMD_ABORT    = 8;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void note(input string text);
    $display("[tb_top] %0.3f us: %s", $realtime / 1000.0, text);
    $fflush;
  endfunction

  function automatic void check(input bit ok, input string text);
    if (ok) passed++;
    else failed++;
    note({ok ? "PASS " : "FAIL ", text});
  endfunction

  // Count host writes into a full host write FIFO of either bridge. The host takes words on the
  // bridges' registered ready flags, so their slack must cover the word written while a flag forms.
  int host_overruns;

  always @(posedge board.dut.usb_pll_clk)
    if ((board.dut.u_sdram_a.u_host_write_fifo.wr_en && board.dut.u_sdram_a.u_host_write_fifo.wr_full) ||
        (board.dut.u_sdram_b.u_host_write_fifo.wr_en && board.dut.u_sdram_b.u_host_write_fifo.wr_full)) begin
      if (host_overruns < 4)
        note("host write into a full host write FIFO");
      host_overruns++;
    end

  task automatic finish_run();
    note($sformatf("sdram a: %0d violations, %0d refreshes; sdram b: %0d violations, %0d refreshes",
                   board.u_sdram_a.violations, board.u_sdram_a.refresh_count, board.u_sdram_b.violations, board.u_sdram_b.refresh_count));
    check(host_overruns == 0, $sformatf("no host write into a full host write FIFO (%0d)", host_overruns));
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    if (failed != 0 || passed == 0)
      $fatal(1, "top-level testbench failed");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Board
  // ---------------------------------------------------------------------------

  logic rst_n = 1'b0;

  sbfd_board #(
    .HALF_NS             (HALF_NS),
    .PLAY_DEPTH          (PLAY_DEPTH),
    .HOST_TIMEOUT_CLOCKS (2000000),
    .FLIGHT              (1'b1)
  ) board (
    .rst_n (rst_n)
  );

  // Start the control flip-flops of the gated core units away from zero, as a power-up state can, so
  // that only their reset clears them. Both demodulators start alike but for the tone index and last
  // flag, which no reset clears, so the lockstep checks cannot fire before the reset has acted.
  for (genvar unit = 0; unit < 2; unit++) begin : g_power_up
    initial begin
      board.dut.u_core.g_mod[unit].u_modulator.busy              = 1'b1;
      board.dut.u_core.g_mod[unit].u_modulator.read_active       = 1'b1;
      board.dut.u_core.g_mod[unit].u_modulator.bank_full         = 2'b11;
      board.dut.u_core.g_mod[unit].u_modulator.u_fft.out_valid   = 1'b1;
      board.dut.u_core.g_mod[unit].u_modulator.u_fft.primed      = 1'b1;
      board.dut.u_core.g_dem[unit].u_demodulator.busy            = 1'b1;
      board.dut.u_core.g_dem[unit].u_demodulator.read_active     = 1'b1;
      board.dut.u_core.g_dem[unit].u_demodulator.bank_full       = 2'b11;
      board.dut.u_core.g_dem[unit].u_demodulator.written_symbols = 11'd1;
      board.dut.u_core.g_dem[unit].u_demodulator.u_fft.out_valid = 1'b1;
      board.dut.u_core.g_dem[unit].u_demodulator.u_fft.primed    = 1'b1;
      board.dut.u_core.g_dem[unit].u_demodulator.tone_index      = unit == 0 ? 10'h155 : 10'h2AA;
      board.dut.u_core.g_dem[unit].u_demodulator.tone_last       = 1'(unit);
    end
  end

  // Skew the right edge clock against the left one by driving the bridge output from a delayed copy
  real  right_skew_ns = 0.0;
  logic right_skewed;

  // Feed the delay only while a skew is set, so that it does not wake at every edge the rest of the time
  tb_top_flight #(.WIDTH(1)) u_right_skew (
    .a (right_skew_ns > 0.0 && board.dut.u_clocks.pll_clkop), .delay_ns (right_skew_ns), .z (right_skewed));

  always @(right_skewed)
    if (right_skew_ns > 0.0) begin
      if (right_skewed) force board.dut.u_clocks.bridge_clk = 1'b1;
      else              force board.dut.u_clocks.bridge_clk = 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  string vectors;
  string case_path;
  int    slots;
  int    clear_first;
  int    result_words;
  int    expect_slots_done;
  int    expect_windows_done;
  int    reg_count;
  int    reg_address [16];
  int    reg_value [16];

  logic [31:0] tone_words [SLOT_TONES * MAX_SLOTS];
  logic [31:0] tx_words [2 * MAX_SAMPLES];
  logic [31:0] capture_words [2 * MAX_SAMPLES];
  logic [31:0] result_words_expected [MAX_RESULT];
  logic [31:0] rx_words_a [MAX_SAMPLES];
  logic [31:0] rx_words_b [MAX_SAMPLES];

  // Read a plan file of one keyword and value a line
  task automatic read_plan(input string name);
    int    handle;
    string key;
    int    value;
    int    address;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      check(0, $sformatf("plan %s opened", name));
      finish_run();
    end
    reg_count = 0;
    while ($fscanf(handle, "%s", key) == 1 && key != "end") begin
      if (key == "case") void'($fscanf(handle, "%s", case_path));
      else if (key == "reg") begin
        void'($fscanf(handle, "%h %h", address, value));
        reg_address[reg_count] = address;
        reg_value[reg_count]   = value;
        reg_count++;
      end else if (key == "abort_at") void'($fscanf(handle, "%d %d", address, value));
      else begin
        if ($fscanf(handle, "%d", value) != 1) begin
          check(0, $sformatf("plan %s: unparsed line at %s", name, key));
          finish_run();
        end
        case (key)
          "slots":        slots = value;
          "clear":        clear_first = value;
          "result_words": result_words = value;
          "slots_done":   expect_slots_done = value;
          "windows_done": expect_windows_done = value;
          default: begin
            check(0, $sformatf("plan %s: unknown item %s", name, key));
            finish_run();
          end
        endcase
      end
    end
    $fclose(handle);
  endtask

  int corrupt_word = -1;

  task automatic load_burst(input int index);
    string folder;
    folder = $sformatf("%s/burst%0d", vectors, index);
    read_plan({folder, "/plan.txt"});
    if (slots > MAX_SLOTS) begin
      check(0, $sformatf("burst of %0d slots fits the %0d-slot build", slots, MAX_SLOTS));
      finish_run();
    end
    $readmemh({case_path, "/tones.hex"}, tone_words, 0, slots * SLOT_TONES - 1);
    $readmemh({case_path, "/tx.hex"}, tx_words, 0, 2 * slots * SLOT_SAMPLES - 1);
    $readmemh({case_path, "/capture.hex"}, capture_words, 0, 2 * slots * SLOT_SAMPLES - 1);
    $readmemh({case_path, "/result.hex"}, result_words_expected, 0, result_words - 1);
    $readmemh({folder, "/rx_a.hex"}, rx_words_a, 0, slots * SLOT_SAMPLES - 1);
    // A planted fault in the expected words, to show that the comparisons catch it
    if ($value$plusargs("corrupt_word=%d", corrupt_word)) begin
      note($sformatf("expected word %0d of every file flipped on purpose", corrupt_word));
      tx_words[corrupt_word][0]              = ~tx_words[corrupt_word][0];
      capture_words[corrupt_word][0]         = ~capture_words[corrupt_word][0];
      result_words_expected[corrupt_word][0] = ~result_words_expected[corrupt_word][0];
    end
    $readmemh({folder, "/rx_b.hex"}, rx_words_b, 0, slots * SLOT_SAMPLES - 1);
    note($sformatf("burst %0d: %0d slots from %s", index, slots, case_path));
  endtask

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------

  // One packet at a time, because the responses come back in order on one pipe
  int unsigned packet_tag = 0;
  bit          host_busy = 1'b0;

  task automatic host_take();
    while (host_busy) #(10.0);
    host_busy = 1'b1;
    packet_tag++;
  endtask

  // Host server. The host model's tasks are called from this process only, and the access tasks hand it
  // their requests, because Verilator inlines every task call. Called from each access, the model made
  // hundreds of copies in the test sequence, whose C++ then took GCC about 16 minutes to compile.
  localparam int HOST_REG_READ  = 0;
  localparam int HOST_REG_WRITE = 1;
  localparam int HOST_MEM_READ  = 2;
  localparam int HOST_MEM_WRITE = 3;

  bit          host_request = 1'b0;
  int          host_operation;
  bit          host_memory_b;
  int          host_address;
  int          host_length;
  int unsigned host_data [$];
  int unsigned host_status;
  int unsigned host_items;

  initial
    forever begin
      wait (host_request);
      case (host_operation)
        HOST_REG_READ:
          board.u_host.reg_read(host_address, host_length, packet_tag, host_data, host_status, host_items);
        HOST_REG_WRITE:
          board.u_host.reg_write(host_address, host_data, packet_tag, host_status, host_items);
        HOST_MEM_READ:
          board.u_host.mem_read(host_memory_b, host_address, host_length, packet_tag, host_data, host_status,
                                host_items);
        default:
          board.u_host.mem_write(host_memory_b, host_address, host_data, packet_tag, host_status, host_items);
      endcase
      host_request = 1'b0;
    end

  // Run one request on the server, with the host taken
  task automatic host_call(input int operation, input bit memory_b, input int address, input int length);
    host_operation = operation;
    host_memory_b  = memory_b;
    host_address   = address;
    host_length    = length;
    host_request   = 1'b1;
    wait (!host_request);
  endtask

  task automatic reg_read(input int address, output int unsigned value, output int unsigned status);
    host_take();
    host_call(HOST_REG_READ, 1'b0, address, 1);
    value     = host_data.size() != 0 ? host_data[0] : 32'hDEAD_BEEF;
    status    = host_status;
    host_busy = 1'b0;
  endtask

  task automatic reg_write(input int address, input int unsigned value, output int unsigned status);
    host_take();
    host_data = '{value};
    host_call(HOST_REG_WRITE, 1'b0, address, 1);
    status    = host_status;
    host_busy = 1'b0;
  endtask

  // Read or write a register that must answer OK
  task automatic read_ok(input int address, output int unsigned value);
    int unsigned status;
    reg_read(address, value, status);
    if (status != STATUS_OK)
      check(0, $sformatf("read of %04h answered status %0d", address, status));
  endtask

  task automatic write_ok(input int address, input int unsigned value);
    int unsigned status;
    reg_write(address, value, status);
    if (status != STATUS_OK)
      check(0, $sformatf("write of %04h answered status %0d", address, status));
  endtask

  task automatic memory_read(input bit memory_b, input int address, input int length,
                             output int unsigned data [$], output int unsigned status);
    host_take();
    host_call(HOST_MEM_READ, memory_b, address, length);
    data      = host_data;
    status    = host_status;
    host_busy = 1'b0;
  endtask

  task automatic memory_write(input bit memory_b, input int address, input int unsigned data [$],
                              output int unsigned status);
    host_take();
    host_data = data;
    host_call(HOST_MEM_WRITE, memory_b, address, data.size());
    status    = host_status;
    host_busy = 1'b0;
  endtask

  // Poll the sequencer deadline its state is one of the wanted ones
  task automatic wait_state(input int wanted_mask, input real timeout_us, input string what,
                            output int state);
    int unsigned value;
    int unsigned status;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    state = -1;
    while ($realtime < deadline) begin
      reg_read(SEQ_STATUS, value, status);
      if (status == STATUS_OK) begin
        state = value & 'hF;
        if (wanted_mask[state]) return;
      end
      #(2000.0);
    end
    check(0, $sformatf("%s: sequencer reached a wanted state within %0.0f us (state %0d)", what, timeout_us, state));
  endtask

  task automatic wait_aligned(input real timeout_us);
    int unsigned value;
    int unsigned status;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline) begin
      reg_read(SEQ_STATUS, value, status);
      if (status == STATUS_OK && value[8] && value[9] && value[10]) return;
      #(2000.0);
    end
    check(0, $sformatf("PLL locked and both ports aligned within %0.0f us (status %08h)", timeout_us, value));
  endtask

  // Read the transmit errors of both ports, which must be zero while nothing has been replayed
  task automatic check_no_transmit_errors(input string what);
    int unsigned port_a;
    int unsigned port_b;
    read_ok(PORT_TX_ERRORS_A, port_a);
    read_ok(PORT_TX_ERRORS_B, port_b);
    check(port_a == 0 && port_b == 0,
          $sformatf("%s: no transmit drop or retiming slip, PORT_TX_ERRORS %08h on port A and %08h on port B", what,
                    port_a, port_b));
  endtask

  // Read the root enable's record, which must be empty while no step has been aborted
  task automatic check_no_step_aborted(input string what);
    int unsigned events;
    int unsigned stalls;
    int unsigned dropped;
    read_ok(ROOT_EVENTS, events);
    read_ok(STALL_COUNT, stalls);
    read_ok(DROPPED_WRITES, dropped);
    check(events == 0, $sformatf("%s: no core step aborted, root events %01h", what, events));
    check(stalls == 0 && dropped == 0,
          $sformatf("%s: no stalled core clock and no dropped core write, STALL_COUNT %0d, DROPPED_WRITES %0d", what,
                    stalls, dropped));
  endtask

  task automatic relock(input string what);
    int unsigned value;
    #(1000.0);
    wait_aligned(3000.0);
    read_ok(CLOCK_STATUS, value);
    check(value[0] && value[1] && value[11:8] != 0 && value[7:4] != 0,
          $sformatf("%s: PLL locked again, dividers matched after %0d and %0d releases", what, value[11:8],
                    value[7:4]));
    check_no_transmit_errors(what);
  endtask

  task automatic wait_core_idle(input real timeout_us, input string what);
    int unsigned value;
    int unsigned status;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline) begin
      reg_read(CORE_STATUS, value, status);
      if (status == STATUS_OK && value[0] == 1'b0 && value[5:4] == 2'b00) return;
      #(2000.0);
    end
    check(0, $sformatf("%s: core idle within %0.0f us (status %08h)", what, timeout_us, value));
  endtask

  // ---------------------------------------------------------------------------
  // Transmit monitor and receive playback
  // ---------------------------------------------------------------------------

  // Every transmit sample that the converter model took is compared with the modulate output, from the
  // first replayed sample on, and the first replayed sample starts the receive file after the loop delay.
  bit      monitor_on;
  bit      monitor_compare;
  int      monitor_samples;
  int      monitor_seen [2];
  int      monitor_next [2];
  int      monitor_errors [2];
  realtime monitor_start [2];
  realtime monitor_end [2];
  int      play_length;
  int      play_start [2];
  bit      play_started [2];

  task automatic monitor_reset(input bit compare);
    if (tx_words[0] == 0 || tx_words[1] == 0)
      note("the first transmit sample is zero, so the replay start is found one sample late");
    for (int port = 0; port < 2; port++) begin
      monitor_seen[port]   = board.u_conv.tx_count[port];
      monitor_next[port]   = -1;
      monitor_errors[port] = 0;
      play_started[port]   = 1'b0;
    end
    monitor_samples = slots * SLOT_SAMPLES;
    monitor_compare = compare;
    monitor_on      = 1'b1;
  endtask

  bit play_due [2];

  // Start each receive file the loop delay after its port's first replayed sample, on the sample after the
  // next one the model chooses, so that the start never races the model
  for (genvar port = 0; port < 2; port++) begin : g_playback
    initial begin
      int count;
      play_due[port] = 1'b0;
      forever begin
        wait (play_due[port]);
        play_due[port] = 1'b0;
        #(monitor_start[port] + LOOP_DELAY * SAMPLE_NS - $realtime);
        count = board.u_conv.rx_count[port];
        wait (board.u_conv.rx_count[port] != count);
        board.u_conv.play_index[port]  = 0;
        board.u_conv.play_length[port] = play_length;
        play_start[port]   = board.u_conv.rx_count[port];
        play_started[port] = 1'b1;
      end
    end
  end

  initial begin
    monitor_on = 1'b0;
    forever begin
      #(8.0 * SAMPLE_NS);
      for (int port = 0; port < 2; port++)
        while (monitor_on && monitor_seen[port] < board.u_conv.tx_count[port]) begin
          int          slot;
          logic [31:0] value;
          slot  = monitor_seen[port] % CONV_DEPTH;
          value = board.u_conv.tx_value[port][slot];
          monitor_seen[port]++;
          if (monitor_next[port] < 0) begin
            if (value != 0) begin
              monitor_next[port]  = 1;
              if (monitor_compare && value != tx_words[port]) begin
                note($sformatf("port %0d sample 0: pins %08h, expected %08h", port, value, tx_words[port]));
                monitor_errors[port]++;
              end
              monitor_start[port] = board.u_conv.tx_time[port][slot];
              play_due[port] = 1'b1;
            end
          end else if (monitor_next[port] < monitor_samples) begin
            if (monitor_compare && value != tx_words[2 * monitor_next[port] + port]) begin
              if (monitor_errors[port] < 4)
                note($sformatf("port %0d sample %0d: pins %08h, expected %08h", port, monitor_next[port], value,
                               tx_words[2 * monitor_next[port] + port]));
              monitor_errors[port]++;
            end
            monitor_next[port]++;
            monitor_end[port] = board.u_conv.tx_time[port][slot];
          end
        end
    end
  end

  // Compare the core's own output stream with the expected words, to tell a core fault from a memory
  // fault when a comparison through the host fails
  int probe_index;
  int probe_errors;
  bit probe_cancel;

  always @(posedge board.dut.core_clk)
    if (board.dut.core_out_wr && board.dut.core_root_ce && !board.dut.core_abort) begin
      logic [31:0] expected;
      expected = probe_cancel ? result_words_expected[probe_index] : tx_words[probe_index];
      if (board.dut.core_out_data != expected) begin
        if (probe_errors < 4)
          note($sformatf("core output word %0d: %08h, expected %08h", probe_index, board.dut.core_out_data, expected));
        probe_errors++;
      end
      probe_index++;
    end

  // Check the registered root enable against the core FIFOs of both bridges: no pop from an empty FIFO
  // and no push into a full one, on any core_clk edge of the run. The flags are taken inside the FIFOs,
  // because the trace phase forces the tone FIFO's flags at the top level to stall the core.
  int stream_errors;

  always @(posedge board.dut.core_clk) begin
    if ((board.dut.u_sdram_a.u_core_read_fifo.rd_en && !board.dut.u_sdram_a.u_core_read_fifo.rd_waiting_q) ||
        (board.dut.u_sdram_b.u_core_read_fifo.rd_en && !board.dut.u_sdram_b.u_core_read_fifo.rd_waiting_q)) begin
      if (stream_errors < 4)
        note($sformatf("core read FIFO popped empty (A %0b, B %0b)", board.dut.mem_a_core_rd_pop, board.dut.mem_b_core_rd_pop));
      stream_errors++;
    end
    if ((board.dut.u_sdram_a.u_core_write_fifo.wr_en && board.dut.u_sdram_a.u_core_write_fifo.wr_full) ||
        (board.dut.u_sdram_b.u_core_write_fifo.wr_en && board.dut.u_sdram_b.u_core_write_fifo.wr_full)) begin
      if (stream_errors < 4)
        note($sformatf("core write FIFO pushed full (A %0b, B %0b)", board.dut.mem_a_core_wr_push, board.dut.mem_b_core_wr_push));
      stream_errors++;
    end
  end

  // Fill the receive files: a marker word per position, or the capture from a lead-in on
  function automatic logic [31:0] marker(input int port, input int index);
    logic [15:0] low;
    low = 16'(index);
    return {low ^ (port == 0 ? 16'h5A5A : 16'hA5A5), low};
  endfunction

  task automatic fill_playback(input bit markers, input int lead [2]);
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < PLAY_DEPTH; index++) begin
        logic [31:0] word;
        if (markers || index < lead[port] || index >= lead[port] + slots * SLOT_SAMPLES)
          word = marker(port, index);
        else
          word = port == 0 ? rx_words_a[index - lead[port]] : rx_words_b[index - lead[port]];
        if (port == 0) board.u_conv.play_memory_a[index] = word;
        else           board.u_conv.play_memory_b[index] = word;
      end
    play_length = PLAY_DEPTH;
  endtask

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  // Hold a domain's reset synchronizer clear, so the domain enters reset at once and leaves it on its own
  // clock two edges after the release, as a reset of its source would.
  task automatic domain_reset(input string domain, input real duration_ns);
    note($sformatf("%s domain reset for %0.0f ns", domain, duration_ns));
    if (domain == "sys") sys_resets++;
    if (domain == "tx_b") tx_b_resets++;
    case (domain)
      "sys":  begin force board.dut.u_clocks.u_sys_reset.rst_sync_meta = 1'b0;  force board.dut.u_clocks.u_sys_reset.rst_sync = 1'b0;  end
      "tx_b": begin force board.dut.u_clocks.u_tx_b_reset.rst_sync_meta = 1'b0; force board.dut.u_clocks.u_tx_b_reset.rst_sync = 1'b0; end
      "core": begin force board.dut.u_clocks.u_core_reset.rst_sync_meta = 1'b0; force board.dut.u_clocks.u_core_reset.rst_sync = 1'b0; end
      "rx_a": begin force board.dut.u_clocks.u_rx_a_reset.rst_sync_meta = 1'b0; force board.dut.u_clocks.u_rx_a_reset.rst_sync = 1'b0; end
      "rx_b": begin force board.dut.u_clocks.u_rx_b_reset.rst_sync_meta = 1'b0; force board.dut.u_clocks.u_rx_b_reset.rst_sync = 1'b0; end
      "usb":  begin force board.dut.u_clocks.u_usb_reset.rst_sync_meta = 1'b0;  force board.dut.u_clocks.u_usb_reset.rst_sync = 1'b0;  end
      default: check(0, $sformatf("known domain %s", domain));
    endcase
    #(duration_ns);
    case (domain)
      "sys":  begin release board.dut.u_clocks.u_sys_reset.rst_sync_meta;  release board.dut.u_clocks.u_sys_reset.rst_sync;  end
      "tx_b": begin release board.dut.u_clocks.u_tx_b_reset.rst_sync_meta; release board.dut.u_clocks.u_tx_b_reset.rst_sync; end
      "core": begin release board.dut.u_clocks.u_core_reset.rst_sync_meta; release board.dut.u_clocks.u_core_reset.rst_sync; end
      "rx_a": begin release board.dut.u_clocks.u_rx_a_reset.rst_sync_meta; release board.dut.u_clocks.u_rx_a_reset.rst_sync; end
      "rx_b": begin release board.dut.u_clocks.u_rx_b_reset.rst_sync_meta; release board.dut.u_clocks.u_rx_b_reset.rst_sync; end
      "usb":  begin release board.dut.u_clocks.u_usb_reset.rst_sync_meta;  release board.dut.u_clocks.u_usb_reset.rst_sync;  end
      default: ;
    endcase
  endtask

  // Host reads of one register, back to back, that run across a reset. Every answer must be the right
  // value or the error code that the reset allows, and the port must answer OK again afterwards.
  bit          traffic_on;
  int          traffic_good;
  int          traffic_refused;
  int          traffic_bad;
  int unsigned traffic_last_status;

  task automatic register_traffic(input int address, input int unsigned expected, input int unsigned refused_code);
    int unsigned value;
    int unsigned status;
    traffic_good    = 0;
    traffic_refused = 0;
    traffic_bad     = 0;
    while (traffic_on) begin
      reg_read(address, value, status);
      traffic_last_status = status;
      if (status == STATUS_OK && value == expected) traffic_good++;
      else if (status == refused_code) traffic_refused++;
      else begin
        traffic_bad++;
        if (traffic_bad <= 4)
          note($sformatf("traffic read of %04h: status %0d value %08h", address, status, value));
      end
    end
  endtask

  task automatic reset_in_traffic(input string domain, input int address, input int unsigned expected,
                                  input int unsigned refused_code);
    traffic_on = 1'b1;
    fork
      register_traffic(address, expected, refused_code);
      begin
        #(3000.0);
        domain_reset(domain, 500.0);
        #(5000.0);
        traffic_on = 1'b0;
      end
    join
    check(traffic_bad == 0 && traffic_good > 0 && traffic_last_status == STATUS_OK,
          $sformatf("%s reset in register traffic: %0d right, %0d refused with code %0d, %0d wrong, last OK",
                    domain, traffic_good, traffic_refused, refused_code, traffic_bad));
  endtask

  // ---------------------------------------------------------------------------
  // Burst steps
  // ---------------------------------------------------------------------------

  int          capture_lead [2];
  bit          lead_known;
  int unsigned header_words [16];
  int unsigned valid_header [16];
  bit          valid_header_known;
  int          core_slots;
  int          core_windows;
  realtime     step_start;
  realtime     modulate_ns;
  realtime     cancel_ns;
  realtime     collect_ns;

  task automatic read_header(output int unsigned words [16]);
    int unsigned data [$];
    int unsigned status;
    memory_read(1'b1, HEADER_BASE, 16, data, status);
    check(status == STATUS_OK && data.size() == 16, $sformatf("burst header read, status %0d", status));
    for (int index = 0; index < 16; index++)
      words[index] = index < data.size() ? data[index] : 0;
  endtask

  task automatic read_core_counts(output int counted_slots, output int counted_windows);
    int unsigned value;
    read_ok(SLOTS_DONE, value);
    counted_slots = value;
    read_ok(WINDOWS_DONE, value);
    counted_windows = value;
  endtask

  task automatic load_tones();
    int unsigned data [$];
    int unsigned status;
    int          errors;
    for (int index = 0; index < slots * SLOT_TONES; index++)
      data.push_back(tone_words[index]);
    memory_write(1'b0, TONES_BASE, data, status);
    check(status == STATUS_OK, $sformatf("%0d tone words loaded into SDRAM A, status %0d", data.size(), status));
    note($sformatf("SDRAM A model holds %0d words after %0d write bursts", board.u_sdram_a.memory.num(),
                   board.u_sdram_a.write_count));
    // Read every tone back through the host port
    memory_read(1'b0, TONES_BASE, slots * SLOT_TONES, data, status);
    errors = 0;
    for (int index = 0; index < slots * SLOT_TONES; index++)
      if (index >= data.size() || data[index] != (tone_words[index] ^ 32'(index == corrupt_word))) begin
        if (errors < 4)
          note($sformatf("tone word %0d: %08h, expected %08h", index, index < data.size() ? data[index] : 0,
                         tone_words[index]));
        errors++;
      end
    check(status == STATUS_OK && errors == 0 && board.u_sdram_a.violations == 0,
          $sformatf("%0d tone words read back (%0d differ), %0d SDRAM A violations", slots * SLOT_TONES, errors,
                    board.u_sdram_a.violations));
  endtask

  task automatic run_modulate(input bit compare);
    int unsigned data [$];
    int unsigned status;
    int unsigned value;
    int          state;
    int          errors;

    // Write the registers of the burst, then clear if asked
    for (int index = 0; index < reg_count; index++)
      write_ok(reg_address[index], reg_value[index]);
    if (clear_first != 0) begin
      write_ok(CORE_CTRL, 1);
      wait_core_idle(2000.0, "clear");
    end
    write_ok(BURST_SLOTS, slots);
    write_ok(CAPTURE_OFFSET, CAPTURE_D);
    write_ok(SEQ_EVENTS, 'h3FF);

    note("modulate");
    probe_index  = 0;
    probe_errors = 0;
    probe_cancel = 1'b0;
    step_start = $realtime;
    write_ok(SEQ_CTRL, CMD_MODULATE);
    wait_state(1 << STATE_READY, 3500.0 * slots + 3000.0, "modulate", state);
    modulate_ns = $realtime - step_start;
    read_ok(SEQ_EVENTS, value);
    check(state == STATE_READY && value[EV_MODULATE_DONE], $sformatf("modulate done, events %03h", value));
    note($sformatf("core wrote %0d words, %0d differ from tx.hex", probe_index, probe_errors));
    if (!compare) return;

    // Compare every transmit word
    memory_read(1'b0, TX_BASE, 2 * slots * SLOT_SAMPLES, data, status);
    errors = 0;
    for (int index = 0; index < 2 * slots * SLOT_SAMPLES; index++)
      if (index >= data.size() || data[index] != tx_words[index]) begin
        if (errors < 4)
          note($sformatf("transmit word %0d: %08h, expected %08h", index,
                         index < data.size() ? data[index] : 0, tx_words[index]));
        errors++;
      end
    check(status == STATUS_OK && errors == 0,
          $sformatf("%0d transmit words equal tx.hex (%0d differ, status %0d)", 2 * slots * SLOT_SAMPLES, errors,
                    status));
  endtask

  // Arm once. fault picks what happens in mid-capture: none, frame, dropout, rx_b, tx_b, abort, refstop or
  // lockdrop.
  int arm_count = 0;

  task automatic run_arm(input string fault, output int state);
    int unsigned value;
    int lead [2];
    bit markers;
    int this_arm;

    markers = !lead_known;
    lead    = capture_lead;
    fill_playback(markers, lead);
    wait_aligned(3000.0);
    write_ok(SEQ_EVENTS, 'h3FF);
    monitor_reset(fault == "none" && !markers);
    note($sformatf("arm, fault %s, receive files %s", fault, markers ? "of markers" : "from the capture"));
    arm_count++;
    this_arm = arm_count;
    write_ok(SEQ_CTRL, CMD_ARM);

    // inject the fault well into the capture
    if (fault != "none")
      fork
        begin
          wait (play_started[0] && play_started[1]);
          #((CAPTURE_D + 1500) * SAMPLE_NS);
          if (this_arm == arm_count)
          case (fault)
            "frame":   begin note("frame errors on port B"); board.u_conv.inject_frame_errors(1, 2); end
            "dropout": begin note("300 ns receive clock dropout on port A"); board.u_conv.stop_clock(0, 300.0); end
            "rx_b":    domain_reset("rx_b", 200.0);
            "tx_b":    domain_reset("tx_b", 200.0);
            "abort":   begin note("abort command"); write_ok(SEQ_CTRL, CMD_ABORT); end
            "refstop": reference_stop();
            "lockdrop": lock_loss("drop");
            default:   check(0, $sformatf("known fault %s", fault));
          endcase
        end
      join_none

    wait_state((1 << SEQ_CAPTURED) | (1 << SEQ_INVALID) | (1 << SEQ_IDLE), 600.0 * slots + 1000.0, "capture",
               state);
    monitor_on = 1'b0;
    read_ok(INVALID_CAUSE, value);
    note($sformatf("capture ended in state %0d, invalid causes %04h", state, value));
    read_header(header_words);
  endtask

  // Find the receive-file position of capture sample 0 of each port from the marker words
  task automatic measure_lead();
    int unsigned data [$];
    int unsigned status;
    bit ok;
    memory_read(1'b1, CAPTURE_BASE, 8, data, status);
    ok = status == STATUS_OK && data.size() == 8;
    for (int port = 0; port < 2 && ok; port++) begin
      int first;
      first = int'(data[port][15:0]);
      for (int sample = 0; sample < 4; sample++)
        if (data[2 * sample + port] != marker(port, first + sample)) ok = 0;
      capture_lead[port] = first;
    end
    lead_known = ok;
    check(ok, $sformatf("capture sample 0 found in the receive files: port A position %0d, port B %0d",
                        capture_lead[0], capture_lead[1]));
    if (ok)
      note($sformatf("round trip: capture offset %0d, converter loop %0d samples, so the FPGA adds %0d and %0d",
                     CAPTURE_D, LOOP_DELAY, CAPTURE_D - LOOP_DELAY - capture_lead[0],
                     CAPTURE_D - LOOP_DELAY - capture_lead[1]));
  endtask

  task automatic check_core_untouched(input string what);
    int counted_slots;
    int counted_windows;
    int unsigned value;
    read_core_counts(counted_slots, counted_windows);
    read_ok(CORE_STATUS, value);
    check(counted_slots == core_slots && counted_windows == core_windows && value[0] == 1'b0,
          $sformatf("%s: core idle with %0d slots and %0d windows as before", what, counted_slots, counted_windows));
  endtask

  // An arm that must end invalid with one of the expected causes
  task automatic invalid_arm(input string fault, input int cause_mask);
    int state;
    arm(fault, state);
    check(state == STATE_INVALID && (header_words[3] & cause_mask) != 0 && header_words[2][0] == 1'b0 &&
          header_words[0] == 32'h5342_4844,
          $sformatf("fault %s: burst invalid, header causes %04h, wanted any of %04h", fault, header_words[3], cause_mask));
    if (!lead_known && header_words[12] >= 8) measure_lead();
    check_core_untouched({"after fault ", fault});
  endtask

  // Model capture word with the capture of each port moved by shift samples. Samples moved in from outside
  // the receive file are the marker words that surround it in the converter model.
  function automatic logic [31:0] moved_capture(input int index, input int shift [2]);
    int port;
    int sample;
    port   = index % 2;
    sample = index / 2 + shift[port];
    if (sample < 0 || sample >= slots * SLOT_SAMPLES)
      return marker(port, capture_lead[port] + sample);
    return capture_words[2 * sample + port];
  endfunction

  task automatic run_valid_arm(input string what, input bit after_relock, input bit after_reset,
                               input bit after_reference_stop);
    int unsigned data [$];
    int unsigned status;
    int state;
    int errors;
    int move [2];
    bit figures_moved;
    real skew;

    arm("none", state);
    check(state == STATE_CAPTURED, $sformatf("%s: burst captured (state %0d)", what, state));

    // Both antennas leave with the same sample, and every sample is the modulate output
    skew = monitor_start[1] - monitor_start[0];
    check(monitor_next[0] == monitor_samples && monitor_next[1] == monitor_samples &&
          monitor_errors[0] == 0 && monitor_errors[1] == 0,
          $sformatf("%s: %0d and %0d samples replayed at the pins equal tx.hex (%0d and %0d differ)", what,
                    monitor_next[0], monitor_next[1], monitor_errors[0], monitor_errors[1]));
    check(skew < SAMPLE_NS / 2.0 && skew > -SAMPLE_NS / 2.0,
          $sformatf("%s: port B starts %0.3f ns after port A, right side skewed by %0.2f ns", what, skew,
                    right_skew_ns));

    // Header figures
    check(header_words[0] == 32'h5342_4844 && header_words[2][0] && header_words[2][14:8] == 7'(slots) &&
          header_words[3] == 0 && header_words[4][9:0] == 10'(CAPTURE_D) && header_words[8] == 0 &&
          header_words[9] == 0 && header_words[10] == 0 && header_words[11] == slots * SLOT_SAMPLES &&
          header_words[12] == slots * SLOT_SAMPLES,
          $sformatf("%s: header valid, %0d samples replayed and %0d captured, no errors", what, header_words[11],
                    header_words[12]));
    note($sformatf("%s: capture phases %03h, alignment figures %08h %08h", what, header_words[5], header_words[6],
                   header_words[7]));
    figures_moved = header_words[5] != valid_header[5] || header_words[6] != valid_header[6] ||
                    header_words[7] != valid_header[7];
    if (!valid_header_known) begin
      valid_header       = header_words;
      valid_header_known = 1'b1;
    end else if (after_reference_stop) begin
      // A stopped reference moves the framing against the converter, so the figures may move. The header
      // must say so exactly when they do, and later bursts compare with this one.
      check(header_words[2][2] == figures_moved,
            $sformatf("%s: offset-changed flag %0d agrees with the capture phases and alignment figures (moved %0d)",
                      what, header_words[2][2], figures_moved));
      valid_header = header_words;
    end else if (after_relock) begin
      // After a PLL relock sys_clk restarts on its matched edge with the reference's framing, so the
      // capture keeps its offset. The header must also say so whenever the figures moved.
      check(header_words[2][2] == (header_words[5] != valid_header[5] || header_words[6] != valid_header[6] ||
                                   header_words[7] != valid_header[7]),
            $sformatf("%s: offset-changed flag %0d agrees with the capture phases and alignment figures", what,
                      header_words[2][2]));
      check(header_words[5] == valid_header[5] && header_words[6] == valid_header[6] &&
            header_words[7] == valid_header[7],
            $sformatf("%s: capture phases and alignment figures equal those of the last valid burst", what));
    end else if (after_reset) begin
      // A sys_clk reset keeps the framing and the ports' alignment records, so the figures stay those of
      // the last valid burst and offset-changed stays low.
      check(header_words[5] == valid_header[5] && header_words[6] == valid_header[6] &&
            header_words[7] == valid_header[7] && header_words[2][2] == 1'b0,
            $sformatf("%s: capture phases and alignment figures equal those of the last valid burst", what));
      valid_header = header_words;
    end else
      check(header_words[5] == valid_header[5] && header_words[6] == valid_header[6] &&
            header_words[7] == valid_header[7] && header_words[2][2] == 1'b0,
            $sformatf("%s: capture phases and alignment figures equal those of the last valid burst", what));

    // The capture equals the model's capture
    memory_read(1'b1, CAPTURE_BASE, 2 * slots * SLOT_SAMPLES, data, status);

    // After a reference stop the capture of a port may move by a whole sample, which the figures do not
    // show, because they give the phase within a sample only. Find each port's move from the capture
    // itself, require every word to equal the model's capture moved by it, and allow at most one sample,
    // because the framing moves by less than one. The receive files then follow the move, so that the
    // later bursts compare bit for bit with the model again.
    if (after_reference_stop) begin
      errors = 0;
      for (int port = 0; port < 2; port++) begin
        int fewest;
        fewest = -1;
        for (int trial = -2; trial <= 2; trial++) begin
          int misses;
          int moved [2];
          moved       = '{0, 0};
          moved[port] = trial;
          misses      = 0;
          for (int sample = 0; sample < slots * SLOT_SAMPLES; sample++)
            if (2 * sample + port >= data.size() || data[2 * sample + port] != moved_capture(2 * sample + port, moved))
              misses++;
          if (fewest < 0 || misses < fewest) begin
            fewest     = misses;
            move[port] = trial;
          end
        end
        errors += fewest;
      end
      check(status == STATUS_OK && errors == 0 && move[0] >= -1 && move[0] <= 1 && move[1] >= -1 &&
            move[1] <= 1,
            $sformatf("%s: %0d capture words equal capture.hex moved by %0d samples on port A and %0d on port B (%0d differ)",
                      what, 2 * slots * SLOT_SAMPLES, move[0], move[1], errors));
      note($sformatf("%s: capture moved %0d, offset-changed %0d", what, move[0] != 0 || move[1] != 0,
                     header_words[2][2]));
      for (int port = 0; port < 2; port++)
        capture_lead[port] += move[port];
      return;
    end

    errors = 0;
    for (int index = 0; index < 2 * slots * SLOT_SAMPLES; index++)
      if (index >= data.size() || data[index] != capture_words[index]) begin
        if (errors < 4)
          note($sformatf("capture word %0d: %08h, expected %08h", index, index < data.size() ? data[index] : 0,
                         capture_words[index]));
        errors++;
      end
    check(status == STATUS_OK && errors == 0,
          $sformatf("%s: %0d capture words equal capture.hex (%0d differ)", what, 2 * slots * SLOT_SAMPLES,
                    errors));
    if (errors != 0 && data.size() > 4000)
      for (int shift = -8; shift <= 8; shift++) begin
        bit same = 1'b1;
        for (int sample = 1000; sample < 1016; sample++)
          if (data[2 * sample] != capture_words[2 * (sample + shift)]) same = 1'b0;
        if (same) note($sformatf("%s: capture sample n holds model capture sample n + (%0d)", what, shift));
      end
  endtask

  task automatic memory_traffic();
    int unsigned data [$];
    int unsigned status;
    int reads = 0;
    int wrong = 0;
    while (traffic_on) begin
      memory_read(1'b0, TONES_BASE + 1024 * (reads % 64), 1024, data, status);
      for (int index = 0; index < 1024; index++)
        if (status != STATUS_OK || index >= data.size() || data[index] != tone_words[1024 * (reads % 64) + index])
          wrong++;
      reads++;
      #(20000.0);
    end
    check(wrong == 0, $sformatf("%0d host reads of 1024 tone words during the step, %0d words wrong", reads, wrong));
  endtask

  task automatic run_cancel(input string what, input bit host_traffic);
    int unsigned data [$];
    int unsigned status;
    int unsigned stall;
    int state;
    int errors;
    int counted_slots;
    int counted_windows;

    note($sformatf("%s: cancel", what));
    probe_index  = 0;
    probe_errors = 0;
    probe_cancel = 1'b1;
    step_start = $realtime;
    write_ok(SEQ_CTRL, CMD_CANCEL);

    // Read tones back through the host while the core streams from the same memory
    traffic_on = host_traffic;
    fork
      begin
        wait_state(1 << STATE_DONE, 3500.0 * slots + 3000.0, "cancel", state);
        traffic_on = 1'b0;
      end
      if (host_traffic) memory_traffic();
    join
    cancel_ns = $realtime - step_start;
    check(state == STATE_DONE, $sformatf("%s: cancel done", what));
    note($sformatf("%s: core wrote %0d words, %0d differ from the model", what, probe_index, probe_errors));

    step_start = $realtime;
    memory_read(1'b1, RESULT_BASE, result_words, data, status);
    collect_ns = $realtime - step_start;
    errors = 0;
    for (int index = 0; index < result_words; index++)
      if (index >= data.size() || data[index] != result_words_expected[index]) begin
        if (errors < 4)
          note($sformatf("result word %0d: %08h, expected %08h", index, index < data.size() ? data[index] : 0,
                         result_words_expected[index]));
        errors++;
      end
    check(status == STATUS_OK && errors == 0,
          $sformatf("%s: %0d result words equal the model (%0d differ)", what, result_words, errors));

    read_core_counts(counted_slots, counted_windows);
    check(counted_slots == expect_slots_done && counted_windows == expect_windows_done,
          $sformatf("%s: core counts %0d slots and %0d windows, model %0d and %0d", what, counted_slots,
                    counted_windows, expect_slots_done, expect_windows_done));
    core_slots   = counted_slots;
    core_windows = counted_windows;

    read_header(header_words);
    read_ok(STALL_CANCEL, stall);
    check(header_words[2][1] && header_words[2][0] && header_words[14] == stall,
          $sformatf("%s: header shows the cancel done, %0d stalled core clocks", what, stall));
  endtask

  // Run the cancel step and reset sys_clk in its middle
  task automatic cancel_with_sys_reset(input real delay_us);
    int unsigned value;
    int unsigned events;
    int state;
    note("cancel with a sys_clk reset in its middle");
    write_ok(SEQ_CTRL, CMD_CANCEL);
    wait_state(1 << STATE_CANCEL, 200.0, "cancel start", state);
    #(delay_us * 1000.0);
    reset_in_traffic("sys", SHELL_ID, SHELL_ID_VALUE, STATUS_SLAVE);
    wait_core_idle(3000.0, "abort after the sys_clk reset");
    read_ok(ROOT_EVENTS, events);
    read_ok(SEQ_EVENTS, value);
    check(events[0] && events[1] && value[EV_CONTENTS_LOST],
          $sformatf("abort of the cancel recorded, root events %01h, sequencer events %03h", events, value));
    read_ok(SEQ_STATUS, value);
    check(value[3:0] == 4'(STATE_IDLE), $sformatf("sequencer idle after the reset (state %0d)", value[3:0]));
    write_ok(ROOT_EVENTS, 'hF);
  endtask

  // Request a clear and reset sys_clk while it runs. A clear is no step, so the reset must abort nothing.
  task automatic clear_with_sys_reset();
    bit running_before;
    bit running_after;
    note("clear with a sys_clk reset in its middle");
    write_ok(CORE_CTRL, 1);
    #(5000.0);
    running_before = board.dut.u_core.clear_busy;
    domain_reset("sys", 500.0);
    running_after = board.dut.u_core.clear_busy;
    check(running_before && running_after,
          $sformatf("clear running at the start and at the end of the sys_clk reset (%0b, %0b)", running_before,
                    running_after));
    wait_core_idle(3000.0, "clear after the sys_clk reset");
    check_no_step_aborted("after a sys_clk reset in a requested clear");
  endtask

  // Drop the PLL lock for 300 ns while the reference runs on. The converter takes its clock from the same
  // reference, so a stopped reference would move the converter too, which its model does not follow.
  task automatic pll_lock_drop(input real skew_ns);
    int unsigned value;
    note($sformatf("PLL lock drop, right side skew set to %0.2f ns", skew_ns));
    board.dut.u_clocks.u_pll.unlock_until = $realtime + 300.0;
    sys_resets++;
    #(300.0);
    right_skew_ns = skew_ns;
    if (skew_ns == 0.0) release board.dut.u_clocks.bridge_clk;
    wait_aligned(3000.0);
    read_ok(CLOCK_STATUS, value);
    check(value[0] && value[1] && value[11:8] != 0 && value[7:4] != 0,
          $sformatf("PLL locked again, dividers matched after %0d and %0d releases", value[11:8], value[7:4]));
    read_ok(SEQ_EVENTS, value);
    check(value[EV_CONTENTS_LOST], $sformatf("SDRAM contents reported lost, events %03h", value));
    check_no_transmit_errors("after the PLL relock");
  endtask

  // Stop the reference for 37 periods (301 ns) while the converter runs on, so the PLL loses lock. The
  // framing count pauses with it and comes back one word clock (37 modulo 4) off against the converter.
  // +reference_stop_periods=0 leaves the reference running, to show that the checks below catch it.
  int reference_stop_periods = 37;

  task automatic reference_stop();
    void'($value$plusargs("reference_stop_periods=%d", reference_stop_periods));
    note($sformatf("reference stopped for %0d periods while the converter runs on", reference_stop_periods));
    sys_resets++;
    board.ref_skip = reference_stop_periods;
  endtask

  // Stop the reference in mid-capture. The lock loss resets sys_clk, and after the relock the burst ends
  // INVALID with the PLL lock-loss cause and the SDRAM contents lost.
  task automatic reference_stop_arm();
    int unsigned events;
    int unsigned causes;
    int unsigned value;
    int state;

    write_ok(ROOT_EVENTS, 'hF);
    arm("refstop", state);
    read_ok(SEQ_EVENTS, events);
    read_ok(INVALID_CAUSE, causes);
    check(events[EV_CONTENTS_LOST] && events[EV_BURST_INVALID] && !events[EV_BURST_CAPTURED],
          $sformatf("reference stop: burst left without a capture, events %03h", events));
    check(state == STATE_INVALID && causes[10] && header_words[3][10] && !header_words[2][0],
          $sformatf("reference stop: burst invalid with the PLL lock-loss cause, state %0d, causes %04h, header causes %04h",
                    state, causes, header_words[3]));

    // The prototype relocks and aligns on its own, without a board reset
    wait_aligned(3000.0);
    read_ok(CLOCK_STATUS, value);
    check(value[0] && value[1] && value[11:8] != 0 && value[7:4] != 0,
          $sformatf("reference stop: PLL locked again, dividers matched after %0d and %0d releases", value[11:8],
                    value[7:4]));

    // The core was idle, so no step was aborted and the fused state is that of the last cancel
    read_ok(ROOT_EVENTS, value);
    check(value[0] == 1'b0, $sformatf("reference stop: no core step aborted, root events %01h", value));
    check_core_untouched("after the reference stop");
  endtask

  // Drift the reference against the converter by one picosecond a half period, up and back. Both ramps
  // count the same number of half periods, so that the reference ends on the converter's time grid
  // again. Ramps of equal time left it 24 ps off, which doubled the time steps of the rest of the run.
  task automatic phase_wander(input real ramp_us);
    int half_periods;
    half_periods = int'(ramp_us * 1000.0 / (2.0 * HALF_NS));
    note($sformatf("reference phase wanders against the converter over %0.0f us", 2 * ramp_us));
    board.ref_trim_ps = 1;
    repeat (half_periods) @(board.ref_clk);
    board.ref_trim_ps = -1;
    repeat (half_periods) @(board.ref_clk);
    board.ref_trim_ps = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Host port reset
  // ---------------------------------------------------------------------------

  // Reset usb_clk in the middle of a memory read, then read a register from the first clock after it
  task automatic usb_reset_test();
    int unsigned header_word;
    int unsigned value;
    int unsigned status;
    int unsigned items;
    bit ok;
    note("usb_clk reset in the middle of a memory read");
    host_take();
    board.u_host.send({OP_MEM_READ, 8'hEE, 16'd0});
    board.u_host.send({1'b1, 8'd0, 23'(CAPTURE_BASE)});
    board.u_host.send(4096);
    #(5000.0);
    fork
      domain_reset("usb", 300.0);
      begin
        #(100.0);
        board.u_host.flush();
      end
    join
    wait (board.dut.usb_rst_n === 1'b1);
    board.u_host.flush();
    header_word = {OP_REG_READ, 8'h55, 16'd1};
    board.u_host.send(header_word);
    board.u_host.send(SHELL_ID);
    board.u_host.expect_header(header_word, ok);
    board.u_host.receive(value, ok);
    board.u_host.finish_status(status, items);
    host_busy = 1'b0;
    check(ok && value == SHELL_ID_VALUE && status == STATUS_OK,
          $sformatf("register read from the first usb_clk cycle after the reset: %08h, status %0d", value, status));
  endtask

  // Local bus monitor on the units of the image. A unit's read word changes only in the clock
  // REG_READ_LATENCY after a read strobe to it, and the shell offers that word to the crossing two clocks
  // later. Clocks in which any unit is in reset are skipped.
  localparam int BUS_UNITS = 5;

  int          bus_reads;
  int          bus_errors;
  int unsigned bus_clock;
  logic [31:0] bus_rdata [BUS_UNITS];
  logic [31:0] bus_previous [BUS_UNITS];
  bit          bus_previous_response;
  bit          bus_read_open;
  int unsigned bus_read_clock;
  int          bus_read_unit;
  logic [31:0] bus_read_word;

  assign bus_rdata = '{board.dut.reg_rdata_port_a, board.dut.reg_rdata_port_b, board.dut.reg_rdata_mem_a, board.dut.reg_rdata_mem_b,
                       board.dut.reg_rdata_clocks};

  function automatic void bus_error(input string text);
    bus_errors++;
    if (bus_errors <= 10) note({"local bus error: ", text});
  endfunction

  always @(posedge board.dut.sys_clk) begin
    bus_clock++;
    if (board.dut.sys_rst_n !== 1'b1 || board.dut.sys_rst_n_sdram_a !== 1'b1 || board.dut.sys_rst_n_sdram_b !== 1'b1) begin
      bus_read_open = 1'b0;
    end else begin
      for (int unit = 0; unit < BUS_UNITS; unit++)
        if (bus_read_open && bus_read_unit == unit && bus_clock == bus_read_clock + REG_READ_LATENCY)
          bus_read_word = bus_rdata[unit];
        else if (bus_rdata[unit] !== bus_previous[unit])
          bus_error($sformatf("unit %0d word changed to %08h outside its answer clock", unit, bus_rdata[unit]));
      if (board.dut.u_regs.response_valid && !bus_previous_response && bus_read_open) begin
        if (bus_clock != bus_read_clock + REG_READ_LATENCY + 2 || board.dut.u_regs.response_sys !== bus_read_word)
          bus_error($sformatf("shell offered %08h %0d clocks after the strobe, unit %0d answered %08h",
                              board.dut.u_regs.response_sys, bus_clock - bus_read_clock, bus_read_unit, bus_read_word));
        bus_read_open = 1'b0;
      end
      if (board.dut.reg_read) begin
        if (!$onehot(board.dut.reg_select) || board.dut.reg_write || bus_read_open)
          bus_error($sformatf("read strobe with select %05b, write %b, last read open %b", board.dut.reg_select,
                              board.dut.reg_write, bus_read_open));
        bus_read_open  = 1'b1;
        bus_read_clock = bus_clock;
        bus_read_unit  = $clog2(board.dut.reg_select);
        bus_reads++;
      end
    end
    bus_previous_response = board.dut.u_regs.response_valid;
    bus_previous          = bus_rdata;
  end

  // Model-side checks over the whole run. A sys_clk reset stops refresh, so each one may cost one late
  // refresh per memory.
  int sys_resets = 0;
  int tx_b_resets = 0;

  task automatic model_checks();
    check(board.u_sdram_a.violations == 0 && board.u_sdram_b.violations == 0,
          $sformatf("SDRAM models saw %0d and %0d timing or command violations", board.u_sdram_a.violations,
                    board.u_sdram_b.violations));
    check(board.u_sdram_a.late_refreshes <= sys_resets && board.u_sdram_b.late_refreshes <= sys_resets,
          $sformatf("late refreshes %0d and %0d, at most one per sys_clk reset (%0d)", board.u_sdram_a.late_refreshes,
                    board.u_sdram_b.late_refreshes, sys_resets));
    check(board.u_host.protocol_errors == 0, $sformatf("USB bridge model saw %0d protocol errors", board.u_host.protocol_errors));
    check(stream_errors == 0, $sformatf("core FIFOs popped empty or pushed full %0d times", stream_errors));
    check(bus_reads > 0 && bus_errors == 0,
          $sformatf("local bus: %0d unit reads answered in clock %0d after the strobe, %0d errors", bus_reads,
                    REG_READ_LATENCY, bus_errors));
    // A reset of a transmit side may cut the frame that is on the pins, so each may leave one frame out
    // of step: port A resets with sys_clk, port B with sys_clk and tx_b_clk
    check(board.u_conv.tx_misframes[0] <= sys_resets && board.u_conv.tx_misframes[1] <= sys_resets + tx_b_resets,
          $sformatf("converter model saw %0d and %0d transmit frames out of step, at most %0d and %0d resets allow",
                    board.u_conv.tx_misframes[0], board.u_conv.tx_misframes[1], sys_resets, sys_resets + tx_b_resets));
  endtask

  // ---------------------------------------------------------------------------
  // Step servers
  // ---------------------------------------------------------------------------

  // The long steps run in processes of their own, and the tasks below hand them their arguments, so that
  // each step's code appears once in the C++ and not at every call (see the host server).
  bit    modulate_request = 1'b0;
  bit    modulate_compare;
  bit    arm_request = 1'b0;
  string arm_fault;
  int    arm_state;
  bit    valid_arm_request = 1'b0;
  string valid_arm_what;
  bit    valid_arm_flags [3];
  bit    cancel_request = 1'b0;
  string cancel_what;
  bit    cancel_traffic;

  initial
    forever begin
      wait (modulate_request);
      run_modulate(modulate_compare);
      modulate_request = 1'b0;
    end

  initial
    forever begin
      wait (arm_request);
      run_arm(arm_fault, arm_state);
      arm_request = 1'b0;
    end

  initial
    forever begin
      wait (valid_arm_request);
      run_valid_arm(valid_arm_what, valid_arm_flags[0], valid_arm_flags[1], valid_arm_flags[2]);
      valid_arm_request = 1'b0;
    end

  initial
    forever begin
      wait (cancel_request);
      run_cancel(cancel_what, cancel_traffic);
      cancel_request = 1'b0;
    end

  task automatic modulate(input bit compare);
    modulate_compare = compare;
    modulate_request = 1'b1;
    wait (!modulate_request);
  endtask

  task automatic arm(input string fault, output int state);
    arm_fault   = fault;
    arm_request = 1'b1;
    wait (!arm_request);
    state = arm_state;
  endtask

  task automatic valid_arm(input string what, input bit after_relock = 1'b0, input bit after_reset = 1'b0,
                           input bit after_reference_stop = 1'b0);
    valid_arm_what    = what;
    valid_arm_flags   = '{after_relock, after_reset, after_reference_stop};
    valid_arm_request = 1'b1;
    wait (!valid_arm_request);
  endtask

  task automatic cancel(input string what, input bit host_traffic = 1'b1);
    cancel_what    = what;
    cancel_traffic = host_traffic;
    cancel_request = 1'b1;
    wait (!cancel_request);
  endtask

  `include "tb/top/tb_top_trace.svh"
  `include "tb/top/tb_top_offset.svh"
  `include "tb/top/tb_top_lockloss.svh"
  `include "tb/top/tb_top_full.svh"

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Phases of the run, from +phases: one name, or several joined by "+" (resets+bursts)
  string phase_list [$];

  function automatic bit phase_on(input string name);
    foreach (phase_list[index])
      if (phase_list[index] == name ||
          (phase_list[index] == "all" && (name == "resets" || name == "bursts" || name == "trace" || name == "host")))
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int          bursts;
    int          handle;
    int          seed;
    int          timeout_ms;
    int          state;
    int unsigned value;
    string       phases;
    int          first;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/toptb/vectors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_ms=%d", timeout_ms)) timeout_ms = 400;
    if (!$value$plusargs("phases=%s", phases)) phases = "all";
    void'($urandom(seed));

    // Converter phase offsets from the seed. They are whole bit periods and the lanes are not skewed, so
    // that the converter changes its pins only at times when the FPGA clocks also change, which keeps the
    // run several times faster. The converter testbench covers fractional phases and lane skews.
    for (int port = 0; port < 2; port++) begin
      board.u_conv.rx_phase_ns[port] = 2.0 * HALF_NS * (1 + $urandom % 8);
      board.u_conv.loop_delay[port]  = LOOP_DELAY;
      for (int lane = 0; lane < 3; lane++)
        board.u_conv.lane_skew_ns[port][lane] = 0.0;
    end
    note($sformatf("seed %0d, receive phases %0.3f and %0.3f ns, phases %s", seed, board.u_conv.rx_phase_ns[0],
                   board.u_conv.rx_phase_ns[1], phases));

    // Split the phase list and refuse an unknown phase, which would otherwise pass on the bring-up checks
    first = 0;
    for (int index = 0; index <= phases.len(); index++)
      if (index == phases.len() || phases[index] == "+") begin
        phase_list.push_back(phases.substr(first, index - 1));
        first = index + 1;
      end
    foreach (phase_list[index])
      case (phase_list[index])
        "all", "resets", "memory", "bursts", "full", "trace", "host", "offset", "lockloss": ;
        default: begin
          check(0, {"phase ", phase_list[index], " known"});
          finish_run();
        end
      endcase

    handle = $fopen({vectors, "/bursts.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", bursts) != 1) begin
      check(0, {"vector folder ", vectors, " readable"});
      finish_run();
    end
    $fclose(handle);

    fork
      begin
        #(timeout_ms * 1.0e6);
        check(0, $sformatf("run finished within %0d ms of simulated time", timeout_ms));
        finish_run();
      end
    join_none

    // Bring-up
    #(200.0);
    rst_n = 1'b1;
    board.u_host.checking = 1'b1;
    wait (board.dut.usb_rst_n === 1'b1 && board.dut.core_rst_n === 1'b1);
    #(1000.0);
    read_ok(CORE_ID, value);
    check(value == 32'h5C1C_0001, $sformatf("core identifier %08h", value));
    wait_aligned(3000.0);
    read_ok(SHELL_ID, value);
    check(value == SHELL_ID_VALUE, $sformatf("shell identifier %08h", value));
    note("PLL locked and both converter ports aligned");
    check_no_transmit_errors("after the board reset");
    check_no_step_aborted("after the board reset");

    // Resets of the register domains with host traffic running across them
    if (phase_on("resets")) begin
      reset_in_traffic("core", CORE_ID, 32'h5C1C_0001, STATUS_BUS);
      wait_core_idle(3000.0, "clear after the core reset");
      reset_in_traffic("sys", SHELL_ID, SHELL_ID_VALUE, STATUS_SLAVE);
      clear_with_sys_reset();
      usb_reset_test();
      wait_aligned(3000.0);
      check_no_transmit_errors("after the sys_clk resets");
    end
    read_core_counts(core_slots, core_windows);

    // Host memory path alone
    if (phase_on("memory")) begin
      load_burst(0);
      load_tones();
    end

    // First burst, with faults on its replay. The first fault's capture locates the receive files.
    if (phase_on("bursts")) begin
      load_burst(0);
      load_tones();
      modulate(1'b1);
      invalid_arm("frame", 1 << 3);
      invalid_arm("dropout", (1 << 0) | (1 << 4) | (1 << 8));
      invalid_arm("rx_b", (1 << 1) | (1 << 5));
      invalid_arm("abort", 1 << 11);
      if (lead_known) begin
        valid_arm("burst 0");
        cancel("burst 0");
      end
    end

    // Second burst: transmit B reset and reference drift on its replays, a sys_clk reset in the middle of
    // its cancel step, a PLL lock drop, then the whole burst again with the right side skewed
    if (phase_on("bursts") && bursts > 1 && lead_known) begin
      int counted_slots;
      int counted_windows;
      int unsigned errors_before [2];
      int unsigned errors_after [2];
      load_burst(1);
      load_tones();
      note("host bridge throttled from here on");
      board.u_host.throttle_tx = 1'b1;
      board.u_host.throttle_rx = 1'b1;
      modulate(1'b1);
      read_ok(PORT_TX_ERRORS_A, errors_before[0]);
      read_ok(PORT_TX_ERRORS_B, errors_before[1]);
      arm("tx_b", state);
      note($sformatf("transmit B reset in mid-replay ended in state %0d, causes %04h", state, header_words[3]));
      read_ok(PORT_TX_ERRORS_A, errors_after[0]);
      read_ok(PORT_TX_ERRORS_B, errors_after[1]);
      check(errors_after[1][15:0] > errors_before[1][15:0] && errors_after[0] == errors_before[0],
            $sformatf("transmit B reset in mid-replay: port B counted %0d drops, port A %0d",
                      errors_after[1][15:0] - errors_before[1][15:0], errors_after[0][15:0] - errors_before[0][15:0]));
      fork
        phase_wander(200.0);
        valid_arm("burst 1");
      join
      cancel_with_sys_reset(150.0);
      read_core_counts(counted_slots, counted_windows);
      check(counted_slots == core_slots && counted_windows == core_windows,
            $sformatf("aborted cancel left the state of the valid bursts (%0d slots, %0d windows fused since)",
                      counted_slots - core_slots, counted_windows - core_windows));
      read_plan($sformatf("%s/abort/s%0d_w%0d/plan.txt", vectors, counted_slots - core_slots,
                          counted_windows - core_windows));
      $readmemh($sformatf("%s/abort/s%0d_w%0d/result.hex", vectors, counted_slots - core_slots,
                          counted_windows - core_windows), result_words_expected, 0, result_words - 1);
      core_slots   = counted_slots;
      core_windows = counted_windows;
      load_tones();
      modulate(1'b1);
      valid_arm("burst 1 again", 1'b0, 1'b1);
      cancel("burst 1 again");
    end

    // Reference stop in mid-capture of the third burst, then the burst loaded and armed again by register.
    // Its cancel below shows that the fused state of the first two bursts came through.
    if (phase_on("bursts") && bursts > 2 && lead_known) begin
      load_burst(2);
      load_tones();
      modulate(1'b1);
      reference_stop_arm();
      load_tones();
      modulate(1'b1);
      valid_arm("after the reference stop", 1'b0, 1'b0, 1'b1);
    end

    // Third burst: plain, to apply a coefficient set carried from an earlier burst
    if (phase_on("bursts") && bursts > 2 && lead_known) begin
      load_burst(2);
      load_tones();
      modulate(1'b1);
      valid_arm("burst 2");
      cancel("burst 2");
    end

    // PLL lock drop, then a replay with the right side skewed: both antennas must still leave in the same
    // sample. The SDRAM contents are lost, so the tones are loaded and modulated again.
    if (phase_on("bursts") && bursts > 1 && lead_known) begin
      pll_lock_drop(3.0);
      load_tones();
      modulate(1'b1);
      valid_arm("after the PLL relock, right side skewed", 1'b1);
    end

    // One full-size burst with its rates and durations, outside CI
    if (phase_on("full")) full_burst();

    if (phase_on("trace")) trace_phase();
    if (phase_on("host")) host_error_phase();
    if (phase_on("offset")) offset_phase();
    if (phase_on("lockloss")) lockloss_phase();

    model_checks();
    finish_run();
  end

endmodule

// Board flight with a delay set at run time. Every edge is queued, because Verilator evaluates the right
// side of an intra-assignment delay at the later time.
module tb_top_flight #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  real              delay_ns,
  output logic [WIDTH-1:0] z
);

  realtime          due [$];
  logic [WIDTH-1:0] level [$];
  event             pushed;

  initial z = '0;

  always @(a) begin
    due.push_back($realtime + delay_ns);
    level.push_back(a);
    -> pushed;
  end

  initial
    forever begin
      if (due.size() == 0)
        @(pushed);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      z = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end

endmodule
