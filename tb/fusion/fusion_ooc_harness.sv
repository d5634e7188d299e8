// Fusion timing harness

module fusion_ooc_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         slow_strobe,
  input  logic         snap_ready,
  input  logic [31:0]  snap_q,
  input  logic [5:0]   snap_gd,
  input  logic [95:0]  snap_c0,
  input  logic [95:0]  snap_c1,
  input  logic [13:0]  snap_g01,
  input  logic         slot_start,
  input  logic [31:0]  slot_q,
  input  logic         coef_re,
  input  logic [9:0]   coef_addr,
  input  logic         clear_req,
  input  logic [17:0]  lambda_inv,
  input  logic [15:0]  noise_inv,
  input  logic [30:0]  p_init,
  input  logic [30:0]  p_min,
  input  logic [30:0]  p_max,
  input  logic [30:0]  clear_p_min,
  input  logic [30:0]  clear_p_max,

  output logic         snap_taken,
  output logic         snap_re,
  output logic [7:0]   snap_addr,
  output logic [143:0] coef_data,
  output logic         clear_busy,
  output logic         idle,
  output logic         overrun,
  output logic [4:0]   coef_state,
  output logic [31:0]  pass_cycles,
  output logic [31:0]  windows_done
);

  // Register every input, so that no input is a constant
  logic         rst_n_q;
  logic         ce_q;
  logic         slow_strobe_q;
  logic         snap_ready_q;
  logic [31:0]  snap_q_q;
  logic [5:0]   snap_gd_q;
  logic [95:0]  snap_c0_q;
  logic [95:0]  snap_c1_q;
  logic [13:0]  snap_g01_q;
  logic         slot_start_q;
  logic [31:0]  slot_q_q;
  logic         coef_re_q;
  logic [9:0]   coef_addr_q;
  logic         clear_req_q;
  logic [17:0]  lambda_inv_q;
  logic [15:0]  noise_inv_q;
  logic [30:0]  p_init_q;
  logic [30:0]  p_min_q;
  logic [30:0]  p_max_q;
  logic [30:0]  clear_p_min_q;
  logic [30:0]  clear_p_max_q;

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    ce_q          <= ce;
    slow_strobe_q <= slow_strobe;
    snap_ready_q  <= snap_ready;
    snap_q_q      <= snap_q;
    snap_gd_q     <= snap_gd;
    snap_c0_q     <= snap_c0;
    snap_c1_q     <= snap_c1;
    snap_g01_q    <= snap_g01;
    slot_start_q  <= slot_start;
    slot_q_q      <= slot_q;
    coef_re_q     <= coef_re;
    coef_addr_q   <= coef_addr;
    clear_req_q   <= clear_req;
    lambda_inv_q  <= lambda_inv;
    noise_inv_q   <= noise_inv;
    p_init_q      <= p_init;
    p_min_q       <= p_min;
    p_max_q       <= p_max;
    clear_p_min_q <= clear_p_min;
    clear_p_max_q <= clear_p_max;
  end

  logic         snap_taken_d;
  logic         snap_re_d;
  logic [7:0]   snap_addr_d;
  logic [143:0] coef_data_d;
  logic         clear_busy_d;
  logic         idle_d;
  logic         overrun_d;
  logic [4:0]   coef_state_d;
  logic [31:0]  pass_cycles_d;
  logic [31:0]  windows_done_d;

  sic_fusion u_fusion (
    .clk,
    .ce           (ce_q),
    .rst_n        (rst_n_q),
    .slow_strobe  (slow_strobe_q),
    .snap_ready   (snap_ready_q),
    .snap_q       (snap_q_q),
    .snap_gd      (snap_gd_q),
    .snap_taken   (snap_taken_d),
    .snap_re      (snap_re_d),
    .snap_addr    (snap_addr_d),
    .snap_c0      (snap_c0_q),
    .snap_c1      (snap_c1_q),
    .snap_g01     (snap_g01_q),
    .slot_start   (slot_start_q),
    .slot_q       (slot_q_q),
    .coef_re      (coef_re_q),
    .coef_addr    (coef_addr_q),
    .coef_data    (coef_data_d),
    .clear_req    (clear_req_q),
    .clear_busy   (clear_busy_d),
    .lambda_inv   (lambda_inv_q),
    .noise_inv    (noise_inv_q),
    .p_min        (p_min_q),
    .p_max        (p_max_q),
    .p_init       (p_init_q),
    .clear_p_min  (clear_p_min_q),
    .clear_p_max  (clear_p_max_q),
    .idle         (idle_d),
    .overrun      (overrun_d),
    .coef_state   (coef_state_d),
    .pass_cycles  (pass_cycles_d),
    .windows_done (windows_done_d)
  );

  // Register every output, so the paths out of the unit are timed too
  always_ff @(posedge clk) begin
    snap_taken   <= snap_taken_d;
    snap_re      <= snap_re_d;
    snap_addr    <= snap_addr_d;
    coef_data    <= coef_data_d;
    clear_busy   <= clear_busy_d;
    idle         <= idle_d;
    overrun      <= overrun_d;
    coef_state   <= coef_state_d;
    pass_cycles  <= pass_cycles_d;
    windows_done <= windows_done_d;
  end

endmodule
