// Four-state reset run of the image
`timescale 1ns / 1ps

module tb_reset4;

  import shell_host_pkg::*;

  localparam real HALF_NS = 2.035;

  // Reset hold, start of the checks after the release, and length of the checked run
  localparam real HOLD_NS       = 2000.0;
  localparam int  SETTLE_CLOCKS = 1000;
  localparam real WINDOW_US     = 40.0;

  localparam int CORE_ID        = 'h0000;
  localparam int SHELL_ID       = 'h1000;
  localparam int SEQ_STATUS     = 'h1008;
  localparam int CORE_ID_VALUE  = 32'h5C1C_0001;
  localparam int SHELL_ID_VALUE = 32'h5348_0100;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void note(input string text);
    $display("[tb_reset4] %0.3f us: %s", $realtime / 1000.0, text);
    $fflush;
  endfunction

  function automatic void check(input bit ok, input string text);
    if (ok) passed++;
    else failed++;
    note({ok ? "PASS " : "FAIL ", text});
  endfunction

  // Any unknown or floating bit makes the reduction unknown. Icarus 13 gets $isunknown wrong on
  // concatenations, so it is not used.
  function automatic bit known(input logic [255:0] value);
    return (^value) !== 1'bx;
  endfunction

  // ---------------------------------------------------------------------------
  // Board
  // ---------------------------------------------------------------------------

  logic rst_n = 1'b0;

  // Shorten the SDRAM power-up wait from 200 us to 1,024 clocks, and the model's to 5 us, so that the
  // initialisation and the first refreshes fall inside the checked run. The memories sit on the pins.
  sbfd_board #(.HALF_NS(HALF_NS), .T_POWER_UP(5000.0), .MEMORY_WORDS(4096)) board (.rst_n(rst_n));

  defparam board.dut.u_sdram_a.INIT_CYCLES = 1024;
  defparam board.dut.u_sdram_b.INIT_CYCLES = 1024;

  // Clear the sys_clk and tx_b_clk reset synchronizers at time zero, as the global set and reset does at
  // configuration. Their asynchronous inputs are low from power-up and their clocks stand still until
  // the dividers are released, so in simulation nothing else clears them and both domains would leave
  // reset without a reset cycle.
  initial begin
    force board.dut.u_clocks.u_sys_reset.rst_sync_meta  = 1'b0;
    force board.dut.u_clocks.u_sys_reset.rst_sync       = 1'b0;
    force board.dut.u_clocks.u_tx_b_reset.rst_sync_meta = 1'b0;
    force board.dut.u_clocks.u_tx_b_reset.rst_sync      = 1'b0;
    #(1.0);
    release board.dut.u_clocks.u_sys_reset.rst_sync_meta;
    release board.dut.u_clocks.u_sys_reset.rst_sync;
    release board.dut.u_clocks.u_tx_b_reset.rst_sync_meta;
    release board.dut.u_clocks.u_tx_b_reset.rst_sync;
  end

  // ---------------------------------------------------------------------------
  // Watched signals
  // ---------------------------------------------------------------------------

  // Output pins by group, and the output enables of the bidirectional pins. The data buses themselves
  // float while they are released, so their enables are watched instead.
  localparam int GROUPS = 16;

  logic [255:0] group_value [GROUPS];
  string        group_name [GROUPS];
  bit           checking = 1'b0;
  int           unknown_events [GROUPS];
  realtime      first_unknown [GROUPS];
  realtime      last_unknown [GROUPS];
  logic [255:0] first_value [GROUPS];

  logic [31:0] sdram_a_release;
  logic [31:0] sdram_b_release;
  logic [31:0] usb_data_release;
  logic [3:0]  usb_be_release;

  for (genvar i = 0; i < 32; i++) begin : g_data_release
    assign sdram_a_release[i]  = board.dut.u_sdram_a.u_ctrl.g_pins.g_data[i].data_tristate;
    assign sdram_b_release[i]  = board.dut.u_sdram_b.u_ctrl.g_pins.g_data[i].data_tristate;
    assign usb_data_release[i] = board.dut.u_usb.g_data_pin[i].data_release;
  end

  for (genvar i = 0; i < 4; i++) begin : g_be_release
    assign usb_be_release[i] = board.dut.u_usb.g_be_pin[i].be_release;
  end

  // Pins
  always @* begin
    group_value[0] = 256'(board.led);
    group_value[1] = 256'({board.conv_rst_n, board.conv_train, board.conv_tx_clk, board.conv_tx_frame});
    group_value[2] = 256'(board.conv_tx_data);
    group_value[3] = 256'({board.sdram_a_clk, board.sdram_a_cke, board.sdram_a_ras_n, board.sdram_a_cas_n,
                          board.sdram_a_we_n, board.sdram_a_dqm});
    group_value[4] = 256'({board.sdram_a_ba, board.sdram_a_a});
    group_value[5] = 256'({board.sdram_b_clk, board.sdram_b_cke, board.sdram_b_ras_n, board.sdram_b_cas_n,
                          board.sdram_b_we_n, board.sdram_b_dqm});
    group_value[6] = 256'({board.sdram_b_ba, board.sdram_b_a});
    group_value[7] = 256'({board.usb_rd_n, board.usb_wr_n, board.usb_oe_n, board.usb_siwu_n, board.usb_reset_n});
    group_value[8] = 256'({usb_be_release, usb_data_release, sdram_b_release, sdram_a_release});

    // Internal control
    group_value[9]  = 256'({board.dut.u_clocks.ref_rst_n, board.dut.sys_rst_n, board.dut.tx_b_rst_n, board.dut.core_rst_n, board.dut.rx_a_rst_n,
                            board.dut.rx_b_rst_n, board.dut.usb_rst_n, board.dut.sys_rst_n_sdram_a, board.dut.sys_rst_n_sdram_b,
                            board.dut.pll_locked, board.dut.u_usb_clock.pll_lock, board.dut.tx_b_phase_ok, board.dut.u_clocks.state});
    group_value[10] = 256'({board.dut.u_sequencer.state_hot, board.dut.seq_cmd_valid, board.dut.seq_abort_request, board.dut.tx_strobe});
    group_value[11] = 256'({board.dut.core_root_ce, board.dut.core_cmd_valid, board.dut.core_abort, board.dut.core_busy, board.dut.core_done,
                            board.dut.core_step, board.dut.u_core.u_ctrl.state});
    group_value[12] = 256'({board.dut.u_sdram_a.u_ctrl.state, board.dut.u_sdram_b.u_ctrl.state, board.dut.u_usb.bus_state,
                            board.dut.u_host.host_state, board.dut.u_host.apb_state});

    // Gated core units, whose clock or enable runs only while their step runs
    group_value[13] = 256'({board.dut.u_core.g_mod[0].u_modulator.busy, board.dut.u_core.g_mod[0].u_modulator.done,
                            board.dut.u_core.g_mod[0].u_modulator.smp_valid, board.dut.u_core.g_mod[0].u_modulator.read_active,
                            board.dut.u_core.g_mod[0].u_modulator.bank_full, board.dut.u_core.g_mod[0].u_modulator.u_fft.out_valid,
                            board.dut.u_core.g_mod[0].u_modulator.u_fft.primed,
                            board.dut.u_core.g_mod[1].u_modulator.busy, board.dut.u_core.g_mod[1].u_modulator.done,
                            board.dut.u_core.g_mod[1].u_modulator.smp_valid, board.dut.u_core.g_mod[1].u_modulator.read_active,
                            board.dut.u_core.g_mod[1].u_modulator.bank_full, board.dut.u_core.g_mod[1].u_modulator.u_fft.out_valid,
                            board.dut.u_core.g_mod[1].u_modulator.u_fft.primed});
    group_value[14] = 256'({board.dut.u_core.g_dem[0].u_demodulator.busy, board.dut.u_core.g_dem[0].u_demodulator.done,
                            board.dut.u_core.g_dem[0].u_demodulator.tone_valid, board.dut.u_core.g_dem[0].u_demodulator.read_active,
                            board.dut.u_core.g_dem[0].u_demodulator.bank_full, board.dut.u_core.g_dem[0].u_demodulator.u_fft.out_valid,
                            board.dut.u_core.g_dem[0].u_demodulator.u_fft.primed,
                            board.dut.u_core.g_dem[1].u_demodulator.busy, board.dut.u_core.g_dem[1].u_demodulator.done,
                            board.dut.u_core.g_dem[1].u_demodulator.tone_valid, board.dut.u_core.g_dem[1].u_demodulator.read_active,
                            board.dut.u_core.g_dem[1].u_demodulator.bank_full, board.dut.u_core.g_dem[1].u_demodulator.u_fft.out_valid,
                            board.dut.u_core.g_dem[1].u_demodulator.u_fft.primed});
    group_value[15] = 256'({board.dut.u_core.g_est[0].u_estimator.pilot_tone, board.dut.u_core.g_est[0].u_estimator.stage_valid,
                            board.dut.u_core.g_est[0].u_estimator.add_valid, board.dut.u_core.g_est[0].u_estimator.snap_ready,
                            board.dut.u_core.g_est[1].u_estimator.pilot_tone, board.dut.u_core.g_est[1].u_estimator.stage_valid,
                            board.dut.u_core.g_est[1].u_estimator.add_valid, board.dut.u_core.g_est[1].u_estimator.snap_ready,
                            board.dut.u_core.g_sub[0].u_subtract.valid, board.dut.u_core.g_sub[0].u_subtract.res_valid,
                            board.dut.u_core.g_sub[1].u_subtract.valid, board.dut.u_core.g_sub[1].u_subtract.res_valid,
                            board.dut.u_core.fusion_idle});
  end

  initial begin
    group_name[0]  = "status LEDs";
    group_name[1]  = "converter reset, train, transmit clocks and frames";
    group_name[2]  = "converter transmit data lanes";
    group_name[3]  = "SDRAM A clock, CKE, RAS#, CAS#, WE#, DQM";
    group_name[4]  = "SDRAM A bank and address";
    group_name[5]  = "SDRAM B clock, CKE, RAS#, CAS#, WE#, DQM";
    group_name[6]  = "SDRAM B bank and address";
    group_name[7]  = "USB RD#, WR#, OE#, SIWU#, RESET#";
    group_name[8]  = "output enables of the SDRAM data and the USB data and byte enables";
    group_name[9]  = "domain resets, PLL locks, divider match and release state";
    group_name[10] = "sequencer state and its core command";
    group_name[11] = "core root enable, command, abort, busy, step and control state";
    group_name[12] = "SDRAM controller, USB bus, host and register bus states";
    group_name[13] = "modulator and transform control of both antennas";
    group_name[14] = "demodulator and transform control of both antennas";
    group_name[15] = "estimator, subtraction and fusion control";
    for (int group = 0; group < GROUPS; group++)
      unknown_events[group] = 0;
  end

  // Record every change to an unknown value while the checks run
  for (genvar group = 0; group < GROUPS; group++) begin : g_watch
    always @(group_value[group] or posedge checking)
      if (checking && !known(group_value[group])) begin
        if (unknown_events[group] == 0) begin
          first_unknown[group] = $realtime;
          first_value[group]   = group_value[group];
          note($sformatf("unknown bit in %s: %0b", group_name[group], group_value[group]));
        end
        unknown_events[group]++;
        last_unknown[group] = $realtime;
      end
  end

  // ---------------------------------------------------------------------------
  // Planted faults
  // ---------------------------------------------------------------------------

  // +fault=siwu leaves SIWU# undriven, as a missing pin register would. The run must then fail.
  string fault;

  initial
    if ($value$plusargs("fault=%s", fault)) begin
      note($sformatf("planted fault %s", fault));
      if (fault == "siwu") force board.dut.usb_siwu_n = 1'bz;
      else                 check(0, $sformatf("known planted fault %s", fault));
    end

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------

  int unsigned packet_tag = 0;

  task automatic read_register(input int address, input int expected, input string what);
    int unsigned value;
    int unsigned status;
    packet_tag++;
    board.u_host.reg_read_word(address, packet_tag, value, status);
    check(status == ST_OK && value == expected, $sformatf("%s read %08h, status %0d", what, value, status));
  endtask

  task automatic wait_pll_up(input real timeout_us);
    int unsigned value;
    int unsigned status;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ($realtime < deadline) begin
      packet_tag++;
      board.u_host.reg_read_word(SEQ_STATUS, packet_tag, value, status);
      if (status == ST_OK && value[8]) return;
      #(1000.0);
    end
    check(0, $sformatf("PLL lock seen in the sequencer status within %0.0f us", timeout_us));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [8:0] resets;
  int      violations_a;
  int      violations_b;
  real     window_us;
  int      settle_clocks;

  initial begin
    window_us = WINDOW_US;
    settle_clocks = SETTLE_CLOCKS;
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("settle_clocks=%d", settle_clocks));

    // Hold the board reset, which holds every domain reset
    note($sformatf("board reset held for %0.0f ns", HOLD_NS));
    #(HOLD_NS);
    resets = {board.dut.u_clocks.ref_rst_n, board.dut.sys_rst_n, board.dut.tx_b_rst_n, board.dut.core_rst_n,
              board.dut.rx_a_rst_n, board.dut.rx_b_rst_n, board.dut.usb_rst_n, board.dut.sys_rst_n_sdram_a,
              board.dut.sys_rst_n_sdram_b};
    check(resets === 9'b0, $sformatf("every domain reset asserted at the end of the hold (%b)", resets));

    // Release it and wait the settling clocks
    rst_n = 1'b1;
    note("board reset released");
    repeat (settle_clocks) @(posedge board.ref_clk);
    resets = {board.dut.u_clocks.ref_rst_n, board.dut.sys_rst_n, board.dut.tx_b_rst_n, board.dut.core_rst_n,
              board.dut.rx_a_rst_n, board.dut.rx_b_rst_n, board.dut.usb_rst_n, board.dut.sys_rst_n_sdram_a,
              board.dut.sys_rst_n_sdram_b};
    check(resets === 9'h1FF, $sformatf("every domain reset released within %0d ref_clk cycles (%b)", settle_clocks,
                                       resets));

    // Watch every group from here to the end of the window
    violations_a = board.u_sdram_a.violations;
    violations_b = board.u_sdram_b.violations;
    board.u_host.checking = 1'b1;
    checking = 1'b1;
    note($sformatf("checks start, %0.0f us to run", window_us));

    // Register traffic inside the window moves the USB strobes and the bus direction
    fork
      begin
        read_register(CORE_ID, CORE_ID_VALUE, "core identifier");
        wait_pll_up(10.0);
        read_register(SHELL_ID, SHELL_ID_VALUE, "shell identifier");
      end
      #(window_us * 1000.0);
    join
    checking = 1'b0;

    // Judge each group
    for (int group = 0; group < GROUPS; group++)
      if (unknown_events[group] == 0)
        check(1'b1, $sformatf("%s known for %0.0f us", group_name[group], window_us));
      else
        check(1'b0, $sformatf("%s unknown %0d times from %0.3f to %0.3f us, first %0b", group_name[group],
                              unknown_events[group], first_unknown[group] / 1000.0, last_unknown[group] / 1000.0,
                              first_value[group]));
    check(board.dut.u_sequencer.state_hot !== '0 &&
          (board.dut.u_sequencer.state_hot & (board.dut.u_sequencer.state_hot - 1)) == '0,
          $sformatf("sequencer state one-hot (%b)", board.dut.u_sequencer.state_hot));
    check(board.dut.core_root_ce === 1'b1, "core root enable set while idle");
    check(board.u_sdram_a.violations == violations_a && board.u_sdram_b.violations == violations_b,
          $sformatf("SDRAM models saw no new violation in the window (%0d and %0d before it)",
                    violations_a, violations_b));
    check(board.u_sdram_a.init_state == board.u_sdram_a.INIT_DONE &&
          board.u_sdram_b.init_state == board.u_sdram_b.INIT_DONE &&
          board.u_sdram_a.refresh_count > 8 && board.u_sdram_b.refresh_count > 8,
          $sformatf("SDRAMs initialised in the window, %0d and %0d refreshes", board.u_sdram_a.refresh_count,
                    board.u_sdram_b.refresh_count));
    check(board.u_host.protocol_errors == 0,
          $sformatf("USB host model saw %0d protocol errors", board.u_host.protocol_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    $finish(0);
  end

endmodule
