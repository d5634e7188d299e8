// Core root enable, abort and command crossing

module shell_root_ce (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        pll_locked,

  // sequencer side on sys_clk
  input  logic        seq_cmd_valid,
  output logic        seq_cmd_ready,
  input  logic [1:0]  seq_cmd_step,
  input  logic [6:0]  seq_cmd_slots,
  input  logic        seq_abort,
  output logic        seq_done,
  output logic [31:0] seq_done_stalls,
  output logic        seq_core_busy,
  output logic        seq_abort_seen,
  output logic        seq_core_up,

  // core
  output logic        root_ce,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_step,
  output logic [6:0]  cmd_slots,
  output logic        core_abort,
  input  logic        busy,
  input  logic        done,
  input  logic [1:0]  step,
  input  logic        in_a_rd,
  output logic [31:0] in_a_data,
  input  logic        in_b_rd,
  output logic [31:0] in_b_data,
  input  logic        out_wr,
  input  logic [31:0] out_data,

  // core FIFOs of the SDRAM bridges on core_clk
  input  logic        mem_a_core_rd_empty,
  input  logic        mem_a_core_rd_low,
  input  logic [31:0] mem_a_core_rd_data,
  output logic        mem_a_core_rd_pop,
  input  logic        mem_b_core_rd_empty,
  input  logic        mem_b_core_rd_low,
  input  logic [31:0] mem_b_core_rd_data,
  output logic        mem_b_core_rd_pop,
  input  logic        mem_a_core_wr_high,
  output logic        mem_a_core_wr_push,
  input  logic        mem_b_core_wr_high,
  output logic        mem_b_core_wr_push,
  output logic [31:0] mem_core_wr_data,

  // trace trigger sources
  output logic        event_command,
  output logic        event_done,
  output logic        event_stall,

  // APB slave on core_clk
  input  logic [7:0]  apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam logic [1:0] STEP_MODULATE = 2'd1;
  localparam logic [1:0] STEP_CANCEL   = 2'd2;
  localparam int         MAX_SLOTS     = 80;

  // Words of one slot that the core reads: 14 symbols of 612 tones, and 15,360 capture samples, two
  // words each
  localparam int TONE_WORDS   = 2 * 14 * 612;
  localparam int SAMPLE_WORDS = 2 * 15360;

  // crossing state
  logic sys_up_core;
  logic unused_core_reset_n;
  logic unused_sys_reset_n;

  cdc_reset_link u_link (
    .a_clk     (core_clk),
    .a_rst_n   (core_rst_n),
    .a_reset_n (unused_core_reset_n),
    .a_up      (sys_up_core),
    .b_clk     (sys_clk),
    .b_rst_n   (sys_rst_n),
    .b_reset_n (unused_sys_reset_n),
    .b_up      (seq_core_up)
  );

  // abort causes
  logic abort_request;
  logic pll_locked_core;
  logic abort_cause;

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_abort_sync (
    .clk (core_clk), .rst_n (core_rst_n), .d (seq_abort), .q (abort_request)
  );

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_lock_sync (
    .clk (core_clk), .rst_n (core_rst_n), .d (pll_locked), .q (pll_locked_core)
  );

  assign abort_cause = abort_request || !sys_up_core || !pll_locked_core;

  // Register the abort and hold it until the core is idle, because a cause can vanish before the core
  // has stopped. A sys_clk reset acts in its own cycle as well, because it empties the core read FIFOs
  // and fills the write FIFOs on that edge.
  logic abort_next;
  logic abort_held;

  assign abort_next = abort_cause || (abort_held && busy);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      abort_held <= 1'b1;
    else
      abort_held <= abort_next;

  assign core_abort = abort_held || !sys_up_core;

  // words the core still reads from each stream
  logic        take;
  logic [6:0]  take_slots;
  logic [6:0]  burst_slots;
  logic [21:0] tone_words_left;
  logic [21:0] sample_words_left;
  logic        tones_owed;
  logic        samples_owed;

  assign take       = root_ce && cmd_valid && cmd_ready;
  assign take_slots = cmd_slots == 7'd0 ? 7'd1 : cmd_slots > 7'(MAX_SLOTS) ? 7'(MAX_SLOTS) : cmd_slots;

  // Keep the slots of the last modulate, as the core does for its cancel
  always_ff @(posedge core_clk)
    if (!core_rst_n)
      burst_slots <= 7'd1;
    else if (take && cmd_step == STEP_MODULATE)
      burst_slots <= take_slots;

  always_ff @(posedge core_clk)
    if (!core_rst_n || core_abort) begin
      tone_words_left   <= '0;
      sample_words_left <= '0;
    end else if (take) begin
      tone_words_left   <= '0;
      sample_words_left <= '0;
      if (cmd_step == STEP_MODULATE)
        tone_words_left <= 22'(take_slots) * 22'(TONE_WORDS);
      if (cmd_step == STEP_CANCEL) begin
        tone_words_left   <= 22'(burst_slots) * 22'(TONE_WORDS);
        sample_words_left <= 22'(burst_slots) * 22'(SAMPLE_WORDS);
      end
    end else begin
      if (mem_a_core_rd_pop && tones_owed)
        tone_words_left <= tone_words_left - 1'b1;
      if (mem_b_core_rd_pop && samples_owed)
        sample_words_left <= sample_words_left - 1'b1;
    end

  assign tones_owed   = tone_words_left != '0;
  assign samples_owed = sample_words_left != '0;

  // Decide the stall of the next cycle, so that the root enable leaves a flip-flop. After a step the
  // core may read a stream that still owes it words, and one word may leave the FIFO in this cycle, so
  // two words must be there. While the core is stalled its requests hold, so the flags decide as they
  // are. A write FIFO gains at most one word a cycle, so 511 words stall the core in either case.
  logic tone_wait;
  logic sample_wait;
  logic out_high;
  logic stall_next;
  logic enable_q;

  logic running;

  assign running     = step != 2'd0;
  assign tone_wait   = root_ce ? running && tones_owed && mem_a_core_rd_low : in_a_rd && mem_a_core_rd_empty;
  assign sample_wait = root_ce ? running && samples_owed && mem_b_core_rd_low : in_b_rd && mem_b_core_rd_empty;
  assign out_high    = step == STEP_MODULATE ? mem_a_core_wr_high : mem_b_core_wr_high;
  assign stall_next  = tone_wait || sample_wait || (running && out_high);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      enable_q <= 1'b1;
    else
      enable_q <= abort_next || !stall_next;

  assign root_ce = enable_q || !sys_up_core;

  // zero feed and dropped writes during an abort
  assign in_a_data          = core_abort ? '0 : mem_a_core_rd_data;
  assign in_b_data          = core_abort ? '0 : mem_b_core_rd_data;
  assign mem_a_core_rd_pop  = !core_abort && root_ce && in_a_rd;
  assign mem_b_core_rd_pop  = !core_abort && root_ce && in_b_rd;
  assign mem_a_core_wr_push = !core_abort && root_ce && out_wr && step == STEP_MODULATE;
  assign mem_b_core_wr_push = !core_abort && root_ce && out_wr && step != STEP_MODULATE;
  assign mem_core_wr_data   = out_data;

  // command crossing, drop commands that meet an abort
  logic        command_arrived;
  logic [8:0]  command_core;
  logic        command_taken;

  cdc_handshake #(.WIDTH(9)) u_command (
    .src_clk   (sys_clk),
    .src_rst_n (sys_rst_n),
    .src_valid (seq_cmd_valid),
    .src_data  ({seq_cmd_step, seq_cmd_slots}),
    .src_ready (seq_cmd_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (command_arrived),
    .dst_data  (command_core),
    .dst_ack   (command_taken)
  );

  // Acknowledge a command only on an enabled cycle, because the core takes it only then
  assign cmd_valid     = command_arrived && !core_abort;
  assign cmd_step      = command_core[8:7];
  assign cmd_slots     = command_core[6:0];
  assign command_taken = core_abort || (cmd_ready && root_ce);

  // stall counter
  logic [31:0] stall_count;
  logic [31:0] dropped_writes;
  logic        step_done;

  assign step_done     = done && root_ce;
  assign event_command = take;
  assign event_done    = step_done;
  assign event_stall   = !root_ce;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      stall_count    <= '0;
      dropped_writes <= '0;
    end else begin
      if (event_command)
        stall_count <= '0;
      else if (running && !root_ce && stall_count != '1)
        stall_count <= stall_count + 1'b1;

      if (event_command)
        dropped_writes <= '0;
      else if (core_abort && out_wr && dropped_writes != '1)
        dropped_writes <= dropped_writes + 1'b1;
    end

  // done and its stall count to sys_clk
  logic        done_arrived;
  logic        unused_done_ready;

  cdc_handshake #(.WIDTH(32)) u_done (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (step_done),
    .src_data  (stall_count),
    .src_ready (unused_done_ready),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_valid (done_arrived),
    .dst_data  (seq_done_stalls),
    .dst_ack   (1'b1)
  );

  assign seq_done = done_arrived;

  // Register busy and the abort in core_clk before they cross, because the core and the abort causes
  // drive them from logic that can glitch. The abort is set in reset, as the lost crossing sets it then.
  logic busy_q;
  logic abort_q;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      busy_q  <= 1'b0;
      abort_q <= 1'b1;
    end else begin
      busy_q  <= busy;
      abort_q <= core_abort;
    end

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_busy_sync (
    .clk (sys_clk), .rst_n (sys_rst_n), .d (busy_q), .q (seq_core_busy)
  );

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_abort_seen_sync (
    .clk (sys_clk), .rst_n (sys_rst_n), .d (abort_q), .q (seq_abort_seen)
  );

  // sticky abort events
  logic [3:0] events;
  logic [27:0] unused_pwdata;
  logic [3:0] events_set;
  logic       clear_events;

  // Record only the abort of a running step, because no abort stops a clear
  assign events_set[0] = abort_cause && running;
  assign events_set[1] = !sys_up_core && running;
  assign events_set[2] = !pll_locked_core && running;
  assign events_set[3] = abort_request && running;
  assign clear_events  = apb_psel && apb_penable && apb_pwrite && apb_paddr == 8'h04;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      events <= '0;
    else if (clear_events)
      events <= (events & ~apb_pwdata[3:0]) | events_set;
    else
      events <= events | events_set;

  // registers
  assign apb_pready    = 1'b1;
  assign apb_pslverr   = 1'b0;
  assign unused_pwdata = apb_pwdata[31:4];

  always_comb begin
    case (apb_paddr)
      8'h00:   apb_prdata = {28'd0, pll_locked_core, sys_up_core, busy, core_abort};
      8'h04:   apb_prdata = {28'd0, events};
      8'h08:   apb_prdata = stall_count;
      8'h0C:   apb_prdata = dropped_writes;
      default: apb_prdata = '0;
    endcase
  end

endmodule
