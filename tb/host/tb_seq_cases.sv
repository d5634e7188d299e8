// Sequencer command, reset and header cases

module tb_seq_cases;

  import shell_host_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  logic sys_clk = 1'b0;
  logic sys_arst_n = 1'b0;
  logic keep_arst_n = 1'b0;
  logic sys_rst_n;
  logic sys_keep_rst_n;
  logic pll_locked = 1'b1;

  always #4069ps sys_clk = ~sys_clk;

  lib_reset_sync u_sys_reset  (.clk(sys_clk), .arst_n(sys_arst_n),  .rst_n_out(sys_rst_n));
  lib_reset_sync u_keep_reset (.clk(sys_clk), .arst_n(keep_arst_n), .rst_n_out(sys_keep_rst_n));

  logic [1:0] sample_frame = 2'd0;
  always @(posedge sys_clk) sample_frame <= sample_frame + 2'd1;

  // commands
  logic cmd_modulate = 1'b0;
  logic cmd_arm      = 1'b0;
  logic cmd_cancel   = 1'b0;
  logic cmd_abort    = 1'b0;
  logic [EVENT_BITS-1:0] events;
  seq_figures_t figures;

  // core stand-in
  logic        core_cmd_valid;
  logic        core_cmd_ready = 1'b1;
  logic [1:0]  core_cmd_step;
  logic [6:0]  core_cmd_slots;
  logic        core_abort_request;
  logic        core_done = 1'b0;
  logic        core_busy = 1'b0;
  logic        core_abort_seen = 1'b0;
  int          core_count = 0;

  always @(posedge sys_clk) begin
    core_done       <= 1'b0;
    core_abort_seen <= core_abort_request;
    if (core_abort_request) begin
      core_busy <= 1'b0;
    end else if (core_cmd_valid && core_cmd_ready && !core_busy) begin
      core_busy  <= 1'b1;
      core_count <= 40;
    end else if (core_busy) begin
      core_count <= core_count - 1;
      if (core_count == 1) begin
        core_busy <= 1'b0;
        core_done <= 1'b1;
      end
    end
  end

  // converter port stand-ins
  logic        tx_strobe;
  logic [31:0] tx_data_a;
  logic [31:0] tx_data_b;
  logic        rx_aligned_a = 1'b1;
  logic        rx_aligned_b = 1'b1;
  logic        rx_fifo_error_a = 1'b0;
  logic        rx_frame_error_a = 1'b0;
  int          port_cycle = 0;
  logic [31:0] rx_count = '0;

  always @(posedge sys_clk) begin
    port_cycle <= port_cycle + 1;
    rx_count   <= rx_count + 1;
  end

  // SDRAM A port stream: a read stream that is prefetched after 8 clocks
  logic        a_port_start, a_port_write, a_port_stop, a_port_rd_pop;
  logic [22:0] a_port_address;
  logic [23:0] a_port_length;
  logic        a_port_ready = 1'b0;
  int          a_left = 0;
  int          a_wait = 0;
  logic [31:0] a_word = '0;

  always @(posedge sys_clk)
    if (a_port_start) begin
      a_left <= a_port_length;
      a_wait <= 8;
      a_port_ready <= 1'b0;
    end else if (a_port_stop) begin
      a_left <= 0;
      a_port_ready <= 1'b0;
    end else begin
      if (a_wait > 0) a_wait <= a_wait - 1;
      if (a_wait == 1) a_port_ready <= 1'b1;
      if (a_port_rd_pop && a_left > 0 && a_port_ready) begin
        a_left <= a_left - 1;
        a_word <= a_word + 1;
      end
    end

  // SDRAM B port stream: a write stream, ready when idle and every word is written
  logic        b_port_start, b_port_write, b_port_stop, b_port_wr_push;
  logic [22:0] b_port_address;
  logic [23:0] b_port_length;
  logic [31:0] b_port_wr_data;
  logic        b_port_ready = 1'b1;
  logic        b_port_full;
  bit          choke = 1'b0;
  bit          random_full = 1'b0;
  logic        random_bit = 1'b0;
  int          b_left = 0;
  bit          header_stream = 1'b0;
  logic [31:0] pushed [$];

  always @(posedge sys_clk) random_bit <= $urandom_range(0, 2) == 0;
  assign b_port_full = choke || (random_full && header_stream && random_bit);

  always @(posedge sys_clk)
    if (b_port_start) begin
      b_left        <= b_port_length;
      b_port_ready  <= 1'b0;
      header_stream <= b_port_address == 23'h7FFC00;
      if (b_port_address == 23'h7FFC00) pushed.delete();
    end else if (b_port_stop) begin
      b_left       <= 0;
      b_port_ready <= 1'b1;
    end else begin
      if (b_port_wr_push && b_left > 0) begin
        b_left <= b_left - 1;
        if (header_stream) pushed.push_back(b_port_wr_data);
      end
      if (b_left == 0) b_port_ready <= 1'b1;
    end

  // core streams
  logic a_core_start, a_core_stop, a_core_write_enable, b_core_start, b_core_stop, b_core_write_enable;
  logic [22:0] a_core_read_address, a_core_write_address, b_core_read_address, b_core_write_address;
  logic [23:0] a_core_read_length, b_core_read_length;
  logic a_core_ready = 1'b0;
  logic b_core_ready = 1'b0;

  always @(posedge sys_clk) begin
    if (a_core_start || a_core_stop) a_core_ready <= 1'b0;
    else a_core_ready <= 1'b1;
    if (b_core_start || b_core_stop) b_core_ready <= 1'b0;
    else b_core_ready <= 1'b1;
  end

  shell_sequencer u_seq (
    .sys_clk (sys_clk), .sys_rst_n (sys_rst_n), .sys_keep_rst_n (sys_keep_rst_n), .pll_locked (pll_locked),
    .sample_frame (sample_frame), .reference_stops (4'd0),
    .cmd_modulate (cmd_modulate), .cmd_arm (cmd_arm), .cmd_cancel (cmd_cancel), .cmd_abort (cmd_abort),
    .burst_slots (7'd1), .capture_offset (10'd12), .events (events), .figures (figures),
    .core_cmd_valid (core_cmd_valid), .core_cmd_ready (core_cmd_ready), .core_cmd_step (core_cmd_step),
    .core_cmd_slots (core_cmd_slots), .core_abort_request (core_abort_request), .core_done (core_done),
    .core_done_stalls (32'd7), .core_busy (core_busy), .core_abort_seen (core_abort_seen), .core_up (1'b1),
    .tx_strobe (tx_strobe), .tx_data_a (tx_data_a), .tx_data_b (tx_data_b),
    .rx_valid_a (port_cycle % 4 == 1 && rx_aligned_a), .rx_data_a (rx_count), .rx_aligned_a (rx_aligned_a),
    .rx_fifo_error_a (rx_fifo_error_a), .rx_frame_error_a (rx_frame_error_a), .rx_clock_lost_a (1'b0),
    .rx_figure_a (32'h0000_0A11), .rx_read_delay_a (2'd1),
    .rx_valid_b (port_cycle % 4 == 2 && rx_aligned_b), .rx_data_b (~rx_count), .rx_aligned_b (rx_aligned_b),
    .rx_fifo_error_b (1'b0), .rx_frame_error_b (1'b0), .rx_clock_lost_b (1'b0),
    .rx_figure_b (32'h0000_0B22), .rx_read_delay_b (2'd2),
    .mem_a_port_start (a_port_start), .mem_a_port_write (a_port_write), .mem_a_port_address (a_port_address),
    .mem_a_port_length (a_port_length), .mem_a_port_stop (a_port_stop), .mem_a_port_ready (a_port_ready),
    .mem_a_port_rd_valid (a_left > 0 && a_port_ready), .mem_a_port_rd_data (a_word),
    .mem_a_port_rd_pop (a_port_rd_pop),
    .mem_a_core_start (a_core_start), .mem_a_core_read_address (a_core_read_address),
    .mem_a_core_read_length (a_core_read_length), .mem_a_core_write_address (a_core_write_address),
    .mem_a_core_write_enable (a_core_write_enable), .mem_a_core_stop (a_core_stop),
    .mem_a_core_ready (a_core_ready),
    .mem_b_port_start (b_port_start), .mem_b_port_write (b_port_write), .mem_b_port_address (b_port_address),
    .mem_b_port_length (b_port_length), .mem_b_port_stop (b_port_stop), .mem_b_port_ready (b_port_ready),
    .mem_b_port_wr_push (b_port_wr_push), .mem_b_port_wr_data (b_port_wr_data),
    .mem_b_port_wr_full (b_port_full),
    .mem_b_core_start (b_core_start), .mem_b_core_read_address (b_core_read_address),
    .mem_b_core_read_length (b_core_read_length), .mem_b_core_write_address (b_core_write_address),
    .mem_b_core_write_enable (b_core_write_enable), .mem_b_core_stop (b_core_stop),
    .mem_b_core_ready (b_core_ready)
  );

  // sticky events as the register block keeps them
  logic [EVENT_BITS-1:0] seen_events = '0;
  always @(posedge sys_clk) seen_events <= seen_events | events;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[tb_seq_cases] %0t pass: %s", $time, what);
    end else begin
      failed++;
      $display("[tb_seq_cases] %0t FAIL: %s", $time, what);
    end
  endtask

  // Raise one command for one clock from a falling edge
  task automatic strobe(input bit modulate, input bit arm, input bit cancel, input bit abort);
    @(negedge sys_clk);
    cmd_modulate = modulate;
    cmd_arm      = arm;
    cmd_cancel   = cancel;
    cmd_abort    = abort;
    @(negedge sys_clk);
    cmd_modulate = 1'b0;
    cmd_arm      = 1'b0;
    cmd_cancel   = 1'b0;
    cmd_abort    = 1'b0;
  endtask

  task automatic wait_for(input seq_state_t target, input int limit, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < limit && !reached; i++) begin
      @(posedge sys_clk);
      reached = figures.state == target;
    end
  endtask

  task automatic settle_in(input seq_state_t target, input string what);
    bit reached;
    wait_for(target, 200000, reached);
    if (!reached)
      $display("[tb_seq_cases]   state %s, cause %h, events %b", u_seq.state.name(), figures.invalid_cause, seen_events);
    check(reached, what);
    repeat (4) @(posedge sys_clk);
  endtask

  // Snapshot the header words when the header state ends and compare the pushed words with them
  logic [31:0] expected [16];

  task automatic check_header(input string what);
    bit ok;
    for (int i = 0; i < 16; i++) expected[i] = u_seq.header_words[i];
    ok = pushed.size() == 16;
    for (int i = 0; i < 16 && ok; i++) ok = pushed[i] == expected[i];
    if (!ok)
      for (int i = 0; i < pushed.size(); i++)
        $display("[tb_seq_cases]   word %0d pushed %08h expected %08h", i, pushed[i], i < 16 ? expected[i] : 0);
    check(ok, what);
  endtask

  bit reached;
  int bursts_before;

  // Raise a frame error of port A for one clock, offset clocks after the arm strobe
  task automatic arm_with_frame_error(input int offset);
    @(negedge sys_clk);
    if (offset < 0) begin
      rx_frame_error_a = 1'b1;
      @(negedge sys_clk);
      rx_frame_error_a = 1'b0;
    end
    cmd_arm = 1'b1;
    rx_frame_error_a = offset == 0;
    @(negedge sys_clk);
    cmd_arm = 1'b0;
    rx_frame_error_a = 1'b0;
    if (offset > 0) begin
      repeat (offset - 1) @(negedge sys_clk);
      rx_frame_error_a = 1'b1;
      @(negedge sys_clk);
      rx_frame_error_a = 1'b0;
    end
  endtask

  // Assert the sys_clk reset offset clocks after the edge that takes the arm strobe, or in the strobe
  // clock for a negative offset
  task automatic arm_with_reset(input int offset);
    @(negedge sys_clk);
    cmd_arm = 1'b1;
    if (offset < 0)
      sys_arst_n = 1'b0;
    @(posedge sys_clk);
    #1ns;
    repeat (offset) begin
      @(posedge sys_clk);
      #1ns;
    end
    sys_arst_n = 1'b0;
    @(negedge sys_clk);
    cmd_arm = 1'b0;
    #300ns;
    sys_arst_n = 1'b1;
    repeat (400) @(posedge sys_clk);
  endtask

  initial begin
    $display("[tb_seq_cases] reset");
    #200ns;
    sys_arst_n  = 1'b1;
    keep_arst_n = 1'b1;
    #1us;

    // run a burst with a random full flag under both headers
    $display("[tb_seq_cases] burst with a random full flag under the headers");
    random_full = 1'b1;
    strobe(1, 0, 0, 0);
    settle_in(SEQ_READY, "modulate reaches READY");
    strobe(0, 1, 0, 0);
    settle_in(SEQ_CAPTURED, "arm reaches CAPTURED");
    check_header("capture header words in order");
    check(expected[11] == 15360 && expected[12] == 15360 && expected[4] == 12, "capture header figures");
    strobe(0, 0, 1, 0);
    settle_in(SEQ_DONE, "cancel reaches DONE");
    check_header("cancel header words in order");
    random_full = 1'b0;

    // place a one-clock frame error from a clock before to two clocks after the arm strobe
    $display("[tb_seq_cases] frame error against the arm strobe");
    for (int offset = -1; offset <= 2; offset++) begin
      strobe(1, 0, 0, 0);
      settle_in(SEQ_READY, "modulate before the arm");
      arm_with_frame_error(offset);
      wait_for(SEQ_HEADER, 200000, reached);
      settle_in(figures.invalid_cause != 0 ? SEQ_INVALID : SEQ_CAPTURED, "burst closed");
      $display("[tb_seq_cases] frame error %0d clock(s) after the arm strobe: %s, cause %h, frame errors %0d",
               offset, u_seq.state.name(), figures.invalid_cause, figures.frame_errors_a);
      if (offset < 0)
        check(figures.state == SEQ_CAPTURED, "frame error before the arm strobe does not count");
      else if (offset == 0)
        check(figures.state == SEQ_CAPTURED && figures.invalid_cause == 0 && figures.frame_errors_a == 0,
              "frame error in the clock of the arm strobe does not count");
      else
        check(figures.state == SEQ_INVALID && figures.invalid_cause == 13'h4,
              $sformatf("frame error %0d clock(s) after the arm strobe ends the burst INVALID", offset));
      if (figures.invalid_cause[2])
        check(figures.frame_errors_a == 1,
              $sformatf("frame error %0d clock(s) after the arm strobe counted with its cause", offset));
    end

    // give several command bits in one write
    $display("[tb_seq_cases] several command bits");
    strobe(0, 1, 0, 1);
    wait_for(SEQ_HEADER, 200000, reached);
    settle_in(SEQ_INVALID, "arm with the abort bit ends INVALID");
    check(figures.invalid_cause == 13'h800, "abort bit with a taken arm gives cause bit 11 alone");
    seen_events = '0;
    strobe(1, 0, 0, 1);
    settle_in(SEQ_READY, "modulate with the abort bit runs");
    check(!seen_events[EV_COMMAND_REFUSED] && !seen_events[EV_STEP_ABORTED],
          "abort bit with modulate dropped without an event");

    // place an abort from a clock before to a clock after an invalidating event in REPLAY
    $display("[tb_seq_cases] abort against a frame error in REPLAY");
    for (int offset = -1; offset <= 1; offset++) begin
      strobe(0, 1, 0, 0);
      wait_for(SEQ_REPLAY, 200000, reached);
      repeat (200) @(negedge sys_clk);
      seen_events = '0;
      cmd_abort = offset <= 0;
      rx_frame_error_a = offset >= 0;
      @(negedge sys_clk);
      cmd_abort = offset > 0;
      rx_frame_error_a = offset < 0;
      @(negedge sys_clk);
      cmd_abort = 1'b0;
      rx_frame_error_a = 1'b0;
      settle_in(SEQ_INVALID, "burst invalid");
      $display("[tb_seq_cases] abort %0d clock(s) after the frame error: cause %h, refused %b", offset,
               figures.invalid_cause, seen_events[EV_COMMAND_REFUSED]);
      check((figures.invalid_cause[11] && !seen_events[EV_COMMAND_REFUSED]) ||
            (figures.invalid_cause == 13'h004 && seen_events[EV_COMMAND_REFUSED]),
            $sformatf("abort %0d clock(s) after the frame error carried out or refused", offset));
    end

    // assert a sys_clk reset from the clock of the arm strobe to the third clock after it
    $display("[tb_seq_cases] sys_clk reset against the arm");
    for (int offset = -1; offset <= 2; offset++) begin
      strobe(1, 0, 0, 0);
      settle_in(SEQ_READY, "modulate before the reset");
      bursts_before = figures.burst_count;
      pushed.delete();
      arm_with_reset(offset);
      $display("[tb_seq_cases] reset %0d clock(s) after the arm strobe: %s, cause %h, %0d header words, %0d burst(s)",
               offset + 1, u_seq.state.name(), figures.invalid_cause, pushed.size(), figures.burst_count - bursts_before);
      if (offset <= 0)
        check(figures.state == SEQ_IDLE && pushed.size() == 0 && figures.burst_count == bursts_before,
              $sformatf("reset %0d clock(s) after the arm strobe drops the arm without a header", offset + 1));
      else
        check(figures.state == SEQ_INVALID && figures.invalid_cause[10] && pushed.size() == 16,
              $sformatf("reset %0d clock(s) after the arm strobe ends the burst INVALID with its header", offset + 1));
    end

    // cut a burst, then cut its header at word 6 with a second reset
    $display("[tb_seq_cases] second reset in the header of a cut burst");
    strobe(1, 0, 0, 0);
    settle_in(SEQ_READY, "modulate before the cut burst");
    strobe(0, 1, 0, 0);
    wait_for(SEQ_REPLAY, 200000, reached);
    repeat (100) @(posedge sys_clk);
    sys_arst_n = 1'b0;
    #300ns;
    sys_arst_n = 1'b1;
    wait (u_seq.header_phase == 2'd2 && u_seq.header_index == 4'd6);
    choke = 1'b1;
    repeat (3) @(posedge sys_clk);
    sys_arst_n = 1'b0;
    #300ns;
    sys_arst_n = 1'b1;
    choke = 1'b0;
    random_full = 1'b1;
    settle_in(SEQ_INVALID, "cut burst closed INVALID after the second reset");
    check_header("header words of the cut burst written again in order");
    check(figures.invalid_cause[10], "cut burst carries the lock-loss cause");
    random_full = 1'b0;

    // board reset in REPLAY
    $display("[tb_seq_cases] board reset in a burst");
    strobe(1, 0, 0, 0);
    settle_in(SEQ_READY, "modulate before the board reset");
    strobe(0, 1, 0, 0);
    wait_for(SEQ_REPLAY, 200000, reached);
    repeat (100) @(posedge sys_clk);
    pushed.delete();
    keep_arst_n = 1'b0;
    sys_arst_n  = 1'b0;
    #300ns;
    keep_arst_n = 1'b1;
    sys_arst_n  = 1'b1;
    repeat (300) @(posedge sys_clk);
    check(figures.state == SEQ_IDLE && figures.invalid_cause == 0 && pushed.size() == 0 && figures.burst_count == 0,
          "board reset in REPLAY returns to IDLE with nothing open");

    $display("[tb_seq_cases] %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("[tb_seq_cases] FAIL: time-out");
    $display("[tb_seq_cases] %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
