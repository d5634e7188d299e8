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
  localparam int SHELL_ID_VALUE = 32'h5348_0100;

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

  logic rst_n = 1'b0;

  sbfd_board #(.HALF_NS(HALF_NS), .MEMORY_WORDS(4096)) board (.rst_n(rst_n));

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------

  int unsigned packet_tag = 0;

  task automatic read_register(input int address, output int unsigned value, output int unsigned status);
    packet_tag++;
    board.u_host.reg_read_word(address, packet_tag, value, status);
  endtask

  task automatic write_register(input int address, input int unsigned value, output int unsigned status);
    packet_tag++;
    board.u_host.reg_write_word(address, value, packet_tag, status);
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
    if (fault == "reference") board.ref_running = 1'b0;
    else if (fault != "") check(0, $sformatf("known planted fault %s", fault));
    board.u_host.checking = 1'b1;

    // Wait for the USB side and read the core identifier
    deadline = $realtime + 2000.0;
    while (board.usb_reset_n !== 1'b1 && $realtime < deadline) #(100.0);
    check(board.usb_reset_n === 1'b1, "USB bridge reset released");
    #(1000.0);
    read_register(CORE_ID, value, status);
    check(status == ST_OK && value == CORE_ID_VALUE, $sformatf("core identifier %08h, status %0d", value, status));

    // Wait for the PLL lock on its LED
    deadline = $realtime + 10000.0;
    while (board.led[0] !== 1'b1 && $realtime < deadline) #(100.0);
    check(board.led[0] === 1'b1,
          $sformatf("PLL lock shown on LED 0 within 10 us, at %0.3f us", $realtime / 1000.0));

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

    check(board.u_host.protocol_errors == 0,
          $sformatf("USB host model saw %0d protocol errors", board.u_host.protocol_errors));
    finish_run();
  end

  // Fail rather than hang if the image stops answering
  initial begin
    #(100000.0);
    check(0, "run finished within 100 us of simulated time");
    finish_run();
  end

endmodule
