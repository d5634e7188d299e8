// Canceller core top level

module sic_core
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_ce,

  // Register bus
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Sequencer
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_step,
  input  logic [6:0]  cmd_slots,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [1:0]  step,
  output logic        fusion_idle,

  // Memory streams
  output logic        in_a_rd,
  input  logic [31:0] in_a_data,
  output logic        in_b_rd,
  input  logic [31:0] in_b_data,
  output logic        out_wr,
  output logic [31:0] out_data,

  output logic [35:0] probe
);

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  logic slow_clk, slow_ce, slow_strobe;
  logic fast_clk, fast_ce, fast_strobe;

  sic_clk_div #(.DIV(SLOW_DIV)) u_div_slow (
    .clk     (clk),
    .rst_n   (rst_n),
    .ce_in   (root_ce),
    .clk_out (slow_clk),
    .ce_out  (slow_ce),
    .strobe  (slow_strobe)
  );

  sic_clk_div #(.DIV(FAST_DIV)) u_div_fast (
    .clk     (clk),
    .rst_n   (rst_n),
    .ce_in   (root_ce),
    .clk_out (fast_clk),
    .ce_out  (fast_ce),
    .strobe  (fast_strobe)
  );

  // Gate each unit while its step is not running
  logic mod_gate, dem_gate, sub_gate, fusion_gate;
  logic mod_clk, mod_ce, dem_clk, dem_ce, est_clk, est_ce;
  logic sub_clk, sub_ce, fus_clk, fus_ce;

  sic_clk_gate u_gate_mod (
    .clk     (slow_clk),
    .ce_in   (slow_ce),
    .en      (mod_gate),
    .clk_out (mod_clk),
    .ce_out  (mod_ce)
  );

  sic_clk_gate u_gate_dem (
    .clk     (slow_clk),
    .ce_in   (slow_ce),
    .en      (dem_gate),
    .clk_out (dem_clk),
    .ce_out  (dem_ce)
  );

  sic_clk_gate u_gate_est (
    .clk     (slow_clk),
    .ce_in   (slow_ce),
    .en      (dem_gate),
    .clk_out (est_clk),
    .ce_out  (est_ce)
  );

  sic_clk_gate u_gate_sub (
    .clk     (fast_clk),
    .ce_in   (fast_ce),
    .en      (sub_gate),
    .clk_out (sub_clk),
    .ce_out  (sub_ce)
  );

  sic_clk_gate u_gate_fusion (
    .clk     (fast_clk),
    .ce_in   (fast_ce),
    .en      (fusion_gate),
    .clk_out (fus_clk),
    .ce_out  (fus_ce)
  );

  //--------------------------------------------------------------------------
  // Registers and step control
  //--------------------------------------------------------------------------

  shadow_t     shadow;
  logic        shadow_load;
  logic [30:0] p_init, clear_p_min, clear_p_max;
  logic [3:0]  probe_sel;
  logic        clear_pending, clear_req, clear_busy, core_idle;
  logic        fusion_overrun, snap_lost;
  logic [31:0] slots_done, windows_done, fusion_cycles;
  logic [4:0]  coef_state;
  step_t       step_state;

  assign step = step_state;

  sic_regbank u_regbank (
    .clk            (clk),
    .ce             (root_ce),
    .rst_n          (rst_n),
    .fast_strobe    (fast_strobe),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .shadow_load    (shadow_load),
    .cmd_slots      (cmd_slots),
    .shadow         (shadow),
    .p_init         (p_init),
    .clear_p_min    (clear_p_min),
    .clear_p_max    (clear_p_max),
    .probe_sel      (probe_sel),
    .core_idle      (core_idle),
    .clear_busy     (clear_busy),
    .clear_pending  (clear_pending),
    .clear_req      (clear_req),
    .busy           (busy),
    .step           (step_state),
    .fusion_idle    (fusion_idle),
    .fusion_overrun (fusion_overrun || snap_lost),
    .slots_done     (slots_done),
    .windows_done   (windows_done),
    .coef_state     (coef_state),
    .fusion_cycles  (fusion_cycles)
  );

  logic         mod_start, mod_tone_valid;
  logic [31:0]  mod_tone_data [2];
  logic [1:0]   mod_tone_ready, mod_smp_valid, mod_done, mod_busy;
  logic [31:0]  mod_smp_data [2];
  logic         dem_start, dem_smp_valid, dem_smp_drain;
  logic [31:0]  dem_smp_data [2];
  logic [1:0]   dem_done, dem_busy;
  logic [1:0]   dem_tone_valid, dem_tone_last;
  logic [9:0]   dem_tone_index [2];
  logic [31:0]  dem_tone_y [2];
  logic [3:0]   dem_sym_index [2];
  logic [6:0]   dem_slot_index [2];
  logic [31:0]  x_0, x_1, q_base, slot_q;
  logic         est_start, tone_enable, slot_start;
  logic [1:0]   est_busy, snap_ready, snap_overrun;
  logic [1:0]   res_valid;
  logic [31:0]  res_data [2];

  sic_ctrl u_ctrl (
    .clk             (clk),
    .ce              (root_ce),
    .rst_n           (rst_n),
    .slow_strobe     (slow_strobe),
    .fast_strobe     (fast_strobe),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_step        (cmd_step),
    .abort           (abort),
    .busy            (busy),
    .done            (done),
    .step            (step_state),
    .guard_mask      (shadow.guard_mask),
    .slots           (shadow.slots),
    .subband_len     (shadow.subband_len),
    .shadow_load     (shadow_load),
    .clear_pending   (clear_pending),
    .clear_busy      (clear_busy),
    .core_idle       (core_idle),
    .slots_done      (slots_done),
    .in_a_rd         (in_a_rd),
    .in_a_data       (in_a_data),
    .in_b_rd         (in_b_rd),
    .in_b_data       (in_b_data),
    .out_wr          (out_wr),
    .out_data        (out_data),
    .mod_start       (mod_start),
    .mod_tone_valid  (mod_tone_valid),
    .mod_tone_data_0 (mod_tone_data[0]),
    .mod_tone_data_1 (mod_tone_data[1]),
    .mod_tone_ready  (mod_tone_ready),
    .mod_smp_valid   (mod_smp_valid),
    .mod_smp_data_0  (mod_smp_data[0]),
    .mod_smp_data_1  (mod_smp_data[1]),
    .mod_done        (mod_done),
    .mod_busy        (mod_busy),
    .dem_start       (dem_start),
    .dem_smp_valid   (dem_smp_valid),
    .dem_smp_drain   (dem_smp_drain),
    .dem_smp_data_0  (dem_smp_data[0]),
    .dem_smp_data_1  (dem_smp_data[1]),
    .dem_done        (dem_done),
    .dem_busy        (dem_busy),
    .dem_tone_valid  (dem_tone_valid[0]),
    .dem_tone_last   (dem_tone_last[0]),
    .dem_tone_index  (dem_tone_index[0]),
    .dem_sym_index   (dem_sym_index[0]),
    .dem_slot_index  (dem_slot_index[0]),
    .x_0             (x_0),
    .x_1             (x_1),
    .est_start       (est_start),
    .tone_enable     (tone_enable),
    .q_base          (q_base),
    .est_busy        (|est_busy),
    .snap_ready      (|snap_ready),
    .snap_overrun    (|snap_overrun),
    .snap_lost       (snap_lost),
    .res_valid       (res_valid[0]),
    .res_data_0      (res_data[0]),
    .res_data_1      (res_data[1]),
    .fusion_idle     (fusion_idle),
    .slot_start      (slot_start),
    .slot_q          (slot_q),
    .mod_gate        (mod_gate),
    .dem_gate        (dem_gate),
    .sub_gate        (sub_gate),
    .fusion_gate     (fusion_gate),
    .probe_sel       (probe_sel),
    .probe           (probe)
  );

  //--------------------------------------------------------------------------
  // Modulators and demodulators
  //--------------------------------------------------------------------------

  for (genvar a = 0; a < 2; a++) begin : g_mod
    sic_modulator u_modulator (
      .clk        (mod_clk),
      .ce         (mod_ce),
      .rst_n      (rst_n),
      .start      (mod_start),
      .slots      (shadow.slots),
      .busy       (mod_busy[a]),
      .done       (mod_done[a]),
      .tone_valid (mod_tone_valid),
      .tone_data  (mod_tone_data[a]),
      .tone_ready (mod_tone_ready[a]),
      .smp_valid  (mod_smp_valid[a]),
      .smp_data   (mod_smp_data[a])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_dem
    sic_demodulator u_demodulator (
      .clk        (dem_clk),
      .ce         (dem_ce),
      .rst_n      (rst_n),
      .start      (dem_start),
      .slots      (shadow.slots),
      .wo         (shadow.window_offset),
      .busy       (dem_busy[r]),
      .smp_valid  (dem_smp_valid),
      .smp_data   (dem_smp_data[r]),
      .smp_drain  (dem_smp_drain),
      .done       (dem_done[r]),
      .tone_valid (dem_tone_valid[r]),
      .tone_index (dem_tone_index[r]),
      .tone_y     (dem_tone_y[r]),
      .tone_last  (dem_tone_last[r]),
      .sym_index  (dem_sym_index[r]),
      .slot_index (dem_slot_index[r])
    );
  end

  //--------------------------------------------------------------------------
  // Estimators
  //--------------------------------------------------------------------------

  logic [31:0] snap_q [2];
  logic [5:0]  snap_gd [2];
  logic        snap_taken, snap_re;
  logic [7:0]  snap_addr;
  logic [95:0] snap_c [2];
  logic [13:0] snap_g01 [2];

  for (genvar r = 0; r < 2; r++) begin : g_est
    sic_estimator #(
      .HAS_G01 (r == 0)
    ) u_estimator (
      .clk          (est_clk),
      .ce           (est_ce),
      .rst_n        (rst_n),
      .start        (est_start),
      .run          (tone_enable),
      .window_len   (shadow.window_len),
      .guard_mask   (shadow.guard_mask),
      .q_base       (q_base),
      .busy         (est_busy[r]),
      .tone_valid   (dem_tone_valid[r]),
      .tone_index   (dem_tone_index[r]),
      .tone_y       (dem_tone_y[r]),
      .sym_index    (dem_sym_index[r]),
      .slot_index   (dem_slot_index[r]),
      .x_sign_0     ({x_0[31], x_0[15]}),
      .x_sign_1     ({x_1[31], x_1[15]}),
      .snap_ready   (snap_ready[r]),
      .snap_q       (snap_q[r]),
      .snap_gd      (snap_gd[r]),
      .snap_taken   (snap_taken),
      .snap_overrun (snap_overrun[r]),
      .snap_clk     (fus_clk),
      .snap_ce      (fus_ce),
      .snap_re      (snap_re),
      .snap_addr    (snap_addr),
      .snap_c       (snap_c[r]),
      .snap_g01     (snap_g01[r])
    );
  end

  //--------------------------------------------------------------------------
  // Fusion and subtraction
  //--------------------------------------------------------------------------

  logic         coef_re;
  logic [9:0]   coef_addr;
  logic [143:0] coef_data;

  sic_fusion u_fusion (
    .clk          (fus_clk),
    .ce           (fus_ce),
    .rst_n        (rst_n),
    .slow_strobe  (slow_strobe),
    .snap_ready   (snap_ready[0]),
    .snap_q       (snap_q[0]),
    .snap_gd      (snap_gd[0]),
    .snap_taken   (snap_taken),
    .snap_re      (snap_re),
    .snap_addr    (snap_addr),
    .snap_c0      (snap_c[0]),
    .snap_c1      (snap_c[1]),
    .snap_g01     (snap_g01[0]),
    .slot_start   (slot_start),
    .slot_q       (slot_q),
    .coef_re      (coef_re),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .clear_req    (clear_req),
    .clear_busy   (clear_busy),
    .lambda_inv   (shadow.lambda_inv),
    .noise_inv    (shadow.noise_inv),
    .p_min        (shadow.p_min),
    .p_max        (shadow.p_max),
    .p_init       (p_init),
    .clear_p_min  (clear_p_min),
    .clear_p_max  (clear_p_max),
    .idle         (fusion_idle),
    .overrun      (fusion_overrun),
    .coef_state   (coef_state),
    .pass_cycles  (fusion_cycles),
    .windows_done (windows_done)
  );

  logic [1:0] sub_coef_re;
  logic [9:0] sub_coef_addr [2];

  // Read the coefficients of both units through one port
  assign coef_re   = sub_coef_re[0];
  assign coef_addr = sub_coef_addr[0];

  for (genvar r = 0; r < 2; r++) begin : g_sub
    sic_subtract u_subtract (
      .clk           (sub_clk),
      .ce            (sub_ce),
      .rst_n         (rst_n),
      .slow_strobe   (slow_strobe),
      .subband_start (shadow.subband_start),
      .subband_len   (shadow.subband_len),
      .tone_valid    (dem_tone_valid[r] && tone_enable),
      .tone_index    (dem_tone_index[r]),
      .tone_y        (dem_tone_y[r]),
      .x_0           (x_0),
      .x_1           (x_1),
      .coef_re       (sub_coef_re[r]),
      .coef_addr     (sub_coef_addr[r]),
      .coef_row      (coef_data[72 * r +: 72]),
      .res_valid     (res_valid[r]),
      .res_data      (res_data[r])
    );
  end

`ifndef SYNTHESIS
  // Check that the paired units run in lockstep
  always_ff @(posedge clk)
    if (root_ce && rst_n) begin
      if (sub_coef_re[0] != sub_coef_re[1] || (sub_coef_re[0] && sub_coef_addr[0] != sub_coef_addr[1]))
        $error("%m: subtraction units read different coefficients");
      if (res_valid[0] != res_valid[1])
        $error("%m: subtraction results out of lockstep");
      if (dem_tone_valid[0] != dem_tone_valid[1] || (dem_tone_valid[0] && (dem_tone_index[0] != dem_tone_index[1]
          || dem_tone_last[0] != dem_tone_last[1])))
        $error("%m: demodulators out of lockstep");
      if (snap_ready[0] != snap_ready[1])
        $error("%m: estimator snapshots out of lockstep");
    end
`endif

endmodule
