// Smoke test of the synthesized image
`timescale 1ns / 1ps

module tb_netlist;

  import shell_host_pkg::*;

  localparam real HALF_NS = 2.035;

  localparam int CORE_ID        = 'h0000;
  localparam int SHELL_ID       = 'h1000;
  localparam int SEQ_STATUS     = 'h1008;
  localparam int BURST_SLOTS    = 'h1010;
  localparam int CORE_ID_VALUE  = 32'h5C1C_0001;
  localparam int SHELL_ID_VALUE = 32'h5348_0001;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic void note(input string text);
    $display("[tb_netlist] %0.3f us: %s", $realtime / 1000.0, text);
    $fflush;
  endfunction

  function automatic void check(input bit ok, input string text);
    if (ok) passed++;
    else failed++;
    note({ok ? "PASS " : "FAIL ", text});
  endfunction

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    $finish(0);
  endtask

  // ---------------------------------------------------------------------------
  // Board
  // ---------------------------------------------------------------------------

  logic ref_clk     = 1'b0;
  logic rst_n       = 1'b0;
  bit   ref_running = 1'b1;

  always #(2.0 * HALF_NS) if (ref_running) ref_clk = ~ref_clk;

  wire  [3:0]  led;
  wire         conv_rst_n;
  wire         conv_train;
  wire  [1:0]  conv_tx_clk;
  wire  [3:0]  conv_tx_data;
  wire  [1:0]  conv_tx_frame;
  logic [1:0]  conv_rx_clk;
  logic [3:0]  conv_rx_data;
  logic [1:0]  conv_rx_frame;

  wire         sdram_a_clk;
  wire         sdram_a_cke;
  wire         sdram_a_ras_n;
  wire         sdram_a_cas_n;
  wire         sdram_a_we_n;
  wire  [1:0]  sdram_a_ba;
  wire  [12:0] sdram_a_a;
  wire  [3:0]  sdram_a_dqm;
  wire  [31:0] sdram_a_dq;
  wire         sdram_b_clk;
  wire         sdram_b_cke;
  wire         sdram_b_ras_n;
  wire         sdram_b_cas_n;
  wire         sdram_b_we_n;
  wire  [1:0]  sdram_b_ba;
  wire  [12:0] sdram_b_a;
  wire  [3:0]  sdram_b_dqm;
  wire  [31:0] sdram_b_dq;

  wire         usb_clk;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         usb_reset_n;

  sbfd_top dut (
    .ref_clk         (ref_clk),
    .rst_n           (rst_n),
    .led             (led),
    .conv_rst_n      (conv_rst_n),
    .conv_train      (conv_train),
    .conv_a_rx_clk   (conv_rx_clk[0]),
    .conv_a_rx_frame (conv_rx_frame[0]),
    .conv_a_rx_data  (conv_rx_data[1:0]),
    .conv_a_tx_clk   (conv_tx_clk[0]),
    .conv_a_tx_frame (conv_tx_frame[0]),
    .conv_a_tx_data  (conv_tx_data[1:0]),
    .conv_b_rx_clk   (conv_rx_clk[1]),
    .conv_b_rx_frame (conv_rx_frame[1]),
    .conv_b_rx_data  (conv_rx_data[3:2]),
    .conv_b_tx_clk   (conv_tx_clk[1]),
    .conv_b_tx_frame (conv_tx_frame[1]),
    .conv_b_tx_data  (conv_tx_data[3:2]),
    .sdram_a_clk     (sdram_a_clk),
    .sdram_a_cke     (sdram_a_cke),
    .sdram_a_ras_n   (sdram_a_ras_n),
    .sdram_a_cas_n   (sdram_a_cas_n),
    .sdram_a_we_n    (sdram_a_we_n),
    .sdram_a_ba      (sdram_a_ba),
    .sdram_a_a       (sdram_a_a),
    .sdram_a_dqm     (sdram_a_dqm),
    .sdram_a_dq      (sdram_a_dq),
    .sdram_b_clk     (sdram_b_clk),
    .sdram_b_cke     (sdram_b_cke),
    .sdram_b_ras_n   (sdram_b_ras_n),
    .sdram_b_cas_n   (sdram_b_cas_n),
    .sdram_b_we_n    (sdram_b_we_n),
    .sdram_b_ba      (sdram_b_ba),
    .sdram_b_a       (sdram_b_a),
    .sdram_b_dqm     (sdram_b_dqm),
    .sdram_b_dq      (sdram_b_dq),
    .usb_clk         (usb_clk),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .usb_reset_n     (usb_reset_n)
  );

  conv_model #(.HALF_NS(HALF_NS), .PLAY_DEPTH(16)) u_conv (
    .tx_clk   (conv_tx_clk),
    .tx_data  (conv_tx_data),
    .tx_frame (conv_tx_frame),
    .rx_clk   (conv_rx_clk),
    .rx_data  (conv_rx_data),
    .rx_frame (conv_rx_frame),
    .train    (conv_train)
  );

  sdram_model #(.NAME("sdram a"), .MEMORY_WORDS(4096)) u_sdram_a (
    .clk (sdram_a_clk), .cke (sdram_a_cke), .ras_n (sdram_a_ras_n), .cas_n (sdram_a_cas_n),
    .we_n (sdram_a_we_n), .ba (sdram_a_ba), .a (sdram_a_a), .dqm (sdram_a_dqm), .dq (sdram_a_dq)
  );

  sdram_model #(.NAME("sdram b"), .MEMORY_WORDS(4096)) u_sdram_b (
    .clk (sdram_b_clk), .cke (sdram_b_cke), .ras_n (sdram_b_ras_n), .cas_n (sdram_b_cas_n),
    .we_n (sdram_b_we_n), .ba (sdram_b_ba), .a (sdram_b_a), .dqm (sdram_b_dqm), .dq (sdram_b_dq)
  );

  usb_host_model #(.HALF_PERIOD_PS(5003), .SEED(11), .TIMEOUT_CLOCKS(20000)) u_host (
    .usb_clk (usb_clk), .usb_data (usb_data), .usb_be (usb_be), .usb_rxf_n (usb_rxf_n), .usb_txe_n (usb_txe_n),
    .usb_rd_n (usb_rd_n), .usb_wr_n (usb_wr_n), .usb_oe_n (usb_oe_n), .usb_siwu_n (usb_siwu_n)
  );

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------

  int unsigned packet_tag = 0;

  task automatic read_register(input int address, output int unsigned value, output int unsigned status);
    packet_tag++;
    u_host.reg_read_word(address, packet_tag, value, status);
  endtask

  task automatic write_register(input int address, input int unsigned value, output int unsigned status);
    packet_tag++;
    u_host.reg_write_word(address, value, packet_tag, status);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // +fault=reference stops the reference clock at the reset release, so the PLL never locks and the
  // sys_clk registers never answer. The run must then fail.
  string       fault;
  int unsigned value;
  int unsigned status;
  realtime     deadline;

  initial begin
    if ($value$plusargs("fault=%s", fault))
      note($sformatf("planted fault %s", fault));

    // Hold the board reset
    note("board reset held for 1000 ns");
    #(1000.0);
    rst_n = 1'b1;
    note("board reset released");
    if (fault == "reference") ref_running = 1'b0;
    else if (fault != "") check(0, $sformatf("known planted fault %s", fault));
    u_host.checking = 1'b1;

    // Wait for the USB side and read the core identifier
    deadline = $realtime + 2000.0;
    while (usb_reset_n !== 1'b1 && $realtime < deadline) #(100.0);
    check(usb_reset_n === 1'b1, "USB bridge reset released");
    #(1000.0);
    read_register(CORE_ID, value, status);
    check(status == ST_OK && value == CORE_ID_VALUE, $sformatf("core identifier %08h, status %0d", value, status));

    // Wait for the PLL lock on its LED
    deadline = $realtime + 10000.0;
    while (led[0] !== 1'b1 && $realtime < deadline) #(100.0);
    check(led[0] === 1'b1, $sformatf("PLL lock shown on LED 0 within 10 us, at %0.3f us", $realtime / 1000.0));

    // Read the shell identifier and the lock flag once sys_clk runs
    #(3000.0);
    read_register(SHELL_ID, value, status);
    check(status == ST_OK && value == SHELL_ID_VALUE, $sformatf("shell identifier %08h, status %0d", value, status));
    read_register(SEQ_STATUS, value, status);
    check(status == ST_OK && value[8], $sformatf("sequencer status %08h shows the PLL locked, status %0d", value,
                                                 status));

    // Write a register and read it back
    write_register(BURST_SLOTS, 32'h2B, status);
    check(status == ST_OK, $sformatf("BURST_SLOTS written, status %0d", status));
    read_register(BURST_SLOTS, value, status);
    check(status == ST_OK && value == 32'h2B, $sformatf("BURST_SLOTS read back %08h, status %0d", value, status));

    check(u_host.protocol_errors == 0, $sformatf("USB host model saw %0d protocol errors", u_host.protocol_errors));
    finish_run();
  end

  // Fail rather than hang if the image stops answering
  initial begin
    #(100000.0);
    check(0, "run finished within 100 us of simulated time");
    finish_run();
  end

endmodule
