// Core step control and streams

module sic_ctrl
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         rst_n,
  input  logic         slow_strobe,
  input  logic         fast_strobe,

  // Commands from the sequencer
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_step,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output step_t        step,

  // Register bank
  input  logic [13:0]  guard_mask,
  input  logic [6:0]   slots,
  input  logic [9:0]   subband_len,
  output logic         shadow_load,
  input  logic         clear_pending,
  input  logic         clear_busy,
  output logic         core_idle,
  output logic [31:0]  slots_done,

  // Memory streams
  output logic         in_a_rd,
  input  logic [31:0]  in_a_data,
  output logic         in_b_rd,
  input  logic [31:0]  in_b_data,
  output logic         out_wr,
  output logic [31:0]  out_data,

  // Modulators
  output logic         mod_start,
  output logic         mod_tone_valid,
  output logic [31:0]  mod_tone_data_0,
  output logic [31:0]  mod_tone_data_1,
  input  logic [1:0]   mod_tone_ready,
  input  logic [1:0]   mod_smp_valid,
  input  logic [31:0]  mod_smp_data_0,
  input  logic [31:0]  mod_smp_data_1,
  input  logic [1:0]   mod_done,
  input  logic [1:0]   mod_busy,

  // Demodulators
  output logic         dem_start,
  output logic         dem_smp_valid,
  output logic         dem_smp_drain,
  output logic [31:0]  dem_smp_data_0,
  output logic [31:0]  dem_smp_data_1,
  input  logic [1:0]   dem_done,
  input  logic [1:0]   dem_busy,
  input  logic         dem_tone_valid,
  input  logic         dem_tone_last,
  input  logic [9:0]   dem_tone_index,
  input  logic [3:0]   dem_sym_index,
  input  logic [6:0]   dem_slot_index,

  // Transmitted tones of the demodulator output, estimators and subtraction
  output logic [31:0]  x_0,
  output logic [31:0]  x_1,
  output logic         est_start,
  output logic         tone_enable,
  output logic [31:0]  q_base,
  input  logic         est_busy,
  input  logic         snap_ready,
  input  logic         snap_overrun,
  output logic         snap_lost,
  input  logic         res_valid,
  input  logic [31:0]  res_data_0,
  input  logic [31:0]  res_data_1,

  // Fusion
  input  logic         fusion_idle,
  output logic         slot_start,
  output logic [31:0]  slot_q,

  // Clock gates
  output logic         mod_gate,
  output logic         dem_gate,
  output logic         sub_gate,
  output logic         fusion_gate,

  // Trace
  input  logic [3:0]   probe_sel,
  output logic [35:0]  probe
);

  typedef enum logic [2:0] {
    IDLE,
    MODULATE,
    CANCEL,
    STOPPING
  } state_t;

  state_t state;
  step_t  active_step;

  wire slow_edge = ce && slow_strobe;

  // Burst sizes of the shadow copy
  logic [10:0] burst_symbols;
  assign burst_symbols = {slots, 4'b0000} - {3'b000, slots, 1'b0};

  //--------------------------------------------------------------------------
  // Command intake
  //--------------------------------------------------------------------------

  assign cmd_ready = state == IDLE && !clear_pending && !clear_busy;
  assign core_idle = state == IDLE;
  assign busy      = state != IDLE || clear_pending || clear_busy;
  assign step      = active_step;

  wire take_cmd      = ce && cmd_valid && cmd_ready;
  wire take_modulate = take_cmd && cmd_step == STEP_MODULATE;
  wire take_cancel   = take_cmd && cmd_step == STEP_CANCEL;

  assign shadow_load = take_modulate;

  // Register the command take for the stream and pilot restarts
  // The take contains the root enable, which arrives late from the shell, so
  // only the step state, the start and the shadow copy act on it directly.
  // The readers, the pilot generator and the counters restart one clock later.
  logic step_begin, cancel_begin;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_begin   <= 1'b0;
      cancel_begin <= 1'b0;
    end else if (ce) begin
      step_begin   <= take_modulate || take_cancel;
      cancel_begin <= take_cancel;
    end

  // Units see start on their next edge, and their outputs are ignored on it
  logic start_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start_pending <= 1'b0;
    else if (ce) begin
      if (take_modulate || take_cancel)
        start_pending <= 1'b1;
      else if (slow_strobe)
        start_pending <= 1'b0;
    end

  assign mod_start = start_pending && active_step == STEP_MODULATE;
  assign dem_start = start_pending && active_step == STEP_CANCEL;
  assign est_start = dem_start;

  wire unit_edge = slow_edge && !start_pending;

  // Let the estimators and subtraction take demodulator tones
  assign tone_enable = state == CANCEL && !start_pending;

  //--------------------------------------------------------------------------
  // Tone reader
  //--------------------------------------------------------------------------

  logic        head_valid;
  logic        head_take;
  logic        stage_to_head;

  // Fetch tone pairs of both antennas into the stage
  logic        fetch_on;
  logic        fetch_half;
  logic [9:0]  fetch_tone;
  logic [10:0] fetch_symbol;
  logic [3:0]  fetch_sym;
  logic [6:0]  fetch_slot;
  logic        stage_full;
  logic [31:0] stage_data_0;
  logic [31:0] stage_data_1;
  logic [9:0]  stage_tone;
  logic [3:0]  stage_sym;
  logic [6:0]  stage_slot;

  assign in_a_rd = fetch_on && !stage_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_on     <= 1'b0;
      fetch_half   <= 1'b0;
      fetch_tone   <= '0;
      fetch_symbol <= '0;
      fetch_sym    <= '0;
      fetch_slot   <= '0;
      stage_full   <= 1'b0;
    end else if (ce) begin
      if (step_begin) begin
        fetch_on     <= 1'b1;
        fetch_half   <= 1'b0;
        fetch_tone   <= '0;
        fetch_symbol <= '0;
        fetch_sym    <= '0;
        fetch_slot   <= '0;
        stage_full   <= 1'b0;
      end else if (state == STOPPING || state == IDLE) begin
        fetch_on   <= 1'b0;
        stage_full <= 1'b0;
      end else begin
        if (stage_to_head)
          stage_full <= 1'b0;
        if (in_a_rd) begin
          fetch_half <= !fetch_half;
          if (fetch_half) begin
            stage_full <= 1'b1;
            if (fetch_tone == 10'(TONES - 1)) begin
              fetch_tone   <= '0;
              fetch_symbol <= fetch_symbol + 11'd1;
              if (fetch_symbol + 11'd1 == burst_symbols)
                fetch_on <= 1'b0;
              if (fetch_sym == 4'(SYMBOLS - 1)) begin
                fetch_sym  <= '0;
                fetch_slot <= fetch_slot + 7'd1;
              end else begin
                fetch_sym <= fetch_sym + 4'd1;
              end
            end else begin
              fetch_tone <= fetch_tone + 10'd1;
            end
          end
        end
      end
    end

  always_ff @(posedge clk)
    if (ce && in_a_rd) begin
      if (fetch_half) begin
        stage_data_1 <= in_a_data;
        stage_tone   <= fetch_tone;
        stage_sym    <= fetch_sym;
        stage_slot   <= fetch_slot;
      end else begin
        stage_data_0 <= in_a_data;
      end
    end

  // Put pilots and zeros into guard symbols
  logic [9:0]  head_tone;
  logic [3:0]  head_sym;
  logic [6:0]  head_slot;
  logic [1:0]  pilot_sign_0;
  logic [1:0]  pilot_sign_1;

  logic [15:0] guard_lookup;
  assign guard_lookup = {2'b00, guard_mask};

  wire stage_guard = guard_lookup[stage_sym];
  wire stage_pilot = stage_tone[1:0] == 2'b00;

  function automatic logic [31:0] pilot_word(input logic [1:0] sign);
    return {sign[1] ? PILOT_MINUS : PILOT_PLUS, sign[0] ? PILOT_MINUS : PILOT_PLUS};
  endfunction

  // Refill the head one clock after it is taken, which keeps the unit
  // handshakes off the wide head and pilot enables
  assign stage_to_head = stage_full && !head_valid && state != STOPPING && state != IDLE;

  sic_pilot_gen u_pilot_gen (
    .clk     (clk),
    .ce      (ce),
    .rst_n   (rst_n),
    .restart (step_begin),
    .advance (stage_to_head && stage_pilot),
    .sign_0  (pilot_sign_0),
    .sign_1  (pilot_sign_1)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      head_valid <= 1'b0;
    else if (ce) begin
      if (step_begin || state == STOPPING || state == IDLE)
        head_valid <= 1'b0;
      else if (stage_to_head)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (ce && stage_to_head) begin
      head_tone <= stage_tone;
      head_sym  <= stage_sym;
      head_slot <= stage_slot;
      if (!stage_guard) begin
        x_0 <= stage_data_0;
        x_1 <= stage_data_1;
      end else if (stage_pilot) begin
        x_0 <= pilot_word(pilot_sign_0);
        x_1 <= pilot_word(pilot_sign_1);
      end else begin
        x_0 <= '0;
        x_1 <= '0;
      end
    end

  assign mod_tone_valid  = head_valid && state == MODULATE && !start_pending;
  assign mod_tone_data_0 = x_0;
  assign mod_tone_data_1 = x_1;

  // Hand the tone to the modulators, or to the cancel path with its symbol
  wire mod_take = unit_edge && state == MODULATE && mod_tone_valid && mod_tone_ready == 2'b11;
  wire dem_take = unit_edge && state == CANCEL && dem_tone_valid;

  assign head_take = mod_take || dem_take;

  //--------------------------------------------------------------------------
  // Capture reader
  //--------------------------------------------------------------------------

  logic        capture_on;
  logic        capture_half;
  logic [13:0] capture_sample;
  logic [6:0]  capture_slot;
  logic        cstage_full;
  logic [31:0] cstage_data_0;
  logic [31:0] cstage_data_1;
  logic        sample_valid;
  logic        sample_last;
  logic        drain;
  logic        cstage_last;

  assign in_b_rd = capture_on && !cstage_full;

  wire sample_take = unit_edge && state == CANCEL && sample_valid;
  wire cstage_move = cstage_full && (!sample_valid || sample_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capture_on     <= 1'b0;
      capture_half   <= 1'b0;
      capture_sample <= '0;
      capture_slot   <= '0;
      cstage_full    <= 1'b0;
      cstage_last    <= 1'b0;
    end else if (ce) begin
      if (cancel_begin) begin
        capture_on     <= 1'b1;
        capture_half   <= 1'b0;
        capture_sample <= '0;
        capture_slot   <= '0;
        cstage_full    <= 1'b0;
        cstage_last    <= 1'b0;
      end else if (state != CANCEL) begin
        capture_on  <= 1'b0;
        cstage_full <= 1'b0;
      end else begin
        if (cstage_move)
          cstage_full <= 1'b0;
        if (in_b_rd) begin
          capture_half <= !capture_half;
          if (capture_half) begin
            cstage_full <= 1'b1;
            cstage_last <= 1'b0;
            if (capture_sample == 14'(SLOT_SAMPLES - 1)) begin
              capture_sample <= '0;
              capture_slot   <= capture_slot + 7'd1;
              if (capture_slot + 7'd1 == slots) begin
                capture_on  <= 1'b0;
                cstage_last <= 1'b1;
              end
            end else begin
              capture_sample <= capture_sample + 14'd1;
            end
          end
        end
      end
    end

  always_ff @(posedge clk)
    if (ce && in_b_rd) begin
      if (capture_half)
        cstage_data_1 <= in_b_data;
      else
        cstage_data_0 <= in_b_data;
    end

  // Present one sample of both antennas per slow cycle, then drain on zeros
  logic dem_done_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      drain        <= 1'b0;
    end else if (ce) begin
      if (cancel_begin || state != CANCEL) begin
        sample_valid <= 1'b0;
        sample_last  <= 1'b0;
        drain        <= 1'b0;
      end else if (cstage_move) begin
        sample_valid <= 1'b1;
        sample_last  <= cstage_last;
      end else if (sample_take) begin
        if (sample_last || drain) begin
          drain        <= !dem_done_seen && !(unit_edge && dem_done != 2'b00);
          sample_valid <= !dem_done_seen && !(unit_edge && dem_done != 2'b00);
          sample_last  <= 1'b0;
        end else begin
          sample_valid <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (cstage_move) begin
        dem_smp_data_0 <= cstage_data_0;
        dem_smp_data_1 <= cstage_data_1;
      end else if (sample_take && sample_last) begin
        dem_smp_data_0 <= '0;
        dem_smp_data_1 <= '0;
      end
    end

  assign dem_smp_valid = sample_valid && state == CANCEL && !start_pending;
  assign dem_smp_drain = drain;

  //--------------------------------------------------------------------------
  // Stream writer
  //--------------------------------------------------------------------------

  logic        write_pending;
  logic        write_second;
  logic [31:0] write_data_1;

  wire mod_sample = unit_edge && state == MODULATE && mod_smp_valid[0];
  wire result_pair = ce && fast_strobe && state == CANCEL && res_valid;
  wire pair_in = mod_sample || result_pair;

  assign out_wr = write_pending && state != STOPPING;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_second  <= 1'b0;
    end else if (ce) begin
      if (state == STOPPING || state == IDLE) begin
        write_pending <= 1'b0;
        write_second  <= 1'b0;
      end else if (pair_in) begin
        write_pending <= 1'b1;
        write_second  <= 1'b0;
      end else if (out_wr) begin
        write_pending <= !write_second;
        write_second  <= !write_second;
      end
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (mod_sample) begin
        out_data     <= mod_smp_data_0;
        write_data_1 <= mod_smp_data_1;
      end else if (result_pair) begin
        out_data     <= res_data_0;
        write_data_1 <= res_data_1;
      end else if (out_wr && !write_second) begin
        out_data     <= write_data_1;
      end
    end

  // Count the pairs written
  logic [13:0] pair_count;
  logic [10:0] pair_group;
  logic        out_done;

  wire pair_out = ce && out_wr && write_second;

  wire [13:0] group_size = (active_step == STEP_MODULATE) ? 14'(SLOT_SAMPLES) : {4'd0, subband_len};
  wire [10:0] group_total = (active_step == STEP_MODULATE) ? {4'd0, slots} : burst_symbols;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_count <= '0;
      pair_group <= '0;
      out_done   <= 1'b0;
    end else if (ce) begin
      if (step_begin) begin
        pair_count <= '0;
        pair_group <= '0;
        out_done   <= 1'b0;
      end else if (pair_out) begin
        if (pair_count == group_size - 14'd1) begin
          pair_count <= '0;
          pair_group <= pair_group + 11'd1;
          if (pair_group + 11'd1 == group_total)
            out_done <= 1'b1;
        end else begin
          pair_count <= pair_count + 14'd1;
        end
      end
    end

  //--------------------------------------------------------------------------
  // Processed slots and slot starts
  //--------------------------------------------------------------------------

  logic tones_done;

  wire slot_end = dem_take && dem_tone_last && dem_sym_index == 4'(SYMBOLS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slots_done <= '0;
      q_base     <= '0;
      slot_start <= 1'b0;
      slot_q     <= '0;
      tones_done <= 1'b0;
    end else if (ce) begin
      if (cancel_begin) begin
        q_base     <= slots_done;
        slot_q     <= slots_done;
        slot_start <= 1'b1;
        tones_done <= 1'b0;
      end else if (slot_end) begin
        slots_done <= slots_done + 32'd1;
        if (head_slot + 7'd1 == slots) begin
          tones_done <= 1'b1;
        end else begin
          slot_q     <= slots_done + 32'd1;
          slot_start <= 1'b1;
        end
      end else if (fast_strobe) begin
        slot_start <= 1'b0;
      end
    end

  //--------------------------------------------------------------------------
  // Step sequence
  //--------------------------------------------------------------------------

  logic mod_done_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mod_done_seen <= 1'b0;
      dem_done_seen <= 1'b0;
    end else if (ce) begin
      if (take_modulate || take_cancel) begin
        mod_done_seen <= 1'b0;
        dem_done_seen <= 1'b0;
      end else if (unit_edge) begin
        if (mod_done != 2'b00)
          mod_done_seen <= 1'b1;
        if (dem_done != 2'b00)
          dem_done_seen <= 1'b1;
      end
    end

  wire fusion_quiet = !snap_ready && !est_busy && fusion_idle;

  wire modulate_end = unit_edge && state == MODULATE && out_done && mod_done_seen && mod_busy == 2'b00
                      && !write_pending;
  wire cancel_end   = unit_edge && state == CANCEL && out_done && tones_done && dem_done_seen
                      && dem_busy == 2'b00 && !write_pending && fusion_quiet && !slot_start;

  // Stop after an abort once no snapshot is waiting and fusion is idle
  logic stop_seen;

  wire stop_end = unit_edge && state == STOPPING && stop_seen && fusion_quiet;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      active_step <= STEP_IDLE;
      done        <= 1'b0;
      stop_seen   <= 1'b0;
    end else if (ce) begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (take_modulate) begin
            state       <= MODULATE;
            active_step <= STEP_MODULATE;
          end else if (take_cancel) begin
            state       <= CANCEL;
            active_step <= STEP_CANCEL;
          end
        end
        MODULATE, CANCEL: begin
          if (abort) begin
            state     <= STOPPING;
            stop_seen <= 1'b0;
          end else if (modulate_end || cancel_end) begin
            state       <= IDLE;
            active_step <= STEP_IDLE;
            done        <= 1'b1;
          end
        end
        STOPPING: begin
          if (slow_strobe)
            stop_seen <= 1'b1;
          if (stop_end) begin
            state       <= IDLE;
            active_step <= STEP_IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end

  // Keep a lost snapshot until the next clear
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      snap_lost <= 1'b0;
    else if (ce) begin
      if (clear_busy)
        snap_lost <= 1'b0;
      else if (slow_strobe && snap_overrun)
        snap_lost <= 1'b1;
    end

  //--------------------------------------------------------------------------
  // Clock gates
  //--------------------------------------------------------------------------

  // Open every gate while rst_n is low, because the gated units reset synchronously and would otherwise
  // keep their power-up state until their first step
  assign mod_gate    = !rst_n || active_step == STEP_MODULATE;
  assign dem_gate    = !rst_n || active_step == STEP_CANCEL;
  assign sub_gate    = !rst_n || active_step == STEP_CANCEL;
  assign fusion_gate = !rst_n || active_step == STEP_CANCEL || clear_pending || clear_busy || !fusion_idle;

  //--------------------------------------------------------------------------
  // Trace probe
  //--------------------------------------------------------------------------

  always_comb begin
    case (probe_sel)
      4'd1:    probe = {3'd0, out_wr, out_data};
      4'd2:    probe = {head_valid, head_take, 2'd0, x_0};
      4'd3:    probe = {head_valid, head_take, 2'd0, x_1};
      4'd4:    probe = {sample_valid, drain, 2'd0, dem_smp_data_0};
      4'd5:    probe = {4'd0, slots_done};
      4'd6:    probe = {head_slot, head_sym, head_tone, capture_slot, 8'd0};
      default: probe = {state, active_step, busy, done, abort, cmd_valid, cmd_ready, in_a_rd, in_b_rd, out_wr,
                        head_valid, sample_valid, fusion_idle, snap_ready, est_busy, slot_start,
                        fetch_slot, fetch_sym, 6'd0};
    endcase
  end

`ifndef SYNTHESIS
  // Check the cancel path against the demodulator and the units in lockstep
  always_ff @(posedge clk)
    if (ce) begin
      if (dem_take && !head_valid)
        $error("%m: demodulator tone %0d with no transmitted tone ready", dem_tone_index);
      if (dem_take && head_valid && (head_tone != dem_tone_index || head_sym != dem_sym_index
                                     || head_slot != dem_slot_index))
        $error("%m: tone source at %0d/%0d/%0d, demodulator at %0d/%0d/%0d", head_slot, head_sym,
               head_tone, dem_slot_index, dem_sym_index, dem_tone_index);
      if (dem_take && dem_tone_last != (dem_tone_index == 10'(TONES - 1)))
        $error("%m: demodulator marks tone %0d as last", dem_tone_index);
      if (pair_in && write_pending)
        $error("%m: output pair arrived before the previous one was written");
      if (unit_edge && state == MODULATE && mod_tone_ready[0] != mod_tone_ready[1])
        $error("%m: modulators out of lockstep");
      if (unit_edge && state == MODULATE && mod_smp_valid[0] != mod_smp_valid[1])
        $error("%m: modulator samples out of lockstep");
    end
`endif

endmodule
