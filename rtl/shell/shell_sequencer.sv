// Burst sequencer

module shell_sequencer
  import shell_host_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        sys_keep_rst_n,
  input  logic        pll_locked,
  input  logic [1:0]  sample_frame,
  input  logic [3:0]  reference_stops,

  // commands and settings
  input  logic        cmd_modulate,
  input  logic        cmd_arm,
  input  logic        cmd_cancel,
  input  logic        cmd_abort,
  input  logic [6:0]  burst_slots,
  input  logic [9:0]  capture_offset,
  output logic [EVENT_BITS-1:0] events,
  output seq_figures_t figures,

  // core through the command crossing
  output logic        core_cmd_valid,
  input  logic        core_cmd_ready,
  output logic [1:0]  core_cmd_step,
  output logic [6:0]  core_cmd_slots,
  output logic        core_abort_request,
  input  logic        core_done,
  input  logic [31:0] core_done_stalls,
  input  logic        core_busy,
  input  logic        core_abort_seen,
  input  logic        core_up,

  // transmit ports
  output logic        tx_strobe,
  output logic [31:0] tx_data_a,
  output logic [31:0] tx_data_b,

  // receive ports
  input  logic        rx_valid_a,
  input  logic [31:0] rx_data_a,
  input  logic        rx_aligned_a,
  input  logic        rx_fifo_error_a,
  input  logic        rx_frame_error_a,
  input  logic        rx_clock_lost_a,
  input  logic [31:0] rx_figure_a,
  input  logic [1:0]  rx_read_delay_a,
  input  logic        rx_valid_b,
  input  logic [31:0] rx_data_b,
  input  logic        rx_aligned_b,
  input  logic        rx_fifo_error_b,
  input  logic        rx_frame_error_b,
  input  logic        rx_clock_lost_b,
  input  logic [31:0] rx_figure_b,
  input  logic [1:0]  rx_read_delay_b,

  // SDRAM A streams
  output logic        mem_a_port_start,
  output logic        mem_a_port_write,
  output logic [22:0] mem_a_port_address,
  output logic [23:0] mem_a_port_length,
  output logic        mem_a_port_stop,
  input  logic        mem_a_port_ready,
  input  logic        mem_a_port_rd_valid,
  input  logic [31:0] mem_a_port_rd_data,
  output logic        mem_a_port_rd_pop,
  output logic        mem_a_core_start,
  output logic [22:0] mem_a_core_read_address,
  output logic [23:0] mem_a_core_read_length,
  output logic [22:0] mem_a_core_write_address,
  output logic        mem_a_core_write_enable,
  output logic        mem_a_core_stop,
  input  logic        mem_a_core_ready,

  // SDRAM B streams
  output logic        mem_b_port_start,
  output logic        mem_b_port_write,
  output logic [22:0] mem_b_port_address,
  output logic [23:0] mem_b_port_length,
  output logic        mem_b_port_stop,
  input  logic        mem_b_port_ready,
  output logic        mem_b_port_wr_push,
  output logic [31:0] mem_b_port_wr_data,
  input  logic        mem_b_port_wr_full,
  output logic        mem_b_core_start,
  output logic [22:0] mem_b_core_read_address,
  output logic [23:0] mem_b_core_read_length,
  output logic [22:0] mem_b_core_write_address,
  output logic        mem_b_core_write_enable,
  output logic        mem_b_core_stop,
  input  logic        mem_b_core_ready
);

  // Copy the reset beside the sequencer. The sys_clk reset reaches the whole shell from one synchronizer
  // across the die, and this copy keeps that route out of the state and enable logic. It asserts with
  // sys_rst_n and releases one clock after it, before the bridges, whose own synchronizers release two
  // clocks after it.
  (* keep *) logic seq_rst_n;

  always_ff @(posedge sys_clk or negedge sys_rst_n)
    if (!sys_rst_n)
      seq_rst_n <= 1'b0;
    else
      seq_rst_n <= 1'b1;

  localparam logic [22:0] TONES_BASE    = 23'h000000;
  localparam logic [22:0] SAMPLES_BASE  = 23'h200000;
  localparam logic [22:0] CAPTURE_BASE  = 23'h000000;
  localparam logic [22:0] RESULT_BASE   = 23'h300000;
  localparam logic [22:0] HEADER_BASE   = 23'h7FFC00;
  localparam int          HEADER_WORDS  = 16;
  localparam logic [31:0] HEADER_ID     = 32'h5342_4844;
  localparam logic [1:0]  STEP_MODULATE = 2'd1;
  localparam logic [1:0]  STEP_CANCEL   = 2'd2;
  localparam int          SETTLE        = 5;
  localparam int          WATCHDOG      = 64;

  // invalid cause bits
  localparam int C_FIFO_A    = 0;
  localparam int C_FIFO_B    = 1;
  localparam int C_FRAME_A   = 2;
  localparam int C_FRAME_B   = 3;
  localparam int C_ALIGN_A   = 4;
  localparam int C_ALIGN_B   = 5;
  localparam int C_UNDERFLOW = 6;
  localparam int C_OVERFLOW  = 7;
  localparam int C_CLOCK_A   = 8;
  localparam int C_CLOCK_B   = 9;
  localparam int C_PLL       = 10;
  localparam int C_ABORT     = 11;
  localparam int C_STOPPED   = 12;

  logic pll_locked_sys;

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_lock_sync (
    .clk (sys_clk), .rst_n (seq_rst_n), .d (pll_locked), .q (pll_locked_sys)
  );

  // Register the ready flags of both bridges at the boundary. Every wait on one of them follows a
  // stream start and the settle count, which is a clock longer to cover this register, so the state
  // sees each flag exactly as it did without it, a clock later.
  logic port_ready_a;
  logic port_ready_b;
  logic core_ready_a;
  logic core_ready_b;

  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      port_ready_a <= 1'b0;
      port_ready_b <= 1'b0;
      core_ready_a <= 1'b0;
      core_ready_b <= 1'b0;
    end else begin
      port_ready_a <= mem_a_port_ready;
      port_ready_b <= mem_b_port_ready;
      core_ready_a <= mem_a_core_ready;
      core_ready_b <= mem_b_core_ready;
    end

  // Hold the state one-hot and register the flags of the state groups with it, so that no decode of
  // several states sits in front of an enable. The binary code is encoded from it for the figures.
  localparam int STATES = int'(SEQ_ABORT) + 1;

  logic [STATES-1:0]   state_hot;
  logic                idle_like;
  logic                arm_allowed;
  logic                cancel_allowed;
  logic                core_step;
  logic                monitor_on;
  logic [1:0]          step_phase;
  logic [1:0]          header_phase;
  logic                abort_released;
  logic [2:0]          settle;
  logic                settled;
  logic [3:0]          state_code;
  seq_state_t          state;

  always_comb begin
    state_code = '0;
    for (int index = 0; index < STATES; index++)
      state_code |= state_hot[index] ? 4'(index) : 4'd0;
  end

  assign state = seq_state_t'(state_code);

  // burst shadows and stream sizes
  logic [6:0]  slots_shadow;
  logic [9:0]  offset_shadow;
  logic [20:0] samples_total;
  logic [20:0] samples_last;
  logic [23:0] sample_words;
  logic [23:0] tone_words;

  // Form the products from shifts so that no multiplier block is spent on them:
  // 15,360 = 16,384 - 1,024 and 17,136 = 16,384 + 512 + 256 - 16.
  logic [23:0] slots_wide;

  assign slots_wide = 24'(slots_shadow);

  always_ff @(posedge sys_clk) begin
    samples_total <= 21'((slots_wide << 14) - (slots_wide << 10));
    samples_last  <= samples_total - 1'b1;
    sample_words  <= (slots_wide << 15) - (slots_wide << 11);
    tone_words    <= (slots_wide << 14) + (slots_wide << 9) + (slots_wide << 8) - (slots_wide << 4);
  end

  // Decode the sample strobe from the clock unit's framing
  // The framing runs through a sys_clk reset, so the strobe keeps its phase and needs no reset.
  logic [3:0] strobe_phase;

  always_ff @(posedge sys_clk)
    strobe_phase <= 4'b0001 << sample_frame;

  // replay engine
  logic        replay_on;
  logic [20:0] replay_count;
  logic        replay_last;
  logic        capture_start;
  logic [31:0] stage_a;
  logic [31:0] stage_b;
  logic        staged;
  logic        staged_at_offset;
  logic        pop_due;
  logic        underflow;

  // The pop leaves a register and is a request: the bridge ignores it while no word is valid. It is
  // set wherever replay_on is, for the strobe phases 0 and 1 of the clock that follows.
  assign mem_a_port_rd_pop = pop_due;
  assign underflow         = pop_due && !mem_a_port_rd_valid;

  // Compare the replay count a clock early. It only moves in strobe phase 1, so the compare made in
  // phase 0 holds for the step that follows.
  always_ff @(posedge sys_clk)
    replay_last <= replay_count == samples_last;

  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      stage_a          <= '0;
      stage_b          <= '0;
      staged           <= 1'b0;
      staged_at_offset <= 1'b0;
      tx_strobe        <= 1'b0;
      tx_data_a        <= '0;
      tx_data_b        <= '0;
      capture_start    <= 1'b0;
    end else begin
      if (pop_due && strobe_phase[0])
        stage_a <= mem_a_port_rd_valid ? mem_a_port_rd_data : '0;
      if (pop_due && strobe_phase[1])
        stage_b <= mem_a_port_rd_valid ? mem_a_port_rd_data : '0;
      if (strobe_phase[1]) begin
        staged           <= replay_on;
        staged_at_offset <= replay_count == 21'(offset_shadow);
      end

      // hand both antennas over together in the strobe cycle, and offer no sample outside replay
      tx_strobe     <= strobe_phase[2] && staged;
      capture_start <= strobe_phase[2] && staged && staged_at_offset;
      if (strobe_phase[2]) begin
        tx_data_a <= staged ? stage_a : '0;
        tx_data_b <= staged ? stage_b : '0;
      end
    end

  // capture engine
  logic        capture_on;
  logic        capture_enabled;
  logic [1:0]  since_start;
  logic [20:0] captured_a;
  logic [20:0] captured_b;
  logic [20:0] pairs_written;
  logic        arrive_a;
  logic        arrive_b;
  logic        first_a;
  logic        first_b;
  logic [1:0]  phase_a;
  logic [1:0]  phase_b;
  logic [31:0] queue_a [4];
  logic [31:0] queue_b [4];
  logic [4:0]  level_a;
  logic [4:0]  level_b;
  logic        empty_a;
  logic        empty_b;
  logic        full_a;
  logic        full_b;
  logic        turn_b;
  logic        take_a;
  logic        take_b;
  logic [2:0]  put_a;
  logic [2:0]  get_a;
  logic [2:0]  put_b;
  logic [2:0]  get_b;
  logic        pushed;
  logic        overflow;
  logic        capture_complete;
  logic [6:0]  quiet_a;
  logic [6:0]  quiet_b;
  logic        stream_stopped;
  logic        open_a;
  logic        open_b;
  logic        rx_valid_a_q;
  logic        rx_valid_b_q;
  logic [31:0] rx_data_a_q;
  logic [31:0] rx_data_b_q;

  // Compare the counts a clock late, because a port delivers at most every fourth clock.
  always_ff @(posedge sys_clk) begin
    open_a <= captured_a != samples_total;
    open_b <= captured_b != samples_total;
  end

  // register the receive strobes before they reach the queues
  always_ff @(posedge sys_clk) begin
    rx_data_a_q <= rx_data_a;
    rx_data_b_q <= rx_data_b;
  end

  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      rx_valid_a_q <= 1'b0;
      rx_valid_b_q <= 1'b0;
    end else begin
      rx_valid_a_q <= rx_valid_a;
      rx_valid_b_q <= rx_valid_b;
    end

  assign capture_enabled = capture_on || capture_start;
  assign arrive_a        = capture_enabled && rx_valid_a_q && open_a;
  assign arrive_b        = capture_enabled && rx_valid_b_q && open_b;

  // write port A then port B of each sample
  assign take_a   = !turn_b && !empty_a;
  assign take_b   = turn_b && !empty_b;
  assign overflow = ((take_a || take_b) && mem_b_port_wr_full) ||
                    (arrive_a && full_a) || (arrive_b && full_b);

  // The end of capture is seen a clock late, which is harmless because both counts are full by then.
  always_ff @(posedge sys_clk)
    if (!seq_rst_n)
      capture_complete <= 1'b0;
    else
      capture_complete <= capture_on && !open_a && !open_b && empty_a && empty_b && !capture_complete;
  assign stream_stopped   = capture_on && ((quiet_a == 7'(WATCHDOG) && open_a) ||
                                           (quiet_b == 7'(WATCHDOG) && open_b));

  // header words
  logic [3:0]  header_index;
  logic [31:0] header_data;
  logic        header_staged;
  logic        header_closing;
  logic        header_written;
  logic        header_push;

  // Push into the bridge from registers, a clock after the word leaves its queue. The bridge raises
  // full early enough for the word in flight.
  logic        push_now;
  logic [31:0] push_data;

  always_comb begin
    push_now  = 1'b0;
    push_data = '0;
    if (header_push) begin
      push_now  = !mem_b_port_wr_full;
      push_data = header_data;
    end else if (take_a || take_b) begin
      push_now  = !mem_b_port_wr_full;
      push_data = take_a ? queue_a[get_a[1:0]] : queue_b[get_b[1:0]];
    end
  end

  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      mem_b_port_wr_push <= 1'b0;
      mem_b_port_wr_data <= '0;
    end else begin
      mem_b_port_wr_push <= push_now;
      mem_b_port_wr_data <= push_data;
    end

  // four-entry ring of each port
  logic drain_a;
  logic drain_b;

  assign pushed  = (take_a || take_b) && !mem_b_port_wr_full;
  assign drain_a = take_a && !mem_b_port_wr_full;
  assign drain_b = take_b && !mem_b_port_wr_full;

  // Step a one-hot level, so that the full flag of the bridge meets one multiplexer per bit. A word
  // that arrives at a full ring is an overflow, which ends the burst, and leaves the level at full.
  function automatic logic [4:0] step_level(input logic [4:0] level, input logic up, input logic down);
    if (up && !down)
      return level[4] ? level : level << 1;
    if (down && !up)
      return level >> 1;
    return level;
  endfunction

  always_ff @(posedge sys_clk) begin
    if (arrive_a)
      queue_a[put_a[1:0]] <= rx_data_a_q;
    if (arrive_b)
      queue_b[put_b[1:0]] <= rx_data_b_q;
  end

  always_ff @(posedge sys_clk)
    if (!seq_rst_n || !capture_enabled) begin
      put_a   <= '0;
      get_a   <= '0;
      put_b   <= '0;
      get_b   <= '0;
      turn_b  <= 1'b0;
      level_a <= 5'b00001;
      level_b <= 5'b00001;
    end else begin
      put_a <= put_a + 3'(arrive_a);
      put_b <= put_b + 3'(arrive_b);
      get_a <= get_a + 3'(drain_a);
      get_b <= get_b + 3'(drain_b);
      if (pushed)
        turn_b <= !turn_b;
      level_a <= step_level(level_a, arrive_a, drain_a);
      level_b <= step_level(level_b, arrive_b, drain_b);
    end

  assign empty_a = level_a[0];
  assign empty_b = level_b[0];
  assign full_a  = level_a[4];
  assign full_b  = level_b[4];

  // registered commands
  logic take_modulate;
  logic take_arm;
  logic take_cancel;
  logic take_pending;
  logic arm_refused;
  logic abort_command;
  logic step_stop;

  // validity monitor
  logic [CAUSE_BITS-1:0] causes_now;
  logic [CAUSE_BITS-1:0] causes_seen;
  logic [CAUSE_BITS-1:0] invalid_cause;

  always_comb begin
    causes_now              = '0;
    causes_now[C_FIFO_A]    = rx_fifo_error_a;
    causes_now[C_FIFO_B]    = rx_fifo_error_b;
    causes_now[C_FRAME_A]   = rx_frame_error_a;
    causes_now[C_FRAME_B]   = rx_frame_error_b;
    causes_now[C_ALIGN_A]   = !rx_aligned_a;
    causes_now[C_ALIGN_B]   = !rx_aligned_b;
    causes_now[C_UNDERFLOW] = underflow;
    causes_now[C_OVERFLOW]  = capture_enabled && overflow;
    causes_now[C_CLOCK_A]   = rx_clock_lost_a;
    causes_now[C_CLOCK_B]   = rx_clock_lost_b;
    causes_now[C_PLL]       = !pll_locked_sys;
    causes_now[C_ABORT]     = abort_command;
    causes_now[C_STOPPED]   = stream_stopped;
  end

  // Act on the causes a clock late to keep the state logic short. The summary is registered whole, so
  // that the state decode sees one flip-flop. The overflow cause comes from the far bridge's full flag
  // and is kept as the last input of the OR, so the flag meets at most two LUTs before the register.
  logic any_cause;
  logic other_now;

  assign other_now = (causes_now & ~(CAUSE_BITS'(1) << C_OVERFLOW)) != '0;

  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      causes_seen <= '0;
      any_cause   <= 1'b0;
    end else begin
      causes_seen <= causes_now;
      any_cause   <= other_now || causes_now[C_OVERFLOW];
    end

  // error counters
  logic [15:0] fifo_errors_a;
  logic [15:0] fifo_errors_b;
  logic [15:0] frame_errors_a;
  logic [15:0] frame_errors_b;
  logic [15:0] underflows;
  logic [15:0] overflows;

  // Saturate on the carry out of the increment, which the carry chain forms, rather than on a separate
  // compare with all ones.
  function automatic logic [15:0] bump(input logic [15:0] value, input logic hit);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'd1;
    return (hit && !sum[16]) ? sum[15:0] : value;
  endfunction

  // figures of the last valid burst
  logic        seen_valid;
  logic [71:0] last_alignment;
  logic [71:0] alignment_now;
  logic        offset_changed;

  logic        alignment_differs;
  logic        stops_full;

  // Measure each port's capture offset from the replay of sample D to the arrival of its first captured
  // sample, in sys_clk cycles, and its change since the last valid burst
  logic signed [3:0] arrival_a;
  logic signed [3:0] arrival_b;
  logic signed [3:0] last_arrival_a;
  logic signed [3:0] last_arrival_b;
  logic signed [3:0] arrival_change_a;
  logic signed [3:0] arrival_change_b;
  logic signed [7:0] offset_change_a;
  logic signed [7:0] offset_change_b;

  assign arrival_change_a = arrival_a - last_arrival_a;
  assign arrival_change_b = arrival_b - last_arrival_b;

  assign alignment_now  = {reference_stops, phase_a, phase_b, rx_figure_a, rx_figure_b};
  assign offset_changed = seen_valid && (alignment_differs || stops_full || offset_change_a != 0 ||
                                         offset_change_b != 0);

  // compare a clock late, the figures are stable long before capture ends
  always_ff @(posedge sys_clk) begin
    alignment_differs <= alignment_now != last_alignment;
    stops_full        <= reference_stops == 4'hF;
    arrival_a         <= $signed({2'b00, phase_a}) - $signed({2'b00, rx_read_delay_a});
    arrival_b         <= $signed({2'b00, phase_b}) - $signed({2'b00, rx_read_delay_b});
    offset_change_a   <= seen_valid ? {{4{arrival_change_a[3]}}, arrival_change_a} : 8'sd0;
    offset_change_b   <= seen_valid ? {{4{arrival_change_b[3]}}, arrival_change_b} : 8'sd0;
  end

  // Keep the figures of the last valid burst through a sys_clk reset and a relock, so that the first
  // burst after either is compared with the burst before it. Only the board reset clears them.
  logic record_alignment;

  assign record_alignment = seq_rst_n && state_hot[SEQ_REPLAY] && !any_cause && capture_complete;

  always_ff @(posedge sys_clk)
    if (!sys_keep_rst_n) begin
      seen_valid     <= 1'b0;
      last_alignment <= '0;
      last_arrival_a <= '0;
      last_arrival_b <= '0;
    end else if (record_alignment) begin
      seen_valid     <= 1'b1;
      last_alignment <= alignment_now;
      last_arrival_a <= arrival_a;
      last_arrival_b <= arrival_b;
    end

  // Load the stall count of a finished step a clock after its done, from a registered copy, to keep the
  // state decode off the 32-bit loads.
  logic [31:0] done_stalls;
  logic        modulate_ended;
  logic        cancel_ended;

  always_ff @(posedge sys_clk)
    done_stalls <= core_done_stalls;

  // burst bookkeeping
  logic [15:0] burst_count;
  logic [31:0] stall_modulate;
  logic [31:0] stall_cancel;
  logic        capture_valid;
  logic        cancel_finished;
  logic        header_changed;
  logic [7:0]  header_change_a;
  logic [7:0]  header_change_b;
  logic        accept_modulate;
  logic        accept_arm;
  logic        accept_cancel;
  logic        core_free;
  logic        arm_ready;
  logic        command_refused;

  // Sample the core and port status a clock ahead of the command decode. The status is asynchronous
  // to the host's write, so this is the same as a command that came a clock earlier. Neither flop is
  // reset, so both are valid in the first clock after a reset.
  always_ff @(posedge sys_clk) begin
    core_free <= core_up && !core_busy && !core_abort_seen;
    arm_ready <= pll_locked_sys && rx_aligned_a && rx_aligned_b;
  end

  // Decide the step commands a clock ahead of the state logic, which acts on the registered decision.
  // This is the same as a host write a clock later. The state cannot move in between, because only an
  // accepted command takes it out of IDLE, READY, CAPTURED, INVALID or DONE, and a command that meets
  // one still in flight is refused. Settings written after a command reach the sequencer at least six
  // clocks after its strobe, so the burst shadows still load the settings of the command.
  assign take_pending    = take_modulate || take_arm || take_cancel;
  assign accept_modulate = cmd_modulate && idle_like && core_free && !take_pending;
  assign accept_arm      = cmd_arm && arm_allowed && !take_pending;
  assign accept_cancel   = cmd_cancel && cancel_allowed && core_free && !take_pending;

  // Register the abort with the step commands, so that an abort bit in the write of an arm still
  // meets the burst in ARMED. The stop of a core step joins the abort with the lock loss, which
  // reaches the step a clock later and still ahead of the sys_clk reset that follows it.
  // Refuse every step command that no state takes, an abort while the header is written, and an
  // abort in the clock in which ARMED or REPLAY leaves for HEADER, because its cause would only
  // arrive there a clock later.
  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      take_modulate   <= 1'b0;
      take_arm        <= 1'b0;
      take_cancel     <= 1'b0;
      arm_refused     <= 1'b0;
      abort_command   <= 1'b0;
      step_stop       <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      take_modulate   <= accept_modulate;
      take_arm        <= accept_arm && !accept_modulate && arm_ready;
      arm_refused     <= accept_arm && !accept_modulate && !arm_ready;
      take_cancel     <= accept_cancel && !accept_modulate && !accept_arm;
      abort_command   <= cmd_abort;
      step_stop       <= cmd_abort || !pll_locked_sys;
      command_refused <= ((cmd_modulate || cmd_arm || cmd_cancel) && !accept_modulate && !accept_arm &&
                          !accept_cancel) ||
                         (abort_command && (state_hot[SEQ_HEADER] || (monitor_on && any_cause) ||
                                            (state_hot[SEQ_REPLAY] && capture_complete)));
    end

  // list the header words
  logic [31:0] header_words [HEADER_WORDS];

  always_comb begin
    header_words[0]  = HEADER_ID;
    header_words[1]  = {16'd0, burst_count};
    header_words[2]  = {17'd0, slots_shadow, 5'd0, header_changed, cancel_finished, capture_valid};
    header_words[3]  = 32'(invalid_cause);
    header_words[4]  = {22'd0, offset_shadow};
    header_words[5]  = {12'd0, reference_stops, 6'd0, phase_b, 6'd0, phase_a};
    header_words[6]  = rx_figure_a;
    header_words[7]  = rx_figure_b;
    header_words[8]  = {frame_errors_a, fifo_errors_a};
    header_words[9]  = {frame_errors_b, fifo_errors_b};
    header_words[10] = {overflows, underflows};
    header_words[11] = {11'd0, replay_count};
    header_words[12] = {11'd0, pairs_written};
    header_words[13] = stall_modulate;
    header_words[14] = stall_cancel;
    header_words[15] = {16'd0, header_change_b, header_change_a};
  end

  // Select the header word in two registered stages of four ways each, so that no multiplexer is
  // deeper than two LUTs. The first stage selects by header_next, the low index bits of the word to
  // follow, which moves on when a word is staged. The second stage then meets the new index a clock
  // after the push, as a single stage did. A staged word is held until it is pushed.
  logic [1:0]  header_next;
  logic [31:0] header_quad [4];

  always_ff @(posedge sys_clk) begin
    for (int group = 0; group < 4; group++)
      header_quad[group] <= header_words[{2'(group), header_next}];
    if (!header_staged)
      header_data <= header_quad[header_index[3:2]];
  end

  // A word is staged only in header phase 2, which ends with the push of the last word.
  assign header_push = header_staged;

  // stream set-up
  assign mem_a_port_write         = 1'b0;
  assign mem_a_port_address       = SAMPLES_BASE;
  assign mem_a_port_length        = sample_words;
  assign mem_b_port_write         = 1'b1;
  assign mem_a_core_read_address  = TONES_BASE;
  assign mem_a_core_read_length   = tone_words;
  assign mem_a_core_write_address = SAMPLES_BASE;
  assign mem_b_core_read_address  = CAPTURE_BASE;
  assign mem_b_core_write_address = RESULT_BASE;
  assign mem_a_core_write_enable  = state_hot[SEQ_MODULATE];
  assign mem_b_core_write_enable  = state_hot[SEQ_CANCEL];

  // Register the stream settings from the state every clock. A start leaves its register in the
  // same clock, so it meets the settings of the state that issued it.
  always_ff @(posedge sys_clk) begin
    mem_b_port_address     <= state_hot[SEQ_HEADER] ? HEADER_BASE : CAPTURE_BASE;
    mem_b_port_length      <= state_hot[SEQ_HEADER] ? 24'(HEADER_WORDS) : sample_words;
    mem_b_core_read_length <= state_hot[SEQ_CANCEL] ? sample_words : '0;
  end

  assign core_cmd_step  = state_hot[SEQ_CANCEL] ? STEP_CANCEL : STEP_MODULATE;
  assign core_cmd_slots = slots_shadow;
  assign core_cmd_valid = core_step && step_phase == 2'd2;

  // state after the header, one-hot
  logic after_captured;
  logic after_invalid;
  logic after_done;
  logic clear_step;
  logic clear_burst;
  logic samples_held;

  // Decode the open burst and the open core step from the state, which a sys_clk reset moves only to
  // HEADER for an open burst and to ABORT for an open step, so that the sequencer can close either once
  // the reset has ended. The header of a cancel step closes nothing.
  logic open_burst;
  logic open_step;

  assign open_burst = state_hot[SEQ_ARMED] || state_hot[SEQ_REPLAY] || (state_hot[SEQ_HEADER] && !after_done);
  assign open_step  = state_hot[SEQ_MODULATE] || state_hot[SEQ_CANCEL] || state_hot[SEQ_ABORT];
  logic lost_burst;
  logic fresh_header;

  // set the state and its grouped flags
  task automatic set_state(input seq_state_t next);
    state_hot   <= STATES'(1) << next;
    idle_like   <= next == SEQ_IDLE || next == SEQ_READY || next == SEQ_CAPTURED || next == SEQ_INVALID ||
                   next == SEQ_DONE;
    arm_allowed <= next == SEQ_READY || ((next == SEQ_CAPTURED || next == SEQ_INVALID) && samples_held);
    cancel_allowed <= next == SEQ_CAPTURED;
    core_step   <= next == SEQ_MODULATE || next == SEQ_CANCEL;
    monitor_on  <= next == SEQ_ARMED || next == SEQ_REPLAY;
  endtask

  // move to a state
  task automatic enter(input seq_state_t next);
    set_state(next);
  endtask

  // start the settle count
  task automatic start_settle();
    settle  <= 3'(SETTLE);
    settled <= 1'b0;
  endtask

  // write the header, then move on to the given state
  task automatic enter_header(input seq_state_t next);
    enter(SEQ_HEADER);
    after_captured <= next == SEQ_CAPTURED;
    after_invalid  <= next == SEQ_INVALID;
    after_done     <= next == SEQ_DONE;
    start_settle();
  endtask

  // The burst figures are held through a sys_clk reset and cleared by the board reset only. Their
  // writes are gated by the local reset copy, which asserts asynchronously, so no edge after a lock loss
  // changes them. The reset leaves the state in HEADER for an open burst and in ABORT for an open step,
  // and holds it there, so that the sequencer closes either from its first clock on. The command
  // crossing is still closed then, so the abort state ends at once through its core-down branch. The
  // bridge has no stream after the reset to report ready, so the header of a cut burst starts after
  // the settle count alone, and its end waits for the write to reach the initialised memory.
  always_ff @(posedge sys_clk)
    if (!seq_rst_n) begin
      if (!sys_keep_rst_n)
        set_state(SEQ_IDLE);
      else if (open_burst)
        set_state(SEQ_HEADER);
      else if (open_step)
        set_state(SEQ_ABORT);
      else
        set_state(SEQ_IDLE);
      step_phase         <= '0;
      header_phase       <= '0;
      abort_released     <= 1'b0;
      settle             <= 3'(SETTLE);
      settled            <= 1'b0;
      after_captured     <= 1'b0;
      after_invalid      <= open_burst;
      after_done         <= 1'b0;
      lost_burst         <= open_burst;
      fresh_header       <= open_burst;
      samples_held       <= 1'b0;
      events             <= '0;
      mem_a_port_start   <= 1'b0;
      mem_a_port_stop    <= 1'b0;
      mem_b_port_start   <= 1'b0;
      mem_b_port_stop    <= 1'b0;
      pop_due            <= 1'b0;
      mem_a_core_start   <= 1'b0;
      mem_a_core_stop    <= 1'b0;
      mem_b_core_start   <= 1'b0;
      mem_b_core_stop    <= 1'b0;
      core_abort_request <= 1'b0;
      replay_on          <= 1'b0;
      capture_on         <= 1'b0;
      since_start        <= '0;
      captured_a         <= '0;
      captured_b         <= '0;
      first_a            <= 1'b0;
      first_b            <= 1'b0;
      quiet_a            <= '0;
      quiet_b            <= '0;
      header_index       <= '0;
      header_next        <= '0;
      header_staged      <= 1'b0;
      header_closing     <= 1'b0;
      header_written     <= 1'b0;
      modulate_ended     <= 1'b0;
      cancel_ended       <= 1'b0;
      capture_valid      <= 1'b0;
      cancel_finished    <= 1'b0;

      // kept figures, cleared by the board reset
      if (!sys_keep_rst_n) begin
        header_changed  <= 1'b0;
        header_change_a <= '0;
        header_change_b <= '0;
        clear_step      <= 1'b0;
        clear_burst     <= 1'b0;
        slots_shadow    <= 7'd1;
        offset_shadow   <= '0;
        replay_count    <= '0;
        pairs_written   <= '0;
        phase_a         <= '0;
        phase_b         <= '0;
        invalid_cause   <= '0;
        fifo_errors_a   <= '0;
        fifo_errors_b   <= '0;
        frame_errors_a  <= '0;
        frame_errors_b  <= '0;
        underflows      <= '0;
        overflows       <= '0;
        burst_count     <= '0;
        stall_modulate  <= '0;
        stall_cancel    <= '0;
      end
    end else begin
      events           <= '0;
      events[EV_COMMAND_REFUSED] <= command_refused;
      events[EV_ARM_REFUSED]     <= arm_refused;
      mem_a_port_start <= 1'b0;
      mem_a_port_stop  <= 1'b0;
      mem_b_port_start <= 1'b0;
      mem_b_port_stop  <= 1'b0;
      mem_a_core_start <= 1'b0;
      mem_a_core_stop  <= 1'b0;
      mem_b_core_start <= 1'b0;
      mem_b_core_stop  <= 1'b0;
      if (!settled) begin
        settle  <= settle - 1'b1;
        settled <= settle == 3'd1;
      end

      // replay and capture counters
      pop_due <= replay_on && (strobe_phase[3] || strobe_phase[0]);
      if (replay_on && strobe_phase[1]) begin
        replay_count <= replay_count + 1'b1;
        if (replay_last)
          replay_on <= 1'b0;
      end

      if (capture_start)
        capture_on <= 1'b1;
      if (capture_enabled && since_start != 2'd3)
        since_start <= since_start + (capture_on ? 2'd1 : 2'd0);
      if (arrive_a) begin
        captured_a <= captured_a + 1'b1;
        quiet_a    <= '0;
        if (!first_a) begin
          first_a <= 1'b1;
          phase_a <= capture_on ? since_start + 2'd1 : 2'd0;
        end
      end else if (capture_on && quiet_a != 7'(WATCHDOG)) begin
        quiet_a <= quiet_a + 1'b1;
      end
      if (arrive_b) begin
        captured_b <= captured_b + 1'b1;
        quiet_b    <= '0;
        if (!first_b) begin
          first_b <= 1'b1;
          phase_b <= capture_on ? since_start + 2'd1 : 2'd0;
        end
      end else if (capture_on && quiet_b != 7'(WATCHDOG)) begin
        quiet_b <= quiet_b + 1'b1;
      end
      if (take_b && pushed)
        pairs_written <= pairs_written + 1'b1;

      // Count the errors from arm to the end of capture from the registered causes, to keep the
      // capture decode off the counters. Clear them with the registered arm, a clock ahead of the
      // other burst figures, so that no count meets the clear and the error that ends ARMED in its
      // first clock is counted. The arm is taken only where the monitor is off.
      if (take_arm) begin
        fifo_errors_a  <= '0;
        fifo_errors_b  <= '0;
        frame_errors_a <= '0;
        frame_errors_b <= '0;
        underflows     <= '0;
        overflows      <= '0;
      end else if (monitor_on) begin
        fifo_errors_a  <= bump(fifo_errors_a, causes_seen[C_FIFO_A]);
        fifo_errors_b  <= bump(fifo_errors_b, causes_seen[C_FIFO_B]);
        frame_errors_a <= bump(frame_errors_a, causes_seen[C_FRAME_A]);
        frame_errors_b <= bump(frame_errors_b, causes_seen[C_FRAME_B]);
        underflows     <= bump(underflows, causes_seen[C_UNDERFLOW]);
        overflows      <= bump(overflows, causes_seen[C_OVERFLOW]);
      end

      modulate_ended <= 1'b0;
      cancel_ended   <= 1'b0;
      if (modulate_ended)
        stall_modulate <= done_stalls;
      if (cancel_ended)
        stall_cancel <= done_stalls;

      // Clear the step and burst figures one clock after the command, to keep them off the command
      // decode.
      clear_step <= 1'b0;
      if (clear_step) begin
        stall_modulate  <= '0;
        stall_cancel    <= '0;
        cancel_finished <= 1'b0;
      end

      clear_burst <= 1'b0;
      if (clear_burst) begin
        header_changed  <= 1'b0;
        header_change_a <= '0;
        header_change_b <= '0;
        burst_count     <= burst_count + 1'b1;
        capture_valid   <= 1'b0;
        cancel_finished <= 1'b0;
        stall_cancel    <= '0;
        invalid_cause   <= '0;
        replay_count    <= '0;
        captured_a      <= '0;
        captured_b      <= '0;
        pairs_written   <= '0;
        first_a         <= 1'b0;
        first_b         <= 1'b0;
        phase_a         <= '0;
        phase_b         <= '0;
        since_start     <= '0;
        quiet_a         <= '0;
        quiet_b         <= '0;
      end

      // Add the lock-loss cause to a burst that a sys_clk reset cut off, after the clear of an arm that
      // the reset met.
      lost_burst <= 1'b0;
      if (lost_burst)
        invalid_cause[C_PLL] <= 1'b1;

      // Hold the phase of each state group at zero outside the group, so that every entry starts it
      // at zero without a write from the state that is left.
      if (!core_step)
        step_phase <= '0;
      if (!state_hot[SEQ_HEADER])
        header_phase <= '0;
      if (!state_hot[SEQ_ABORT])
        abort_released <= 1'b0;

      unique case (1'b1)
        take_pending: begin
          if (take_modulate) begin
            slots_shadow    <= burst_slots == '0 ? 7'd1 : burst_slots > 7'd80 ? 7'd80 : burst_slots;
            offset_shadow   <= capture_offset;
            samples_held    <= 1'b0;
            clear_step      <= 1'b1;
            enter(SEQ_MODULATE);
          end else if (take_arm) begin
            enter(SEQ_ARMED);
            start_settle();
            clear_burst      <= 1'b1;
            mem_a_port_start <= 1'b1;
            mem_b_port_start <= 1'b1;
          end else begin
            enter(SEQ_CANCEL);
          end
        end

        // core steps: set up streams, wait for prefetch, command, wait for done
        core_step: begin
          if (step_stop || (step_phase == 2'd3 && core_abort_seen)) begin
            enter(SEQ_ABORT);
            core_abort_request <= 1'b1;
          end else if (!core_up) begin
            events[EV_CORE_RESET] <= 1'b1;
            enter(SEQ_IDLE);
            mem_a_core_stop       <= 1'b1;
            mem_b_core_stop       <= 1'b1;
          end else begin
            case (step_phase)
              2'd0: begin
                mem_a_core_start <= 1'b1;
                mem_b_core_start <= state_hot[SEQ_CANCEL];
                start_settle();
                step_phase       <= 2'd1;
              end
              2'd1:
                if (settled && core_ready_a && (state_hot[SEQ_MODULATE] || core_ready_b))
                  step_phase <= 2'd2;
              2'd2:
                if (core_cmd_ready)
                  step_phase <= 2'd3;
              default:
                if (core_done) begin
                  mem_a_core_stop <= 1'b1;
                  mem_b_core_stop <= state_hot[SEQ_CANCEL];
                  if (state_hot[SEQ_MODULATE]) begin
                    modulate_ended           <= 1'b1;
                    events[EV_MODULATE_DONE] <= 1'b1;
                    samples_held             <= 1'b1;
                    enter(SEQ_READY);
                  end else begin
                    cancel_ended    <= 1'b1;
                    cancel_finished <= 1'b1;
                    enter_header(SEQ_DONE);
                  end
                end
            endcase
          end
        end

        // wait for the replay prefetch and start on a strobe boundary
        state_hot[SEQ_ARMED]:
          if (any_cause) begin
            invalid_cause   <= causes_seen;
            mem_a_port_stop <= 1'b1;
            mem_b_port_stop <= 1'b1;
            enter_header(SEQ_INVALID);
          end else if (settled && port_ready_a && strobe_phase[3]) begin
            replay_on <= 1'b1;
            pop_due   <= 1'b1;
            enter(SEQ_REPLAY);
          end

        state_hot[SEQ_REPLAY]:
          if (any_cause) begin
            invalid_cause   <= causes_seen;
            replay_on       <= 1'b0;
            pop_due         <= 1'b0;
            capture_on      <= 1'b0;
            mem_a_port_stop <= 1'b1;
            mem_b_port_stop <= 1'b1;
            enter_header(SEQ_INVALID);
          end else if (capture_complete) begin
            capture_on                <= 1'b0;
            capture_valid             <= 1'b1;
            header_changed            <= offset_changed;
            header_change_a           <= offset_change_a;
            header_change_b           <= offset_change_b;
            events[EV_OFFSET_CHANGED] <= offset_changed;
            enter_header(SEQ_CAPTURED);
          end

        // Write the burst header once the capture stream has drained. An abort is refused here, so
        // that the header of a valid capture is always complete.
        state_hot[SEQ_HEADER]:
          case (header_phase)
            2'd0:
              if ((port_ready_b || fresh_header) && settled) begin
                fresh_header     <= 1'b0;
                mem_b_port_start <= 1'b1;
                header_index     <= '0;
                header_next      <= '0;
                start_settle();
                header_phase     <= 2'd1;
              end
            2'd1:
              if (settled)
                header_phase <= 2'd2;
            2'd2:
              if (header_written) begin
                header_written <= 1'b0;
                start_settle();
                header_phase   <= 2'd3;
              end else if (!header_staged) begin
                header_staged  <= 1'b1;
                header_next    <= header_index[1:0] + 1'b1;
                header_closing <= header_index == 4'(HEADER_WORDS - 1);
              end
            default:
              if (settled && port_ready_b) begin
                if (after_captured) begin
                  events[EV_BURST_CAPTURED] <= 1'b1;
                  enter(SEQ_CAPTURED);
                end else if (after_invalid) begin
                  events[EV_BURST_INVALID] <= 1'b1;
                  enter(SEQ_INVALID);
                end else if (after_done) begin
                  events[EV_CANCEL_DONE] <= 1'b1;
                  enter(SEQ_DONE);
                end
              end
          endcase

        // Hold the abort until the core has seen it and stopped. Stop the core streams only once the
        // core has seen it, because the root enable is decided a clock ahead from the FIFO levels and
        // a flushed read FIFO would otherwise empty under a read.
        state_hot[SEQ_ABORT]:
          if (!core_up) begin
            core_abort_request      <= 1'b0;
            events[EV_STEP_ABORTED] <= 1'b1;
            mem_a_core_stop         <= 1'b1;
            mem_b_core_stop         <= 1'b1;
            enter(SEQ_IDLE);
          end else if (!abort_released) begin
            if (core_abort_seen && core_cmd_ready) begin
              core_abort_request <= 1'b0;
              mem_a_core_stop    <= 1'b1;
              mem_b_core_stop    <= 1'b1;
              abort_released     <= 1'b1;
            end
          end else if (!core_abort_seen) begin
            events[EV_STEP_ABORTED] <= 1'b1;
            enter(SEQ_IDLE);
          end

        default: ;
      endcase

      // Push a staged header word once the bridge has room, apart from the state decode, so that the
      // bridge's full flag only reaches the header flags. The state sees the last push a clock later.
      if (header_staged && !mem_b_port_wr_full) begin
        header_staged  <= 1'b0;
        header_index   <= header_index + 1'b1;
        header_written <= header_closing;
      end
    end

  // figures for the registers
  assign figures.state             = state;
  assign figures.pll_locked        = pll_locked_sys;
  assign figures.aligned_a         = rx_aligned_a;
  assign figures.aligned_b         = rx_aligned_b;
  assign figures.core_busy         = core_busy;
  assign figures.core_abort        = core_abort_seen;
  assign figures.invalid_cause     = invalid_cause;
  assign figures.burst_count       = burst_count;
  assign figures.stall_modulate    = stall_modulate;
  assign figures.stall_cancel      = stall_cancel;
  assign figures.fifo_errors_a     = fifo_errors_a;
  assign figures.frame_errors_a    = frame_errors_a;
  assign figures.fifo_errors_b     = fifo_errors_b;
  assign figures.frame_errors_b    = frame_errors_b;
  assign figures.replay_underflows = underflows;
  assign figures.capture_overflows = overflows;
  assign figures.phase_a           = phase_a;
  assign figures.phase_b           = phase_b;
  assign figures.offset_change_a   = header_change_a;
  assign figures.offset_change_b   = header_change_b;
  assign figures.samples_replayed  = replay_count;
  assign figures.samples_captured  = pairs_written;

endmodule
