// SBFD canceller prototype top level

module sbfd_top (
  input  wire        ref_clk,
  input  wire        rst_n,
  output wire [3:0]  led,
  output wire        conv_rst_n,
  output wire        conv_train,

  input  wire        conv_a_rx_clk,
  input  wire        conv_a_rx_frame,
  input  wire [1:0]  conv_a_rx_data,
  output wire        conv_a_tx_clk,
  output wire        conv_a_tx_frame,
  output wire [1:0]  conv_a_tx_data,

  input  wire        conv_b_rx_clk,
  input  wire        conv_b_rx_frame,
  input  wire [1:0]  conv_b_rx_data,
  output wire        conv_b_tx_clk,
  output wire        conv_b_tx_frame,
  output wire [1:0]  conv_b_tx_data,

  output wire        sdram_a_clk,
  output wire        sdram_a_cke,
  output wire        sdram_a_ras_n,
  output wire        sdram_a_cas_n,
  output wire        sdram_a_we_n,
  output wire [1:0]  sdram_a_ba,
  output wire [12:0] sdram_a_a,
  output wire [3:0]  sdram_a_dqm,
  inout  wire [31:0] sdram_a_dq,

  output wire        sdram_b_clk,
  output wire        sdram_b_cke,
  output wire        sdram_b_ras_n,
  output wire        sdram_b_cas_n,
  output wire        sdram_b_we_n,
  output wire [1:0]  sdram_b_ba,
  output wire [12:0] sdram_b_a,
  output wire [3:0]  sdram_b_dqm,
  inout  wire [31:0] sdram_b_dq,

  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        usb_reset_n
);

  // Clocks and resets
  logic       eclk_tx_l;
  logic       eclk_tx_r;
  logic       sys_clk;
  logic       tx_b_clk;
  logic       core_clk;
  logic       rx_a_clk;
  logic       rx_b_clk;
  logic       pll_locked;
  logic       tx_b_phase_ok;
  logic [3:0] tx_b_releases;
  logic       ref_rst_n;
  logic       sys_rst_n;
  logic       tx_b_rst_n;
  logic       core_rst_n;
  logic       rx_a_rst_n;
  logic       rx_b_rst_n;
  logic       usb_rst_n;

  shell_clocks u_clocks (
    .ref_clk       (ref_clk),
    .board_rst_n   (rst_n),
    .rx_a_clk      (rx_a_clk),
    .rx_b_clk      (rx_b_clk),
    .usb_clk       (usb_clk),
    .eclk_tx_l     (eclk_tx_l),
    .eclk_tx_r     (eclk_tx_r),
    .sys_clk       (sys_clk),
    .tx_b_clk      (tx_b_clk),
    .core_clk      (core_clk),
    .pll_locked    (pll_locked),
    .tx_b_phase_ok (tx_b_phase_ok),
    .tx_b_releases (tx_b_releases),
    .ref_rst_n     (ref_rst_n),
    .sys_rst_n     (sys_rst_n),
    .tx_b_rst_n    (tx_b_rst_n),
    .core_rst_n    (core_rst_n),
    .rx_a_rst_n    (rx_a_rst_n),
    .rx_b_rst_n    (rx_b_rst_n),
    .usb_rst_n     (usb_rst_n)
  );

  // Release the bridge and the converter with the board reset on ref_clk, because both stop their
  // own clocks while they are held in reset.
  assign usb_reset_n = ref_rst_n;
  assign conv_rst_n  = ref_rst_n;

  // Heartbeat on sys_clk
  logic [26:0] heartbeat;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) heartbeat <= '0;
    else            heartbeat <= heartbeat + 27'd1;

  // Core
  logic core_busy;

`ifdef SBFD_OMIT_CORE
  assign core_busy = 1'b0;

  logic unused_core;
  assign unused_core = ^{core_clk, core_rst_n};
`else
  logic        core_root_ce;
  logic [11:0] core_apb_paddr;
  logic        core_apb_psel;
  logic        core_apb_penable;
  logic        core_apb_pwrite;
  logic [31:0] core_apb_pwdata;
  logic [31:0] core_apb_prdata;
  logic        core_apb_pready;
  logic        core_apb_pslverr;
  logic        core_cmd_valid;
  logic        core_cmd_ready;
  logic [1:0]  core_cmd_step;
  logic [6:0]  core_cmd_slots;
  logic        core_abort;
  logic        core_done;
  logic [1:0]  core_step;
  logic        core_fusion_idle;
  logic        core_in_a_rd;
  logic [31:0] core_in_a_data;
  logic        core_in_b_rd;
  logic [31:0] core_in_b_data;
  logic        core_out_wr;
  logic [31:0] core_out_data;
  logic [35:0] core_probe;

  sic_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .root_ce     (core_root_ce),
    .apb_paddr   (core_apb_paddr),
    .apb_psel    (core_apb_psel),
    .apb_penable (core_apb_penable),
    .apb_pwrite  (core_apb_pwrite),
    .apb_pwdata  (core_apb_pwdata),
    .apb_prdata  (core_apb_prdata),
    .apb_pready  (core_apb_pready),
    .apb_pslverr (core_apb_pslverr),
    .cmd_valid   (core_cmd_valid),
    .cmd_ready   (core_cmd_ready),
    .cmd_step    (core_cmd_step),
    .cmd_slots   (core_cmd_slots),
    .abort       (core_abort),
    .busy        (core_busy),
    .done        (core_done),
    .step        (core_step),
    .fusion_idle (core_fusion_idle),
    .in_a_rd     (core_in_a_rd),
    .in_a_data   (core_in_a_data),
    .in_b_rd     (core_in_b_rd),
    .in_b_data   (core_in_b_data),
    .out_wr      (core_out_wr),
    .out_data    (core_out_data),
    .probe       (core_probe)
  );
`endif

`ifdef SBFD_OMIT_HOST
  // Keep the core idle and the bridge bus released while the host side is missing. The bidirectional
  // pins stay inputs.
`ifndef SBFD_OMIT_CORE
  assign core_root_ce     = 1'b1;
  assign core_apb_paddr   = '0;
  assign core_apb_psel    = 1'b0;
  assign core_apb_penable = 1'b0;
  assign core_apb_pwrite  = 1'b0;
  assign core_apb_pwdata  = '0;
  assign core_cmd_valid   = 1'b0;
  assign core_cmd_step    = '0;
  assign core_cmd_slots   = '0;
  assign core_abort       = 1'b0;
`endif
  assign usb_rd_n   = 1'b1;
  assign usb_wr_n   = 1'b1;
  assign usb_oe_n   = 1'b1;
  assign usb_siwu_n = 1'b1;

  logic unused_host;
  assign unused_host = ^{usb_rxf_n, usb_txe_n, usb_rst_n};
`endif

`ifdef SBFD_OMIT_SDRAM
  // Hold both memories in NOP with their clocks stopped while the bridges are missing. The data pins
  // stay inputs.
`ifndef SBFD_OMIT_CORE
  assign core_in_a_data = '0;
  assign core_in_b_data = '0;
`endif
  assign sdram_a_clk   = 1'b0;
  assign sdram_a_cke   = 1'b0;
  assign sdram_a_ras_n = 1'b1;
  assign sdram_a_cas_n = 1'b1;
  assign sdram_a_we_n  = 1'b1;
  assign sdram_a_ba    = '0;
  assign sdram_a_a     = '0;
  assign sdram_a_dqm   = '1;
  assign sdram_b_clk   = 1'b0;
  assign sdram_b_cke   = 1'b0;
  assign sdram_b_ras_n = 1'b1;
  assign sdram_b_cas_n = 1'b1;
  assign sdram_b_we_n  = 1'b1;
  assign sdram_b_ba    = '0;
  assign sdram_b_a     = '0;
  assign sdram_b_dqm   = '1;
`endif

`ifdef SBFD_OMIT_CONV
  // Drive the transmit pairs low and leave the receive clocks unused while the converter ports are missing
  assign rx_a_clk        = 1'b0;
  assign rx_b_clk        = 1'b0;
  assign conv_train      = 1'b0;
  assign conv_a_tx_clk   = 1'b0;
  assign conv_a_tx_frame = 1'b0;
  assign conv_a_tx_data  = '0;
  assign conv_b_tx_clk   = 1'b0;
  assign conv_b_tx_frame = 1'b0;
  assign conv_b_tx_data  = '0;

  logic unused_conv;
  assign unused_conv = ^{conv_a_rx_clk, conv_a_rx_frame, conv_a_rx_data, conv_b_rx_clk, conv_b_rx_frame,
                         conv_b_rx_data, eclk_tx_l, eclk_tx_r, tx_b_clk, tx_b_releases, tx_b_rst_n,
                         rx_a_rst_n, rx_b_rst_n};
`else
  // Converter ports, A on sys_clk and B on tx_b_clk through its retiming FIFO
  logic [1:0]  port_a_sample_phase;
  logic [1:0]  port_b_sample_phase;
  logic        port_tx_valid;
  logic [31:0] port_a_tx_data;
  logic [31:0] port_b_tx_data;
  logic        port_a_tx_ready;
  logic        port_b_tx_ready;
  logic        port_a_rx_valid;
  logic        port_b_rx_valid;
  logic [31:0] port_a_rx_data;
  logic [31:0] port_b_rx_data;
  logic        port_a_rx_ready;
  logic        port_b_rx_ready;
  logic        port_a_train;
  logic        port_b_train;
  logic        port_a_rx_error;
  logic        port_b_rx_error;
  logic        port_a_tx_error;
  logic        port_b_tx_error;
  logic        port_a_clock_lost;
  logic        port_b_clock_lost;
  logic [1:0]  port_a_slip_count;
  logic [1:0]  port_b_slip_count;
  logic [1:0]  port_a_read_phase;
  logic [1:0]  port_b_read_phase;
  logic        port_a_phase_moved;
  logic        port_b_phase_moved;
  logic        port_counter_clear;
  logic [15:0] port_a_counters [8];
  logic [15:0] port_b_counters [8];

  shell_conv_port #(.RETIME(1'b0)) u_port_a (
    .rx_pin_clk      (conv_a_rx_clk),
    .rx_pin_data     (conv_a_rx_data),
    .rx_pin_frame    (conv_a_rx_frame),
    .tx_pin_clk      (conv_a_tx_clk),
    .tx_pin_data     (conv_a_tx_data),
    .tx_pin_frame    (conv_a_tx_frame),
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n),
    .rx_rst_n        (rx_a_rst_n),
    .rx_clk          (rx_a_clk),
    .tx_word_clk     (sys_clk),
    .tx_word_rst_n   (sys_rst_n),
    .tx_eclk         (eclk_tx_l),
    .tx_gear_reset   (~sys_rst_n),
    .sample_phase    (port_a_sample_phase),
    .tx_valid        (port_tx_valid),
    .tx_data         (port_a_tx_data),
    .tx_ready        (port_a_tx_ready),
    .rx_valid        (port_a_rx_valid),
    .rx_data         (port_a_rx_data),
    .rx_ready        (port_a_rx_ready),
    .train_request   (port_a_train),
    .rx_error        (port_a_rx_error),
    .tx_error        (port_a_tx_error),
    .clock_lost      (port_a_clock_lost),
    .slip_count      (port_a_slip_count),
    .read_phase      (port_a_read_phase),
    .phase_moved     (port_a_phase_moved),
    .counter_clear   (port_counter_clear),
    .frame_errors    (port_a_counters[0]),
    .overflows       (port_a_counters[1]),
    .underflows      (port_a_counters[2]),
    .clock_losses    (port_a_counters[3]),
    .realignments    (port_a_counters[4]),
    .divider_retries (port_a_counters[5]),
    .tx_drops        (port_a_counters[6]),
    .tx_slips        (port_a_counters[7])
  );

  shell_conv_port #(.RETIME(1'b1)) u_port_b (
    .rx_pin_clk      (conv_b_rx_clk),
    .rx_pin_data     (conv_b_rx_data),
    .rx_pin_frame    (conv_b_rx_frame),
    .tx_pin_clk      (conv_b_tx_clk),
    .tx_pin_data     (conv_b_tx_data),
    .tx_pin_frame    (conv_b_tx_frame),
    .sys_clk         (sys_clk),
    .sys_rst_n       (sys_rst_n),
    .rx_rst_n        (rx_b_rst_n),
    .rx_clk          (rx_b_clk),
    .tx_word_clk     (tx_b_clk),
    .tx_word_rst_n   (tx_b_rst_n),
    .tx_eclk         (eclk_tx_r),
    .tx_gear_reset   (~tx_b_rst_n),
    .sample_phase    (port_b_sample_phase),
    .tx_valid        (port_tx_valid),
    .tx_data         (port_b_tx_data),
    .tx_ready        (port_b_tx_ready),
    .rx_valid        (port_b_rx_valid),
    .rx_data         (port_b_rx_data),
    .rx_ready        (port_b_rx_ready),
    .train_request   (port_b_train),
    .rx_error        (port_b_rx_error),
    .tx_error        (port_b_tx_error),
    .clock_lost      (port_b_clock_lost),
    .slip_count      (port_b_slip_count),
    .read_phase      (port_b_read_phase),
    .phase_moved     (port_b_phase_moved),
    .counter_clear   (port_counter_clear),
    .frame_errors    (port_b_counters[0]),
    .overflows       (port_b_counters[1]),
    .underflows      (port_b_counters[2]),
    .clock_losses    (port_b_counters[3]),
    .realignments    (port_b_counters[4]),
    .divider_retries (port_b_counters[5]),
    .tx_drops        (port_b_counters[6]),
    .tx_slips        (port_b_counters[7])
  );

  assign conv_train = port_a_train | port_b_train;

`ifdef SBFD_OMIT_HOST
  // Send idle samples while the sequencer is missing
  assign port_a_sample_phase = '0;
  assign port_b_sample_phase = '0;
  assign port_tx_valid       = 1'b0;
  assign port_a_tx_data      = '0;
  assign port_b_tx_data      = '0;
  assign port_counter_clear  = 1'b0;

  logic unused_ports;
  assign unused_ports = ^{port_a_tx_ready, port_b_tx_ready, port_a_rx_valid, port_b_rx_valid, port_a_rx_data,
                          port_b_rx_data, port_a_rx_ready, port_b_rx_ready, port_a_rx_error, port_b_rx_error,
                          port_a_tx_error, port_b_tx_error, port_a_clock_lost, port_b_clock_lost,
                          port_a_slip_count, port_b_slip_count, port_a_read_phase, port_b_read_phase,
                          port_a_phase_moved, port_b_phase_moved, port_a_counters[0], port_a_counters[1],
                          port_a_counters[2], port_a_counters[3], port_a_counters[4], port_a_counters[5],
                          port_a_counters[6], port_a_counters[7], port_b_counters[0], port_b_counters[1],
                          port_b_counters[2], port_b_counters[3], port_b_counters[4], port_b_counters[5],
                          port_b_counters[6], port_b_counters[7], tx_b_releases};
`endif
`endif

  // Status LEDs
  assign led = {core_busy, heartbeat[26], tx_b_phase_ok, pll_locked};

endmodule
