// Fusion unit testbench

`timescale 1ns / 1ps

module tb_fusion;

  localparam int PILOTS = 153;
  localparam int TONES = 612;
  localparam int MAX_WINDOWS = 64;
  localparam int PASS_LIMIT = 8768;

  // Root clock with random stalls, clk/2 and clk/8 strobes
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic root_ce = 1'b1;
  logic [2:0] root_phase = '0;
  int stall_percent = 20;

  always #5 clk = ~clk;

  // Strobes change on the rising edge like the divider flops, and the
  // command tasks act on the falling edge, when both are settled.
  always @(posedge clk) begin
    if (root_ce) root_phase <= root_phase + 3'd1;
    root_ce <= $urandom_range(99) >= stall_percent;
  end

  wire fus_ce = root_ce && root_phase[0];
  wire slow_strobe = root_phase == 3'd7;
  wire slow_edge = root_ce && slow_strobe;

  // Device under test
  logic         snap_ready = 1'b0;
  logic [31:0]  snap_q = '0;
  logic [5:0]   snap_gd = '0;
  logic         snap_taken;
  logic         snap_re;
  logic [7:0]   snap_addr;
  logic [95:0]  snap_c0;
  logic [95:0]  snap_c1;
  logic [13:0]  snap_g01;
  logic         slot_start = 1'b0;
  logic [31:0]  slot_q = '0;
  logic         coef_re = 1'b0;
  logic [9:0]   coef_addr = '0;
  logic [143:0] coef_data;
  logic         clear_req = 1'b0;
  logic         clear_busy;
  logic [17:0]  lambda_inv = 18'h2052C;
  logic [15:0]  noise_inv = 16'h1000;
  logic [30:0]  p_init = 31'h01000000;
  logic [30:0]  p_min = 31'h10;
  logic [30:0]  p_max = 31'h10000000;
  logic [30:0]  clear_p_min = 31'h10;
  logic [30:0]  clear_p_max = 31'h10000000;
  logic         idle;
  logic         overrun;
  logic [4:0]   coef_state;
  logic [31:0]  pass_cycles;
  logic [31:0]  windows_done;

  sic_fusion dut (
    .clk,
    .ce (fus_ce),
    .rst_n,
    .slow_strobe,
    .snap_ready,
    .snap_q,
    .snap_gd,
    .snap_taken,
    .snap_re,
    .snap_addr,
    .snap_c0,
    .snap_c1,
    .snap_g01,
    .slot_start,
    .slot_q,
    .coef_re,
    .coef_addr,
    .coef_data,
    .clear_req,
    .clear_busy,
    .lambda_inv,
    .noise_inv,
    .p_min,
    .p_max,
    .p_init,
    .clear_p_min,
    .clear_p_max,
    .idle,
    .overrun,
    .coef_state,
    .pass_cycles,
    .windows_done
  );

  // Estimator snapshot memory, one fusion cycle of read latency
  logic [95:0] snap_mem_c0 [PILOTS];
  logic [95:0] snap_mem_c1 [PILOTS];
  logic [13:0] snap_mem_g01 [PILOTS];

  always @(posedge clk) begin
    if (fus_ce && snap_re) begin
      snap_c0  <= snap_mem_c0[snap_addr];
      snap_c1  <= snap_mem_c1[snap_addr];
      snap_g01 <= snap_mem_g01[snap_addr];
    end
  end

  // Estimator side of the handshake, on clk/8 edges
  always @(posedge clk) begin
    if (slow_edge && snap_ready && snap_taken) snap_ready <= 1'b0;
  end

  // Register bank side of the clear handshake
  always @(posedge clk) begin
    if (fus_ce && clear_busy) clear_req <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // Expected results and write monitors
  //--------------------------------------------------------------------------
  typedef enum int {MODE_NONE, MODE_RESET, MODE_PASS, MODE_CLEAR} mode_t;

  mode_t        mode = MODE_RESET;
  logic [125:0] exp_p [PILOTS];
  logic [143:0] exp_h [PILOTS];
  logic [143:0] sets [MAX_WINDOWS][TONES];
  int           window_index;
  logic [30:0]  clear_value;
  int           p_writes;
  int           h_writes;
  int           coef_writes;
  int           write_errors;
  int           offdiag_count;
  int           shifted_count;
  int           passed;
  int           failed;

  task automatic mismatch(input string what, input int index, input logic [143:0] got, input logic [143:0] want);
    if (write_errors < 8) $display("  MISMATCH %s %0d: got %h want %h", what, index, got, want);
    write_errors++;
  endtask

  always @(posedge clk) begin
    if (fus_ce && rst_n) begin
      if (dut.u_p_store.we) begin
        p_writes++;
        if (mode == MODE_PASS) begin
          if (dut.u_p_store.wdata !== exp_p[dut.u_p_store.waddr])
            mismatch("P", int'(dut.u_p_store.waddr), 144'(dut.u_p_store.wdata), 144'(exp_p[dut.u_p_store.waddr]));
          if (dut.u_p_store.wdata[125:62] != '0) offdiag_count++;
          if (dut.u_update.shift != '0 && !dut.u_update.bound_zero) shifted_count++;
        end else if (mode == MODE_CLEAR) begin
          if (dut.u_p_store.wdata !== {64'd0, clear_value, clear_value})
            mismatch("clear P", int'(dut.u_p_store.waddr), 144'(dut.u_p_store.wdata), 144'({64'd0, clear_value, clear_value}));
        end else if (mode == MODE_NONE) begin
          mismatch("unexpected P write", int'(dut.u_p_store.waddr), 144'(dut.u_p_store.wdata), '0);
        end
      end
      if (dut.u_h_store.we) begin
        h_writes++;
        if (mode == MODE_PASS) begin
          if (dut.u_h_store.wdata !== exp_h[dut.u_h_store.waddr])
            mismatch("h", int'(dut.u_h_store.waddr), dut.u_h_store.wdata, exp_h[dut.u_h_store.waddr]);
        end else if (mode == MODE_CLEAR) begin
          if (dut.u_h_store.wdata !== '0) mismatch("clear h", int'(dut.u_h_store.waddr), dut.u_h_store.wdata, '0);
        end else if (mode == MODE_NONE) begin
          mismatch("unexpected h write", int'(dut.u_h_store.waddr), dut.u_h_store.wdata, '0);
        end
      end
      if (dut.u_coef_store.we) begin
        coef_writes++;
        if (mode == MODE_PASS) begin
          if (int'(dut.u_coef_store.waddr) / TONES == int'(dut.use_bank))
            mismatch("write into bank in use", int'(dut.u_coef_store.waddr), '0, '0);
          if (dut.u_coef_store.wdata !== sets[window_index][int'(dut.u_coef_store.waddr) % TONES])
            mismatch("coefficient", int'(dut.u_coef_store.waddr) % TONES, dut.u_coef_store.wdata,
                     sets[window_index][int'(dut.u_coef_store.waddr) % TONES]);
        end else if (mode == MODE_CLEAR) begin
          if (dut.u_coef_store.wdata !== '0) mismatch("clear coefficient", int'(dut.u_coef_store.waddr), dut.u_coef_store.wdata, '0);
        end else if (mode == MODE_NONE) begin
          mismatch("unexpected coefficient write", int'(dut.u_coef_store.waddr), dut.u_coef_store.wdata, '0);
        end
      end

      // A clear must never start while a pass runs
      if (clear_busy && dut.u_update.running) mismatch("clear during pass", 0, '0, '0);
    end
  end

  function automatic void verdict(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Command steps
  //--------------------------------------------------------------------------
  int cycle_limit;

  // Return on the falling edge after the next fusion edge
  task automatic wait_fusion_edge();
    while (!fus_ce) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic reset_counts();
    p_writes = 0;
    h_writes = 0;
    coef_writes = 0;
    write_errors = 0;
  endtask

  task automatic run_clear(input bit raise, input logic [30:0] value, output bit ok);
    int waited;
    reset_counts();
    clear_value = value;
    mode = MODE_CLEAR;
    if (raise) begin
      @(negedge clk);
      clear_req <= 1'b1;
    end
    waited = 0;
    while (!clear_busy && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    while (clear_busy && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    ok = waited < 200000 && write_errors == 0 && p_writes == PILOTS && h_writes == PILOTS
         && coef_writes == 3 * TONES && !overrun && idle;
    if (!ok) $display("  clear: %0d P, %0d h, %0d coefficient writes, %0d errors, waited %0d",
                      p_writes, h_writes, coef_writes, write_errors, waited);
    mode = MODE_NONE;
  endtask

  // Slot start armed for the accepting cycle of the next window
  bit          slot_with_window = 1'b0;
  logic [31:0] slot_with_q;

  task automatic start_window(input logic [31:0] q, input logic [5:0] gd);
    int start_windows;
    int waited;
    start_windows = int'(windows_done);
    reset_counts();
    mode = MODE_PASS;
    @(negedge clk);
    while (!slow_edge) @(negedge clk);
    @(negedge clk);
    snap_ready <= 1'b1;
    snap_q     = q;
    snap_gd    = gd;

    // Raise the slot start for exactly the estimator edge that takes the window
    if (slot_with_window) begin
      bit was_idle;
      @(negedge clk);
      while (!slow_edge) @(negedge clk);
      was_idle   = idle;
      slot_start = 1'b1;
      slot_q     = slot_with_q;
      @(negedge clk);
      slot_start = 1'b0;
      slot_with_window = 1'b0;
      verdict($sformatf("slot start %0d in the accepting cycle", slot_with_q),
              was_idle && !idle && dut.u_update.running);
    end
    waited = 0;
    while (idle && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic finish_window(input int index, input int start_windows, output bit ok);
    int waited;
    waited = 0;
    while (int'(windows_done) == start_windows && waited < cycle_limit) begin
      @(posedge clk);
      waited++;
    end
    while ((snap_ready || snap_taken) && waited < cycle_limit) begin
      @(posedge clk);
      waited++;
    end
    ok = waited < cycle_limit && write_errors == 0 && p_writes == PILOTS && h_writes == PILOTS
         && coef_writes == TONES && pass_cycles < PASS_LIMIT && !overrun;
    $display("  window %0d: pass %0d core clocks, %0d write errors", index, pass_cycles, write_errors);
    if (!ok) $display("  window %0d: %0d P, %0d h, %0d coefficient writes, waited %0d",
                      index, p_writes, h_writes, coef_writes, waited);
    mode = MODE_NONE;
  endtask

  task automatic check_slot(input bit issue, input logic [31:0] q, input int set, input logic [2:0] state,
                            output bit ok);
    int errors;
    errors = 0;
    @(negedge clk);
    if (issue) begin
      slot_start = 1'b1;
      slot_q     = q;
      wait_fusion_edge();
      slot_start = 1'b0;
    end
    repeat (4) wait_fusion_edge();
    if (coef_state[4:2] !== state) begin
      $display("  slot %0d: coefficient state %b, want %b", q, coef_state[4:2], state);
      errors++;
    end

    // Read every tone of the set in use
    for (int t = 0; t < TONES; t++) begin
      logic [143:0] want;
      coef_re   = 1'b1;
      coef_addr = 10'(t);
      wait_fusion_edge();
      coef_re = 1'b0;
      want = (set < 0) ? '0 : sets[set][t];
      if (coef_data !== want) begin
        if (errors < 4) $display("  slot %0d tone %0d: got %h want %h", q, t, coef_data, want);
        errors++;
      end
    end
    ok = errors == 0;
  endtask

  //--------------------------------------------------------------------------
  // Command file
  //--------------------------------------------------------------------------
  initial begin
    string path;
    string comment;
    logic [7:0] command;
    int fd;
    int count;
    int pending_window;
    int pending_start;
    bit ok;

    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case= given");
    void'($value$plusargs("stall=%d", stall_percent));
    cycle_limit = 400000;
    passed = 0;
    failed = 0;
    offdiag_count = 0;
    shifted_count = 0;
    pending_window = -1;
    pending_start = 0;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    $display("case %s, %0d%% stalls", path, stall_percent);

    // Reset, then let the reset clear finish
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    while (clear_busy) @(posedge clk);
    mode = MODE_NONE;
    verdict("reset clear, no unknown output",
            (^{snap_taken, snap_re, clear_busy, idle, overrun, coef_state, pass_cycles, windows_done}) !== 1'bx
            && idle && !overrun && windows_done == 0);

    forever begin
      count = $fscanf(fd, " %c", command);
      if (count != 1 || command == "E") break;
      if (command == "#") begin
        void'($fgets(comment, fd));
        continue;
      end
      case (command)
        "R": begin
          count = $fscanf(fd, " %h %h %h %h %h", lambda_inv, noise_inv, p_init, p_min, p_max);
          if (count != 5) $fatal(1, "bad register line");
          clear_p_min = p_min;
          clear_p_max = p_max;
        end
        "L": begin
          count = $fscanf(fd, " %h %h", clear_p_min, clear_p_max);
          if (count != 2) $fatal(1, "bad limit line");
        end
        "C": begin
          logic [31:0] raise;
          logic [30:0] value;
          count = $fscanf(fd, " %h %h", raise, value);
          run_clear(raise[0], value, ok);
          verdict($sformatf("clear to %h", value), ok);
        end
        "X": begin
          @(negedge clk);
          clear_req <= 1'b1;
        end
        "W": begin
          logic [31:0] q;
          logic [5:0]  gd;
          logic [31:0] wait_end;
          logic [31:0] index;
          logic [125:0] p_word;
          logic [143:0] coef_word;
          count = $fscanf(fd, " %h %h %h %h", q, gd, wait_end, index);
          for (int j = 0; j < PILOTS; j++)
            count = $fscanf(fd, " %h %h %h", snap_mem_c0[j], snap_mem_c1[j], snap_mem_g01[j]);
          for (int j = 0; j < PILOTS; j++) begin
            count = $fscanf(fd, " %h %h", p_word, exp_h[j]);
            exp_p[j] = p_word;
          end
          for (int t = 0; t < TONES; t++) begin
            count = $fscanf(fd, " %h", coef_word);
            sets[index][t] = coef_word;
          end
          if (count != 1) $fatal(1, "short window block");
          window_index = int'(index);
          pending_start = int'(windows_done);
          start_window(q, gd);
          if (wait_end[0]) begin
            finish_window(int'(index), pending_start, ok);
            verdict($sformatf("window %0d at q %0d", index, q), ok);
          end else begin
            pending_window = int'(index);
          end
        end
        "J": begin
          finish_window(pending_window, pending_start, ok);
          verdict($sformatf("window %0d joined", pending_window), ok);
          pending_window = -1;
        end
        "S": begin
          logic [31:0] q;
          int set;
          logic [31:0] state;
          count = $fscanf(fd, " %h %d %h", q, set, state);
          check_slot(1'b1, q, set, state[2:0], ok);
          verdict($sformatf("slot start %0d uses set %0d", q, set), ok);
        end
        "Z": begin
          count = $fscanf(fd, " %h", slot_with_q);
          if (count != 1) $fatal(1, "bad slot line");
          slot_with_window = 1'b1;
        end
        "U": begin
          int set;
          logic [31:0] state;
          count = $fscanf(fd, " %d %h", set, state);
          check_slot(1'b0, slot_with_q, set, state[2:0], ok);
          verdict($sformatf("set %0d in use after slot start %0d", set, slot_with_q), ok);
        end
        "O": begin
          logic [31:0] want_offdiag;
          logic [31:0] want_shifted;
          count = $fscanf(fd, " %h %h", want_offdiag, want_shifted);
          $display("  %0d tone updates with non-zero P01, %0d with the P01 clamp acting", offdiag_count, shifted_count);
          verdict("off-diagonal coverage", offdiag_count >= int'(want_offdiag) && shifted_count >= int'(want_shifted));
        end
        default: $fatal(1, "unknown command %c", command);
      endcase
    end
    $fclose(fd);

    verdict("no overrun", !overrun);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
