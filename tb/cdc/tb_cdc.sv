// CDC library testbench

module cdc_bench #(
  parameter string NAME     = "bench",
  parameter int    A_HALF   = 4069,
  parameter int    B_HALF   = 10171,
  parameter int    A_START  = 100,
  parameter int    B_START  = 3000,
  parameter int    RUN_NS   = 100000
) (
  output int passed,
  output int failed,
  output bit done
);

  // clocks
  logic a_clk = 1'b0;
  logic b_clk = 1'b0;

  initial begin
    #(A_START);
    forever #(A_HALF) a_clk = ~a_clk;
  end

  // side B clock can stop, as a lost receive clock does
  bit b_clk_run = 1'b1;

  initial begin
    #(B_START);
    forever #(B_HALF) if (b_clk_run || b_clk) b_clk = ~b_clk;
  end

  // domain resets
  logic a_arst_n = 1'b0;
  logic b_arst_n = 1'b0;
  logic a_rst_n;
  logic b_rst_n;

  lib_reset_sync u_a_domain (.clk(a_clk), .arst_n(a_arst_n), .rst_n_out(a_rst_n));
  lib_reset_sync u_b_domain (.clk(b_clk), .arst_n(b_arst_n), .rst_n_out(b_rst_n));

  // units under test
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic [3:0]  fifo_wr_level;
  logic        fifo_rd_en;
  logic [31:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic [3:0]  fifo_rd_level;

  cdc_fifo #(.WIDTH(32), .ADDR_BITS(3)) u_fifo (
    .wr_clk   (a_clk),
    .wr_rst_n (a_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .wr_level (fifo_wr_level),
    .rd_clk   (b_clk),
    .rd_rst_n (b_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_rd_empty),
    .rd_level (fifo_rd_level)
  );

  logic        hs_src_valid;
  logic [15:0] hs_src_data;
  logic        hs_src_ready;
  logic        hs_dst_valid;
  logic [15:0] hs_dst_data;
  logic        hs_dst_ack;

  cdc_handshake #(.WIDTH(16)) u_handshake (
    .src_clk   (b_clk),
    .src_rst_n (b_rst_n),
    .src_valid (hs_src_valid),
    .src_data  (hs_src_data),
    .src_ready (hs_src_ready),
    .dst_clk   (a_clk),
    .dst_rst_n (a_rst_n),
    .dst_valid (hs_dst_valid),
    .dst_data  (hs_dst_data),
    .dst_ack   (hs_dst_ack)
  );

  logic pulse_src;
  logic pulse_dst;

  cdc_pulse u_pulse (
    .src_clk   (a_clk),
    .src_rst_n (a_rst_n),
    .src_pulse (pulse_src),
    .dst_clk   (b_clk),
    .dst_rst_n (b_rst_n),
    .dst_pulse (pulse_dst)
  );

  // checker state
  int          errors;
  logic [31:0] fifo_expect [$];
  logic [15:0] hs_expect [$];
  int          pulse_pending;
  bit          drop_a;
  bit          drop_b;
  int          a_edges_in_reset;
  int          b_edges_in_reset;
  int          fifo_moved;
  int          hs_moved;
  int          pulse_moved;
  int          level_errors;
  bit          b_stopped_reset;
  int          full_cycles;
  int          empty_cycles;
  int          refuse_errors;
  logic [31:0] fifo_first_after_reset;
  bit          fifo_first_pending;
  bit          fifo_first_seen;
  int          fifo_first_checks;
  bit          hs_first_pending;
  bit          hs_first_seen;
  logic [15:0] hs_first_word;
  int          hs_first_checks;

  // traffic knobs
  int          write_percent;
  int          read_percent;
  int          ack_percent;
  bit          force_access_a;
  bit          force_access_b;
  bit          traffic_on;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("  [%s] ERROR at %0t ps: %s", NAME, $time, what);
  endfunction

  // Discard the queues at each reset assertion; the first edge after it is undefined for the
  // client, because the units reset on that edge.
  always @(negedge a_arst_n or negedge b_arst_n) begin
    fifo_expect.delete();
    hs_expect.delete();
    pulse_pending = 0;
    drop_a = 1'b1;
    drop_b = 1'b1;
  end

  // side A: FIFO writer, handshake receiver, pulse source
  logic [31:0] fifo_count = 32'h0;
  int          pulse_gap;
  logic [15:0] hs_data_held;
  bit          hs_valid_held;

  always @(posedge a_clk) begin
    bit in_reset;
    bit write_taken;
    in_reset = !a_arst_n || !b_arst_n;
    a_edges_in_reset = in_reset ? a_edges_in_reset + 1 : 0;

    // check refusal while in reset or while side B has not come out of its own
    if (a_edges_in_reset >= 2 || (b_stopped_reset && a_rst_n)) begin
      if (!fifo_wr_full) begin refuse_errors++; fail("fifo accepts a write during reset"); end
      if (hs_dst_valid)  begin refuse_errors++; fail("handshake offers a word during reset"); end
    end

    // record accepted writes
    if (fifo_wr_en && !fifo_wr_full && !drop_a) begin
      fifo_expect.push_back(fifo_wr_data);
      if (fifo_first_pending) begin
        fifo_first_after_reset = fifo_wr_data;
        fifo_first_pending = 1'b0;
        fifo_first_seen = 1'b1;
      end
    end
    if (fifo_wr_level > 4'd8 || (!u_fifo.wr_up && fifo_wr_level != 4'd0)) begin
      level_errors++; fail($sformatf("fifo wr_level %0d out of range", fifo_wr_level));
    end
    if (u_fifo.wr_up && fifo_wr_level[3] != fifo_wr_full) begin
      level_errors++; fail("fifo wr_full disagrees with wr_level");
    end
    if (fifo_wr_full) full_cycles++;

    // check handshake words
    if (hs_dst_valid && hs_valid_held && hs_dst_data != hs_data_held && !drop_a)
      fail("handshake data changed while waiting for ack");
    if (hs_dst_valid && hs_dst_ack && !drop_a) begin
      if (hs_expect.size() == 0)
        fail("handshake delivers a word never sent");
      else begin
        logic [15:0] want;
        want = hs_expect.pop_front();
        if (want != hs_dst_data) fail($sformatf("handshake got %h, want %h", hs_dst_data, want));
        if (hs_first_seen && want == hs_first_word) begin
          hs_first_checks++;
          hs_first_seen = 1'b0;
        end
      end
      hs_moved++;
    end
    hs_valid_held = hs_dst_valid && !hs_dst_ack;
    hs_data_held  = hs_dst_data;

    // record accepted pulses
    if (pulse_src && u_pulse.src_up && !drop_a)
      pulse_pending++;

    drop_a = 1'b0;

    // Drive the next cycle from what was accepted on this edge. A refused write is held, and a new
    // word always differs from the last.
    write_taken = fifo_wr_en && !fifo_wr_full;
    #1;
    if (write_taken)
      fifo_count = fifo_count + 1;
    if (!fifo_wr_en || write_taken) begin
      fifo_wr_en   = traffic_on && (force_access_a || ($urandom_range(99) < write_percent));
      fifo_wr_data = {fifo_count[23:0], 8'($urandom)};
    end
    hs_dst_ack = force_access_a || ($urandom_range(99) < ack_percent);
    if (pulse_gap > 0) begin
      pulse_gap--;
      pulse_src = 1'b0;
    end else begin
      pulse_src = traffic_on && (force_access_a || $urandom_range(9) == 0);
      if (pulse_src) pulse_gap = 2 * B_HALF * 2 / (2 * A_HALF) + 2 + $urandom_range(3);
    end
  end

  // Check that pointers crossing the domains change one bit at a time and that held handshake data stay
  // put while a request is open. Simulation has no skew between synchronizer bits, so a binary pointer
  // or moving data would pass the queue checks.
  logic [3:0]  wr_gray_last;
  logic [3:0]  rd_gray_last;
  logic [15:0] hold_last;
  bit          hold_open;

  always @(posedge a_clk) begin
    bit clearing;
    clearing = !u_fifo.wr_reset_n;
    #2;
    if (!clearing && $countones(u_fifo.wr_gray ^ wr_gray_last) > 1)
      fail("fifo write pointer moves more than one gray bit");
    wr_gray_last = u_fifo.wr_gray;
  end

  always @(posedge b_clk) begin
    bit fifo_clearing;
    bit source_clearing;
    fifo_clearing   = !u_fifo.rd_reset_n;
    source_clearing = !u_handshake.src_reset_n;
    #2;
    if (!fifo_clearing && $countones(u_fifo.rd_gray ^ rd_gray_last) > 1)
      fail("fifo read pointer moves more than one gray bit");
    rd_gray_last = u_fifo.rd_gray;
    if (hold_open && u_handshake.hold_data != hold_last && !source_clearing)
      fail("handshake source data change while a request is open");
    hold_open = u_handshake.request != u_handshake.ack_sync;
    hold_last = u_handshake.hold_data;
  end

  // side B: FIFO reader, handshake source, pulse receiver
  logic [15:0] hs_count = 16'h0;

  always @(posedge b_clk) begin
    bit in_reset;
    bit send_taken;
    in_reset = !a_arst_n || !b_arst_n;
    b_edges_in_reset = in_reset ? b_edges_in_reset + 1 : 0;

    // check refusal while in reset
    if (b_edges_in_reset >= 2) begin
      if (!fifo_rd_empty) begin refuse_errors++; fail("fifo offers a word during reset"); end
      if (hs_src_ready)   begin refuse_errors++; fail("handshake ready during reset"); end
      if (pulse_dst)      begin refuse_errors++; fail("pulse during reset"); end
    end

    // check popped words
    if (fifo_rd_en && !fifo_rd_empty && !drop_b) begin
      if (fifo_expect.size() == 0)
        fail($sformatf("fifo pops %h that was never written", fifo_rd_data));
      else begin
        logic [31:0] want;
        want = fifo_expect.pop_front();
        if (want != fifo_rd_data) fail($sformatf("fifo pops %h, want %h", fifo_rd_data, want));
        if (fifo_first_seen && want == fifo_first_after_reset) begin
          fifo_first_checks++;
          fifo_first_seen = 1'b0;
        end
      end
      fifo_moved++;
    end
    if (fifo_rd_level > 4'd8 || (!u_fifo.rd_up && fifo_rd_level != 4'd0)) begin
      level_errors++; fail($sformatf("fifo rd_level %0d out of range", fifo_rd_level));
    end
    if (u_fifo.rd_up && (fifo_rd_level == 4'd0) != fifo_rd_empty) begin
      level_errors++; fail("fifo rd_empty disagrees with rd_level");
    end
    if (!u_fifo.rd_up && !fifo_rd_empty) begin
      level_errors++; fail("fifo rd_empty low while the read half is closed");
    end
    if (fifo_rd_empty) empty_cycles++;

    // record handshake words
    if (hs_src_valid && hs_src_ready && !drop_b) begin
      hs_expect.push_back(hs_src_data);
      if (hs_first_pending) begin
        hs_first_word = hs_src_data;
        hs_first_pending = 1'b0;
        hs_first_seen = 1'b1;
      end
    end

    // check pulses
    if (pulse_dst && !drop_b) begin
      if (pulse_pending == 0) fail("pulse delivered that was never sent");
      else pulse_pending--;
      pulse_moved++;
    end

    drop_b = 1'b0;

    // drive the next cycle from what was accepted on this edge
    send_taken = hs_src_valid && hs_src_ready;
    #1;
    fifo_rd_en = force_access_b || ($urandom_range(99) < read_percent);
    if (send_taken)
      hs_count = hs_count + 1;
    if (!hs_src_valid || send_taken) begin
      hs_src_valid = traffic_on && (force_access_b || ($urandom_range(99) < 30));
      hs_src_data  = hs_count;
    end
  end

  // Measure how long each side stays closed after both domain resets are released
  localparam time reopen_limit = 8 * 64'(A_HALF > B_HALF ? A_HALF : B_HALF);
  time both_released_at;
  time reopen_worst;

  always @(posedge a_rst_n or posedge b_rst_n)
    if (a_rst_n && b_rst_n) both_released_at = $time;

  always @(posedge u_fifo.wr_up or posedge u_fifo.rd_up or posedge u_handshake.src_up or
           posedge u_handshake.dst_up or posedge u_pulse.src_up or posedge u_pulse.dst_up)
    if ($time - both_released_at > reopen_worst) reopen_worst = $time - both_released_at;

  // scenario helpers
  task automatic avoid_edges();
    while ((($time - 64'(A_START)) % 64'(A_HALF)) == 0 || (($time - 64'(B_START)) % 64'(B_HALF)) == 0)
      #1;
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  [%s] pass  %s", NAME, what);
    end else begin
      failed++;
      $display("  [%s] FAIL  %s", NAME, what);
    end
  endtask

  task automatic run_phase(input string what, input int ns, input bit want_full = 1'b0,
                           input bit want_empty = 1'b0);
    int full_before;
    int empty_before;
    int errors_before;
    int fifo_before;
    int hs_before;
    int pulse_before;
    errors_before = errors;
    fifo_before   = fifo_moved;
    hs_before     = hs_moved;
    pulse_before  = pulse_moved;
    full_before   = full_cycles;
    empty_before  = empty_cycles;
    #(ns * 1000);
    if (want_full)
      check(full_cycles - full_before > ns / (4 * A_HALF / 1000), $sformatf("%s: fifo full for %0d cycles",
            what, full_cycles - full_before));
    if (want_empty)
      check(empty_cycles - empty_before > ns / (4 * B_HALF / 1000), $sformatf("%s: fifo empty for %0d cycles",
            what, empty_cycles - empty_before));
    check(errors == errors_before && fifo_moved > fifo_before && hs_moved > hs_before &&
          pulse_moved > pulse_before,
          $sformatf("%s: %0d fifo words, %0d handshake words, %0d pulses, %0d errors", what,
                    fifo_moved - fifo_before, hs_moved - hs_before, pulse_moved - pulse_before,
                    errors - errors_before));
  endtask

  // Reset one side, or both, in mid-traffic. The client of each side requests from the first cycle
  // after its reset ends, and the first word written after the reset must arrive.
  task automatic pulse_reset(input string what, input bit reset_a, input bit reset_b, input int ns);
    int errors_before;
    int fifo_checks_before;
    int hs_checks_before;
    errors_before      = errors;
    fifo_checks_before = fifo_first_checks;
    hs_checks_before   = hs_first_checks;
    avoid_edges();
    if (reset_a) a_arst_n = 1'b0;
    if (reset_b) b_arst_n = 1'b0;
    fifo_first_pending = 1'b1;
    fifo_first_seen    = 1'b0;
    hs_first_pending   = 1'b1;
    hs_first_seen      = 1'b0;
    #(ns * 1000);
    avoid_edges();
    force_access_a = 1'b1;
    force_access_b = 1'b1;
    a_arst_n = 1'b1;
    b_arst_n = 1'b1;
    #2000000;
    force_access_a = 1'b0;
    force_access_b = 1'b0;
    #3000000;
    check(errors == errors_before && refuse_errors == 0, $sformatf("%s: refused during reset, no stale word", what));
    check(fifo_first_checks == fifo_checks_before + 1 && hs_first_checks == hs_checks_before + 1,
          $sformatf("%s: first access after release delivered", what));
    check(reopen_worst <= reopen_limit, $sformatf("%s: reopened %0d ps after release, limit %0d ps",
          what, reopen_worst, reopen_limit));
    reopen_worst = 0;
  endtask

  // Stop clock B, reset side A alone and release it. Side A must refuse until clock B runs again
  // and side B has left its reset, because the B half could not clear its pointers without a clock.
  task automatic reset_with_stopped_clock(input string what);
    int errors_before;
    int refuse_before;
    int fifo_checks_before;
    errors_before      = errors;
    refuse_before      = refuse_errors;
    fifo_checks_before = fifo_first_checks;
    b_clk_run = 1'b0;
    #1000000;
    avoid_edges();
    a_arst_n = 1'b0;
    fifo_first_pending = 1'b1;
    fifo_first_seen    = 1'b0;
    hs_first_pending   = 1'b1;
    hs_first_seen      = 1'b0;
    #300000;
    avoid_edges();
    force_access_a = 1'b1;
    a_arst_n = 1'b1;
    b_stopped_reset = 1'b1;
    #5000000;
    check(refuse_errors == refuse_before, $sformatf("%s: side A refuses while clock B is stopped", what));
    b_stopped_reset = 1'b0;
    b_clk_run = 1'b1;
    force_access_b = 1'b1;
    #2000000;
    force_access_a = 1'b0;
    force_access_b = 1'b0;
    #3000000;
    check(errors == errors_before && fifo_first_checks == fifo_checks_before + 1,
          $sformatf("%s: no stale word, first access after clock B returns delivered", what));
  endtask

  initial begin
    passed         = 0;
    failed         = 0;
    done           = 1'b0;
    errors         = 0;
    write_percent  = 60;
    read_percent   = 60;
    ack_percent    = 70;
    traffic_on     = 1'b1;
    force_access_a = 1'b0;
    force_access_b = 1'b0;
    fifo_wr_en     = 1'b0;
    fifo_rd_en     = 1'b0;
    hs_src_valid   = 1'b0;
    hs_dst_ack     = 1'b0;
    pulse_src      = 1'b0;
    pulse_gap      = 0;

    // release both sides
    #200000;
    avoid_edges();
    a_arst_n = 1'b1;
    #33000;
    avoid_edges();
    b_arst_n = 1'b1;

    run_phase("balanced traffic", RUN_NS);
    write_percent = 95;
    read_percent  = 15;
    run_phase("writer faster", RUN_NS, 1'b1, 1'b0);
    write_percent = 15;
    read_percent  = 95;
    run_phase("reader faster", RUN_NS, 1'b0, 1'b1);

    write_percent = 90;
    read_percent  = 40;
    pulse_reset("reset of side A alone", 1'b1, 1'b0, 300);
    run_phase("traffic after reset of side A", RUN_NS);
    pulse_reset("reset of side B alone", 1'b0, 1'b1, 1200);
    run_phase("traffic after reset of side B", RUN_NS);
    pulse_reset("reset of side A, short", 1'b1, 1'b0, 5);
    pulse_reset("reset of side B, short", 1'b0, 1'b1, 5);
    pulse_reset("reset of both sides", 1'b1, 1'b1, 700);
    reset_with_stopped_clock("reset of side A with clock B stopped");
    run_phase("traffic after reset of both", RUN_NS);

    // drain everything
    traffic_on    = 1'b0;
    read_percent  = 100;
    ack_percent   = 100;
    #(RUN_NS * 1000);
    check(fifo_expect.size() == 0 && fifo_rd_empty && hs_expect.size() == 0 && pulse_pending == 0 &&
          errors == 0,
          $sformatf("drain: %0d fifo, %0d handshake, %0d pulses left", fifo_expect.size(), hs_expect.size(),
                    pulse_pending));
    done = 1'b1;
  end

endmodule

module tb_cdc;

  int  passed [3];
  int  failed [3];
  bit  done [3];

  // 122.88 MHz writer against 49.152 MHz reader, the reverse, and two close clocks that slip slowly
  cdc_bench #(.NAME("fast to slow"), .A_HALF(4069),  .B_HALF(10173), .A_START(100),  .B_START(3007))
    u_fast_slow (.passed(passed[0]), .failed(failed[0]), .done(done[0]));
  cdc_bench #(.NAME("slow to fast"), .A_HALF(10173), .B_HALF(4999),  .A_START(1311), .B_START(57))
    u_slow_fast (.passed(passed[1]), .failed(failed[1]), .done(done[1]));
  cdc_bench #(.NAME("close clocks"), .A_HALF(4069),  .B_HALF(4071),  .A_START(0),    .B_START(1999))
    u_close (.passed(passed[2]), .failed(failed[2]), .done(done[2]));

  // stop on completion or after a deadlock
  initial begin
    fork
      wait (done[0] && done[1] && done[2]);
      #5000000000;
    join_any
    $finish;
  end

  // print the summary last
  final begin
    if (!(done[0] && done[1] && done[2]))
      $display("  FAIL  simulation ended before every bench finished");
    $display("%0d passed, %0d failed", passed[0] + passed[1] + passed[2],
             failed[0] + failed[1] + failed[2] + ((done[0] && done[1] && done[2]) ? 0 : 1));
  end

endmodule
