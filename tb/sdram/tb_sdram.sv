// SDRAM bridge testbench

module tb_sdram;

  // clocks, sys_clk on either phase of its divider
  localparam real SYS_HALF  = 4.069;
  localparam real CORE_HALF = 10.173;
  localparam real USB_HALF  = 5.0;

  logic sys_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic usb_clk  = 1'b0;
  int   phase;
  string corner;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    #(1.0 + phase * SYS_HALF);
    forever #(SYS_HALF) sys_clk = ~sys_clk;
  end

  initial begin
    #0.37;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #2.11;
    forever #(USB_HALF) usb_clk = ~usb_clk;
  end

  // domain resets
  logic sys_arst_n  = 1'b0;
  logic core_arst_n = 1'b0;
  logic usb_arst_n  = 1'b0;
  logic sys_rst_n;
  logic core_rst_n;
  logic usb_rst_n;

  lib_reset_sync u_sys_reset  (.clk(sys_clk),  .arst_n(sys_arst_n),  .rst_n_out(sys_rst_n));
  lib_reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n_out(core_rst_n));
  lib_reset_sync u_usb_reset  (.clk(usb_clk),  .arst_n(usb_arst_n),  .rst_n_out(usb_rst_n));

  // bridge
  logic        port_start = 1'b0;
  logic        port_write = 1'b0;
  logic [22:0] port_address = '0;
  logic [23:0] port_length = '0;
  logic        port_stop = 1'b0;
  logic        port_ready;
  logic        port_rd_valid;
  logic [31:0] port_rd_data;
  logic        port_rd_pop;
  logic        port_wr_push;
  logic [31:0] port_wr_data;
  logic        port_wr_full;
  logic        core_start = 1'b0;
  logic [22:0] core_read_address = '0;
  logic [23:0] core_read_length = '0;
  logic [22:0] core_write_address = '0;
  logic        core_write_enable = 1'b0;
  logic        core_stop = 1'b0;
  logic        core_ready;
  logic        reg_read = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_offset = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        core_rd_empty;
  logic [31:0] core_rd_data;
  logic        core_rd_pop;
  logic        core_wr_full;
  logic        core_wr_push;
  logic [31:0] core_wr_data;
  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic        host_req_write = 1'b0;
  logic [22:0] host_req_address = '0;
  logic [23:0] host_req_length = '0;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [31:0] host_wr_data;
  logic        host_rd_valid;
  logic [31:0] host_rd_data;
  logic        host_rd_ready;
  logic        host_up;
  logic        pin_clk;
  logic        pin_cke;
  logic        pin_ras_n;
  logic        pin_cas_n;
  logic        pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  shell_sdram_bridge u_dut (
    .sys_clk            (sys_clk),
    .sys_rst_n          (sys_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .usb_clk            (usb_clk),
    .usb_rst_n          (usb_rst_n),
    .port_start         (port_start),
    .port_write         (port_write),
    .port_address       (port_address),
    .port_length        (port_length),
    .port_stop          (port_stop),
    .port_ready         (port_ready),
    .port_rd_valid      (port_rd_valid),
    .port_rd_data       (port_rd_data),
    .port_rd_pop        (port_rd_pop),
    .port_wr_push       (port_wr_push),
    .port_wr_data       (port_wr_data),
    .port_wr_full       (port_wr_full),
    .core_start         (core_start),
    .core_read_address  (core_read_address),
    .core_read_length   (core_read_length),
    .core_write_address (core_write_address),
    .core_write_enable  (core_write_enable),
    .core_stop          (core_stop),
    .core_ready         (core_ready),
    .reg_select         (1'b1),
    .reg_read           (reg_read),
    .reg_write          (reg_write),
    .reg_offset         (reg_offset),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .core_rd_empty      (core_rd_empty),
    .core_rd_data       (core_rd_data),
    .core_rd_pop        (core_rd_pop),
    .core_wr_full       (core_wr_full),
    .core_rd_low        (),
    .core_wr_high       (),
    .core_wr_push       (core_wr_push),
    .core_wr_data       (core_wr_data),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_write     (host_req_write),
    .host_req_address   (host_req_address),
    .host_req_length    (host_req_length),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .host_wr_data       (host_wr_data),
    .host_rd_valid      (host_rd_valid),
    .host_rd_data       (host_rd_data),
    .host_rd_ready      (host_rd_ready),
    .host_up            (host_up),
    .sdram_clk          (pin_clk),
    .sdram_cke          (pin_cke),
    .sdram_ras_n        (pin_ras_n),
    .sdram_cas_n        (pin_cas_n),
    .sdram_we_n         (pin_we_n),
    .sdram_ba           (pin_ba),
    .sdram_a            (pin_a),
    .sdram_dqm          (pin_dqm),
    .sdram_dq           (pin_dq)
  );

  // Board and pad delays of the corner, from the interface budget. The clock leaves through the
  // same kind of pad as the commands, so only their skew differs between the corners.
  real out_delay;
  real clock_delay;
  real in_delay;

  initial begin
    if (!$value$plusargs("corner=%s", corner)) corner = "typical";
    case (corner)
      "fast":  begin out_delay = 3.2; clock_delay = 2.8; in_delay = 0.3 + 0.8;   end
      "slow":  begin out_delay = 4.2; clock_delay = 4.6; in_delay = 0.6 + 1.5;   end
      default: begin out_delay = 3.7; clock_delay = 3.7; in_delay = 0.45 + 1.15; end
    endcase
  end

  logic        mem_clk;
  logic        mem_cke;
  logic        mem_ras_n;
  logic        mem_cas_n;
  logic        mem_we_n;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  wire  [31:0] mem_dq;
  logic [31:0] fpga_data_late;
  logic        fpga_drives_late;
  logic [31:0] memory_data_late;
  logic [3:0]  memory_bytes_late;

  logic [35:0] memory_late;

  board_delay #(.WIDTH(1)) u_clock_flight (.a(pin_clk), .delay_ns(clock_delay), .z(mem_clk));
  board_delay #(.WIDTH(24)) u_command_flight (
    .a        ({pin_cke, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm}),
    .delay_ns (out_delay),
    .z        ({mem_cke, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm})
  );

  // data in both directions, each side seeing what the other drives after the flight
  logic fpga_drives;
  assign fpga_drives = !u_dut.u_ctrl.g_pins.g_data[0].data_tristate;

  board_delay #(.WIDTH(33)) u_write_flight (
    .a        ({fpga_drives, pin_dq}),
    .delay_ns (out_delay),
    .z        ({fpga_drives_late, fpga_data_late})
  );

  board_delay #(.WIDTH(36)) u_read_flight (
    .a        ({u_memory.drive_bytes, u_memory.drive_data}),
    .delay_ns (in_delay),
    .z        (memory_late)
  );

  assign memory_bytes_late = memory_late[35:32];
  assign memory_data_late  = memory_late[31:0];
  assign mem_dq = fpga_drives_late ? fpga_data_late : 'z;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_board
    assign pin_dq[byte_index*8 +: 8] = memory_bytes_late[byte_index] ? memory_data_late[byte_index*8 +: 8] : 8'bz;
  end

  sdram_model #(.NAME("sdram")) u_memory (
    .clk   (mem_clk),
    .cke   (mem_cke),
    .ras_n (mem_ras_n),
    .cas_n (mem_cas_n),
    .we_n  (mem_we_n),
    .ba    (mem_ba),
    .a     (mem_a),
    .dqm   (mem_dqm),
    .dq    (mem_dq)
  );

  // bus contention at the memory side
  int contention;

  always @(mem_clk)
    if (u_memory.driving && fpga_drives_late)
      contention++;

  // results
  int passed;
  int failed;
  int mismatches;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("pass  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endfunction

  function automatic logic [31:0] pattern(input logic [22:0] address, input int seed);
    logic [31:0] word;
    word = {address, 9'(seed)};
    return word ^ (word << 13) ^ 32'h5A5A_0000 ^ (32'(seed) * 32'h9E37_79B9);
  endfunction

  // expected contents
  logic [31:0] expected [int];

  // register access
  // Every driver below changes its signals 1 ns after a clock edge, clear of the edge itself.
  task automatic register_write(input logic [7:0] offset, input logic [31:0] value);
    @(posedge sys_clk);
    #1;
    reg_offset = offset;
    reg_wdata  = value;
    reg_write  = 1'b1;
    @(posedge sys_clk);
    #1;
    reg_write  = 1'b0;
  endtask

  // The bridge must hold its last word until the clock of the answer and keep the answer after it.
  int register_reads = 0;
  int latency_errors = 0;

  task automatic register_read(input logic [7:0] offset, output logic [31:0] value);
    logic [31:0] held;
    held = reg_rdata;
    @(posedge sys_clk);
    #1;
    reg_offset = offset;
    reg_read   = 1'b1;
    @(posedge sys_clk);
    #1;
    reg_read   = 1'b0;
    for (int clock = 1; clock < shell_host_pkg::REG_READ_LATENCY; clock++) begin
      if (reg_rdata !== held) latency_errors++;
      @(posedge sys_clk);
      #1;
    end
    value = reg_rdata;
    @(posedge sys_clk);
    #1;
    if (reg_rdata !== value) latency_errors++;
    register_reads++;
  endtask

  // host client on usb_clk
  logic        host_write_on = 1'b0;
  logic [22:0] host_write_next;
  int          host_write_left;
  int          host_write_seed;
  logic        host_read_on = 1'b0;
  logic [22:0] host_read_next;
  int          host_read_left;
  int          host_words_checked;

  assign host_wr_valid = host_write_on && host_write_left != 0;
  assign host_wr_data  = pattern(host_write_next, host_write_seed);
  assign host_rd_ready = host_read_on && host_read_left != 0;

  always @(posedge usb_clk) begin
    if (host_wr_valid && host_wr_ready) begin
      host_write_next <= host_write_next + 1'b1;
      host_write_left <= host_write_left - 1;
    end
    if (host_rd_ready && host_rd_valid) begin
      if (!expected.exists(int'(host_read_next)) || host_rd_data !== expected[int'(host_read_next)]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("  host read %h: got %h, want %h", host_read_next, host_rd_data,
                   expected.exists(int'(host_read_next)) ? expected[int'(host_read_next)] : 32'hx);
      end
      host_words_checked++;
      host_read_next <= host_read_next + 1'b1;
      host_read_left <= host_read_left - 1;
    end
  end

  task automatic host_request(input bit write, input logic [22:0] address, input int length);
    @(posedge usb_clk);
    #1;
    host_req_valid   = 1'b1;
    host_req_write   = write;
    host_req_address = address;
    host_req_length  = 24'(length);
    do @(posedge usb_clk); while (!host_req_ready);
    #1;
    host_req_valid = 1'b0;
  endtask

  // count host writes into a full host write FIFO, and the highest level the writes reach
  int host_overruns;
  int host_level_peak;

  always @(posedge usb_clk) begin
    if (u_dut.u_host_write_fifo.wr_en && u_dut.u_host_write_fifo.wr_full) begin
      host_overruns++;
      if (host_overruns <= 5)
        $display("  host write into a full host write FIFO at %0t", $time);
    end
    if (int'(u_dut.host_write_wr_level) > host_level_peak)
      host_level_peak = int'(u_dut.host_write_wr_level);
  end

  task automatic host_write(input logic [22:0] address, input int length, input int seed);
    for (int i = 0; i < length; i++)
      expected[int'(address) + i] = pattern(address + 23'(i), seed);
    host_request(1'b1, address, length);
    host_write_next = address;
    host_write_left = length;
    host_write_seed = seed;
    host_write_on   = 1'b1;
    wait (host_write_left == 0);
    @(posedge usb_clk);
    #1;
    host_write_on = 1'b0;
  endtask

  task automatic host_read(input logic [22:0] address, input int length);
    host_request(1'b0, address, length);
    host_read_next = address;
    host_read_left = length;
    host_read_on   = 1'b1;
    wait (host_read_left == 0);
    @(posedge usb_clk);
    #1;
    host_read_on = 1'b0;
  endtask

  // Port streams as the sequencer drives them: two words in the two clocks before every fourth clock.
  logic [1:0]  strobe_phase = '0;
  logic        replay_on = 1'b0;
  logic [22:0] replay_next;
  int          replay_left;
  int          replay_underflows;
  logic        capture_on = 1'b0;
  logic [22:0] capture_next;
  int          capture_left;
  int          capture_seed;
  int          capture_overflows;
  logic        header_on = 1'b0;

  always @(posedge sys_clk) strobe_phase <= strobe_phase + 1'b1;

  logic        stray_pop  = 1'b0;
  logic        stray_push = 1'b0;
  logic        push_every_clock = 1'b0;

  assign port_rd_pop  = (replay_on && replay_left != 0 && strobe_phase < 2 && port_rd_valid) || stray_pop;
  assign port_wr_push = (capture_on && capture_left != 0 && strobe_phase < 2) ||
                        (header_on && capture_left != 0 && !port_wr_full) ||
                        (push_every_clock && capture_left != 0) || stray_push;
  assign port_wr_data = pattern(capture_next, capture_seed);

  always @(posedge sys_clk) begin
    if (replay_on && replay_left != 0 && strobe_phase < 2) begin
      if (!port_rd_valid) begin
        replay_underflows++;
      end else begin
        if (port_rd_data !== expected[int'(replay_next)]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("  replay %h: got %h, want %h", replay_next, port_rd_data, expected[int'(replay_next)]);
        end
        replay_next <= replay_next + 1'b1;
        replay_left <= replay_left - 1;
      end
    end
    if (port_wr_push && !stray_push) begin
      if (port_wr_full)
        capture_overflows++;
      else begin
        capture_next <= capture_next + 1'b1;
        capture_left <= capture_left - 1;
      end
    end
  end

  task automatic port_begin(input bit write, input logic [22:0] address, input int length);
    @(posedge sys_clk);
    #1;
    port_start   = 1'b1;
    port_write   = write;
    port_address = address;
    port_length  = 24'(length);
    @(posedge sys_clk);
    #1;
    port_start = 1'b0;
    repeat (3) @(posedge sys_clk);
    #1;
  endtask

  task automatic replay(input logic [22:0] address, input int length);
    port_begin(1'b0, address, length);
    replay_words(address, length);
  endtask

  task automatic replay_words(input logic [22:0] address, input int length);
    wait (port_ready);
    @(posedge sys_clk);
    while (strobe_phase != 2'd3) @(posedge sys_clk);
    #1;
    replay_next = address;
    replay_left = length;
    replay_on   = 1'b1;
    wait (replay_left == 0);
    @(posedge sys_clk);
    #1;
    replay_on = 1'b0;
  endtask

  task automatic capture(input logic [22:0] address, input int length, input int seed, input bit header);
    for (int i = 0; i < length; i++)
      expected[int'(address) + i] = pattern(address + 23'(i), seed);
    port_begin(1'b1, address, length);

    // The port FIFO reopens on the sixth clock after the start, so wait for the full flag to fall
    // before pushing at the full rate.
    while (port_wr_full) begin
      @(posedge sys_clk);
      #1;
    end
    capture_next = address;
    capture_left = length;
    capture_seed = seed;
    if (header) header_on = 1'b1;
    else capture_on = 1'b1;
    wait (capture_left == 0);
    @(posedge sys_clk);
    #1;
    capture_on = 1'b0;
    header_on  = 1'b0;
    wait (port_ready);
  endtask

  // core streams on core_clk, with random stalls
  logic        core_reading = 1'b0;
  logic [22:0] core_read_next;
  int          core_read_left;
  logic        core_writing = 1'b0;
  logic [22:0] core_write_next;
  int          core_write_left;
  int          core_write_seed;
  logic        core_read_wish;
  logic        core_write_wish;
  int          core_stall_percent = 30;

  always @(posedge core_clk) begin
    core_read_wish  <= $urandom_range(99) >= core_stall_percent;
    core_write_wish <= $urandom_range(99) >= core_stall_percent;
  end

  logic core_stray_pop = 1'b0;

  assign core_rd_pop  = (core_reading && core_read_left != 0 && core_read_wish && !core_rd_empty) || core_stray_pop;
  assign core_wr_push = core_writing && core_write_left != 0 && core_write_wish && !core_wr_full;
  assign core_wr_data = pattern(core_write_next, core_write_seed);

  always @(posedge core_clk) begin
    if (core_rd_pop && !core_stray_pop) begin
      if (core_rd_data !== expected[int'(core_read_next)]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("  core read %h: got %h, want %h", core_read_next, core_rd_data, expected[int'(core_read_next)]);
      end
      core_read_next <= core_read_next + 1'b1;
      core_read_left <= core_read_left - 1;
    end
    if (core_wr_push) begin
      core_write_next <= core_write_next + 1'b1;
      core_write_left <= core_write_left - 1;
    end
  end

  task automatic core_step_start(input logic [22:0] read_address, input int read_length,
                                 input logic [22:0] write_address, input int write_length, input int seed);
    for (int i = 0; i < write_length; i++)
      expected[int'(write_address) + i] = pattern(write_address + 23'(i), seed);
    @(posedge sys_clk);
    #1;
    core_start         = 1'b1;
    core_read_address  = read_address;
    core_read_length   = 24'(read_length);
    core_write_address = write_address;
    core_write_enable  = write_length != 0;
    @(posedge sys_clk);
    #1;
    core_start = 1'b0;
    repeat (3) @(posedge sys_clk);
    wait (core_ready);
    @(posedge core_clk);
    #1;
    core_read_next  = read_address;
    core_read_left  = read_length;
    core_write_next = write_address;
    core_write_left = write_length;
    core_write_seed = seed;
    core_reading    = 1'b1;
    core_writing    = 1'b1;
  endtask

  task automatic core_step_finish();
    wait (core_read_left == 0 && core_write_left == 0);
    repeat (4) @(posedge core_clk);
    #1;
    core_reading = 1'b0;
    core_writing = 1'b0;
    @(posedge sys_clk);
    #1;
    core_stop = 1'b1;
    @(posedge sys_clk);
    #1;
    core_stop = 1'b0;
    wait (!u_dut.core_draining);
    repeat (4) @(posedge sys_clk);
  endtask


  // Watch the pins while sys_clk is in reset: NOP with every mask high and the data bus released. The
  // pin registers load the reset values on the first edge of the reset, so the pins must show them from
  // the second sample on.
  int  reset_pin_errors;
  int  reset_pin_clocks;
  int  sys_resets;

  always @(posedge sys_clk)
    if (!sys_arst_n && !sys_rst_n && u_sys_reset.rst_sync_meta == 1'b0) begin
      reset_pin_clocks++;
      if (reset_pin_clocks > 1 &&
          ({pin_ras_n, pin_cas_n, pin_we_n} != 3'b111 || pin_dqm != 4'hF || pin_cke != 1'b1 || fpga_drives))
        reset_pin_errors++;
    end else begin
      reset_pin_clocks = 0;
    end

  // refusal of each side while its crossing is closed
  int core_refusal_errors;
  int host_refusal_errors;

  int core_reset_clocks;
  int usb_reset_clocks;

  always @(posedge core_clk) begin
    core_reset_clocks = core_rst_n ? 0 : core_reset_clocks + 1;
    if (core_reset_clocks > 1 && (!core_rd_empty || !core_wr_full))
      core_refusal_errors++;
  end

  always @(posedge usb_clk) begin
    usb_reset_clocks = usb_rst_n ? 0 : usb_reset_clocks + 1;
    if (usb_reset_clocks > 1 && (host_req_ready || host_rd_valid || host_wr_ready || host_up))
      host_refusal_errors++;
  end

  // Ready flags are held low in the two clocks after every start, while the registered start has not
  // yet reached the stream state, so that no start sees the ready flag of the stream before it.
  int ready_holdoff_errors;
  int port_starts;
  int core_starts;
  int port_holdoff;
  int core_holdoff;

  always @(posedge sys_clk) begin
    if (port_holdoff > 0) begin
      if (port_ready)
        ready_holdoff_errors++;
      port_holdoff--;
    end
    if (core_holdoff > 0) begin
      if (core_ready)
        ready_holdoff_errors++;
      core_holdoff--;
    end
    if (port_start) begin
      port_starts++;
      port_holdoff = 2;
    end
    if (core_start) begin
      core_starts++;
      core_holdoff = 2;
    end
  end


  // Clock count, pulses at a chosen clock, and the clock in which a stream first wants a burst. A
  // clock is numbered by the rising edge that begins it. Every pulse is scheduled at least one clock
  // ahead, so that the scheduler and the tasks never drive in the same instant.
  int          sys_cycle = 0;
  int          port_start_at [2] = '{-1, -1};
  logic [22:0] port_start_address [2];
  logic [23:0] port_start_length [2];
  int          port_stop_at = -1;
  int          core_stop_at = -1;
  int          stray_at = -1;
  int          wants_cycle;
  bit          watch_port = 1'b0;
  bit          watch_core = 1'b0;

  always @(posedge sys_clk) sys_cycle++;

  always @(posedge sys_clk) begin
    #1;
    if (sys_cycle == port_start_at[0] + 1 || sys_cycle == port_start_at[1] + 1) port_start = 1'b0;
    for (int i = 0; i < 2; i++)
      if (sys_cycle == port_start_at[i]) begin
        port_start   = 1'b1;
        port_write   = 1'b0;
        port_address = port_start_address[i];
        port_length  = port_start_length[i];
      end
    if (sys_cycle == port_stop_at) port_stop = 1'b1;
    if (sys_cycle == port_stop_at + 1) port_stop = 1'b0;
    if (sys_cycle == core_stop_at) core_stop = 1'b1;
    if (sys_cycle == core_stop_at + 1) core_stop = 1'b0;
    if (sys_cycle == stray_at) {stray_pop, stray_push} = 2'b11;
    if (sys_cycle == stray_at + 1) {stray_pop, stray_push} = 2'b00;
  end

  always @(negedge sys_clk)
    if (wants_cycle < 0 && ((watch_port && u_dut.port_wants) || (watch_core && u_dut.core_write_wants)))
      wants_cycle = sys_cycle;

  // Check every word written to the memory inside the watched range against the one value allowed
  logic [22:0] watch_low = '0;
  logic [22:0] watch_high = '0;
  logic [31:0] allowed [int];
  int          stray_writes;

  always @(u_memory.word_written) begin
    logic [22:0] address;
    address = {u_memory.written_key[20:8], u_memory.written_key[22:21], u_memory.written_key[7:0]};
    if (address >= watch_low && address < watch_high &&
        (!allowed.exists(int'(address)) || u_memory.written_value !== allowed[int'(address)])) begin
      stray_writes++;
      if (stray_writes <= 10)
        $display("  write %h: %h, allowed %h", address, u_memory.written_value,
                 allowed.exists(int'(address)) ? allowed[int'(address)] : 32'hx);
    end
  end

  function automatic int memory_key(input logic [22:0] address);
    return int'({address[9:8], address[22:10], address[7:0]});
  endfunction

  // Fill a range of the memory directly, and expect it there
  task automatic preload(input logic [22:0] address, input int length, input int seed);
    for (int i = 0; i < length; i++) begin
      u_memory.memory[memory_key(address + 23'(i))] = pattern(address + 23'(i), seed);
      expected[int'(address) + i] = pattern(address + 23'(i), seed);
    end
  endtask

  // Offset of a pulse from the first clock in which its stream wants a burst
  localparam int NO_CHOICE = 1 << 30;

  function automatic string choice_text(input int offset);
    if (offset == NO_CHOICE)
      return "no burst wanted";
    return $sformatf("%0d clocks from the first burst choice", offset);
  endfunction

  function automatic int words_unlike(input logic [22:0] address, input int length, input int kept_seed,
                                      input int new_words, input int new_seed);
    int wrong;
    wrong = 0;
    for (int i = 0; i < length; i++) begin
      logic [31:0] word;
      word = u_memory.memory[memory_key(address + 23'(i))];
      if (word !== pattern(address + 23'(i), kept_seed) && !(i < new_words && word === pattern(address + 23'(i), new_seed)))
        wrong++;
    end
    return wrong;
  endfunction

  function automatic void allow(input logic [22:0] address, input int length, input int seed);
    allowed.delete();
    for (int i = 0; i < length; i++)
      allowed[int'(address) + i] = pattern(address + 23'(i), seed);
    watch_low  = address;
    watch_high = address + 23'd512;
  endfunction

  // Port write stream stopped around its first burst choice, which follows the 128th word. Every word
  // of the range must keep its old value or hold the word pushed for it, and no other value may be
  // written there at any time.
  task automatic port_stop_trial(input logic [22:0] address, input int delay, output int offset, output int lead);
    int last_push;
    int written;
    int wrong;
    int strays;
    strays = stray_writes;
    preload(address, 512, 40);
    allow(address, 128, 41);
    wants_cycle = -1;
    watch_port  = 1'b1;
    port_begin(1'b1, address, 1024);
    capture_next = address;
    capture_left = 127;
    capture_seed = 41;
    header_on    = 1'b1;
    wait (capture_left == 0);
    repeat (20) @(posedge sys_clk);
    #1;
    capture_left = 1;
    last_push    = sys_cycle;
    port_stop_at = last_push + delay;
    repeat (600) @(posedge sys_clk);
    header_on    = 1'b0;
    watch_port   = 1'b0;
    offset = wants_cycle >= 0 ? port_stop_at - wants_cycle : NO_CHOICE;
    lead   = wants_cycle - last_push;
    port_stop_at = -1;
    written = 128 - words_unlike(address, 128, 41, 0, 0);
    wrong   = words_unlike(address, 512, 40, 128, 41);
    check(wrong == 0 && stray_writes == strays,
          $sformatf("port stop %0d clocks after the 128th word, %s: %0d words written, %0d wrong, %0d stray writes",
                    delay, choice_text(offset), written, wrong, stray_writes - strays));
    watch_high = '0;
    for (int i = 0; i < 512; i++)
      expected.delete(int'(address) + i);
  endtask

  // Core write stream stopped around its first burst choice. The drain must write every word pushed,
  // and no other value may be written in the range at any time.
  task automatic core_stop_trial(input logic [22:0] address, input int delay, output int offset, output int lead);
    int last_push;
    int wrong;
    int strays;
    strays = stray_writes;
    preload(address, 512, 50);
    allow(address, 128, 51);
    wants_cycle = -1;
    core_stall_percent = 0;
    @(posedge sys_clk);
    #1;
    core_start         = 1'b1;
    core_read_address  = '0;
    core_read_length   = '0;
    core_write_address = address;
    core_write_enable  = 1'b1;
    @(posedge sys_clk);
    #1;
    core_start = 1'b0;
    repeat (3) @(posedge sys_clk);
    wait (core_ready);
    watch_core = 1'b1;
    @(posedge core_clk);
    #1;
    core_write_next = address;
    core_write_left = 127;
    core_write_seed = 51;
    core_writing    = 1'b1;
    wait (core_write_left == 0);
    repeat (20) @(posedge core_clk);
    #1;
    core_write_left = 1;
    @(posedge core_clk);
    last_push    = sys_cycle;
    core_stop_at = last_push + delay;
    #1;
    core_writing = 1'b0;
    repeat (40) @(posedge sys_clk);
    wait (!u_dut.core_draining);
    repeat (600) @(posedge sys_clk);
    watch_core = 1'b0;
    core_stall_percent = 30;
    offset = wants_cycle >= 0 ? core_stop_at - wants_cycle : NO_CHOICE;
    lead   = wants_cycle - last_push;
    core_stop_at = -1;
    wrong = words_unlike(address, 128, 51, 0, 0) + words_unlike(address + 23'd128, 384, 50, 0, 0);
    check(wrong == 0 && stray_writes == strays,
          $sformatf("core stop %0d clocks after the 128th word, %s: %0d wrong words, %0d stray writes",
                    delay, choice_text(offset), wrong, stray_writes - strays));
    watch_high = '0;
    for (int i = 0; i < 512; i++)
      expected.delete(int'(address) + i);
  endtask

  // Port read stream restarted around its first burst choice. The second stream must read its own
  // words.
  task automatic port_restart_trial(input logic [22:0] first, input logic [22:0] second, input int delay,
                                    output int offset);
    int errors;
    errors = mismatches;
    wants_cycle = -1;
    watch_port  = 1'b1;
    @(posedge sys_clk);
    #1;
    port_start_address = '{first, second};
    port_start_length  = '{24'd1024, 24'd600};
    port_start_at      = '{sys_cycle + 2, sys_cycle + 2 + delay};
    repeat (delay + 24) @(posedge sys_clk);
    #1;
    watch_port = 1'b0;
    offset = wants_cycle >= 0 ? port_start_at[1] - wants_cycle : NO_CHOICE;
    port_start_at = '{-1, -1};
    wait (port_ready);
    @(posedge sys_clk);
    while (strobe_phase != 2'd3) @(posedge sys_clk);
    #1;
    replay_next = second;
    replay_left = 600;
    replay_on   = 1'b1;
    wait (replay_left == 0);
    @(posedge sys_clk);
    #1;
    replay_on = 1'b0;
    @(posedge sys_clk);
    #1;
    port_stop = 1'b1;
    @(posedge sys_clk);
    #1;
    port_stop = 1'b0;
    repeat (8) @(posedge sys_clk);
    check(mismatches == errors && replay_underflows == 0,
          $sformatf("port read stream restarted %0d clocks after the first start, %s: 600 words, %0d wrong",
                    delay, choice_text(offset), mismatches - errors));
  endtask

  // Port FIFO reopening after a start. The flags are sampled in the clock of port_start (clock 0) and
  // in the seven clocks after it, and a push can be placed in any of them.
  localparam int PORT_REOPEN = 6;
  localparam int TRACE_CLOCKS = PORT_REOPEN + 2;

  string full_trace;
  string ready_trace;
  string valid_trace;

  task automatic port_start_traced(input bit write, input logic [22:0] address, input int length,
                                   input int push_clock, input int stream_clock);
    full_trace  = "";
    ready_trace = "";
    valid_trace = "";
    @(posedge sys_clk);
    #1;
    port_start   = 1'b1;
    port_write   = write;
    port_address = address;
    port_length  = 24'(length);
    for (int clock = 0; clock < TRACE_CLOCKS; clock++) begin
      if (clock > 0) begin
        @(posedge sys_clk);
        #1;
        port_start = 1'b0;
      end
      stray_push = clock == push_clock;
      if (clock == stream_clock) push_every_clock = 1'b1;
      full_trace  = {full_trace, port_wr_full ? "1" : "0"};
      ready_trace = {ready_trace, port_ready ? "1" : "0"};
      valid_trace = {valid_trace, port_rd_valid ? "1" : "0"};
    end
    stray_push = 1'b0;
  endtask

  // Build the expected trace: the old level in clock 0, then one level up to the clock of the change
  // and another from it
  function automatic string step_trace(input bit old_level, input bit early_level, input int change_clock,
                                       input bit late_level);
    string trace;
    trace = old_level ? "1" : "0";
    for (int clock = 1; clock < TRACE_CLOCKS; clock++)
      trace = {trace, (clock < change_clock ? early_level : late_level) ? "1" : "0"};
    return trace;
  endfunction

  task automatic port_reopen_trials();
    logic [31:0] events;
    int errors;
    int overflows;

    // A replay restarted while the first one is prefetched. Its words are dropped from the second
    // clock, and ready falls in the first.
    preload(23'h500000, 600, 70);
    preload(23'h501000, 100, 71);
    preload(23'h504000, 100, 72);
    register_write(8'h04, 32'h1E);
    errors = mismatches;
    port_begin(1'b0, 23'h500000, 600);
    wait (port_ready);
    repeat (8) @(posedge sys_clk);
    port_start_traced(1'b0, 23'h501000, 100, -1, -1);
    replay_words(23'h501000, 100);
    check(full_trace == step_trace(1, 1, 1, 1) && ready_trace == step_trace(1, 0, 1, 0) &&
          valid_trace == step_trace(1, 1, 2, 0) && mismatches == errors,
          $sformatf("replay restarted: full %s ready %s rd_valid %s in clocks 0-%0d, %0d wrong words",
                    full_trace, ready_trace, valid_trace, TRACE_CLOCKS - 1, mismatches - errors));

    // A capture after the replay, with a push in the clock before the reopening clock and the stream
    // pushed on every clock from it. The early push must be dropped and set the overflow event.
    for (int i = 0; i < 48; i++)
      expected[32'h502000 + i] = pattern(23'h502000 + 23'(i), 73);
    errors       = mismatches;
    overflows    = capture_overflows;
    capture_next = 23'h502000;
    capture_left = 48;
    capture_seed = 73;
    port_start_traced(1'b1, 23'h502000, 48, PORT_REOPEN - 1, PORT_REOPEN);
    wait (capture_left == 0);
    @(posedge sys_clk);
    #1;
    push_every_clock = 1'b0;
    wait (port_ready);
    register_read(8'h04, events);
    host_read(23'h502000, 48);
    check(full_trace == step_trace(1, 1, PORT_REOPEN, 0) && ready_trace == step_trace(1, 0, 1, 0) &&
          events[2:1] == 2'b10 && capture_overflows == overflows && mismatches == errors,
          $sformatf({"capture after a replay: full %s ready %s, events %b after a push in clock %0d, ",
                     "%0d of 48 pushes from clock %0d refused, %0d wrong words"},
                    full_trace, ready_trace, events[4:0], PORT_REOPEN - 1, capture_overflows - overflows,
                    PORT_REOPEN, mismatches - errors));
    register_write(8'h04, 32'h1E);

    // A replay started while a capture is open. Full rises in the first clock and stays, so a push in
    // the clock that reopens a capture is refused.
    errors = mismatches;
    port_begin(1'b1, 23'h503000, 64);
    while (port_wr_full) begin
      @(posedge sys_clk);
      #1;
    end
    port_start_traced(1'b0, 23'h504000, 100, PORT_REOPEN, -1);
    replay_words(23'h504000, 100);
    register_read(8'h04, events);
    check(full_trace == step_trace(0, 1, 1, 1) && ready_trace == step_trace(0, 0, 1, 0) &&
          valid_trace == step_trace(0, 0, 1, 0) && events[2:1] == 2'b10 && mismatches == errors,
          $sformatf({"replay after an open capture: full %s ready %s rd_valid %s, events %b after a push in ",
                     "clock %0d, %0d wrong words"},
                    full_trace, ready_trace, valid_trace, events[4:0], PORT_REOPEN, mismatches - errors));
    register_write(8'h04, 32'h1E);
  endtask

  // Statistics clear with port and core events in the clock of the clear and in the clocks around it
  int port_coincidences;
  int core_coincidences;

  always @(negedge sys_clk)
    if (u_dut.clear_statistics) begin
      if (u_dut.port_underflow && u_dut.port_overflow) port_coincidences++;
      if (u_dut.core_underflow) core_coincidences++;
    end

  task automatic clear_statistics(input int at);
    repeat (at - sys_cycle) @(posedge sys_clk);
    #1;
    reg_offset = 8'h2C;
    reg_wdata  = 32'h1;
    reg_write  = 1'b1;
    @(posedge sys_clk);
    #1;
    reg_write = 1'b0;
  endtask

  // The clear acts on the third clock after its strobe
  task automatic clear_with_port_events(input int shift);
    logic [31:0] events;
    int strobe;
    @(posedge sys_clk);
    #1;
    strobe   = sys_cycle + 4;
    stray_at = strobe + 1 + shift;
    clear_statistics(strobe);
    repeat (6) @(posedge sys_clk);
    stray_at = -1;
    register_read(8'h04, events);
    check(events[2:1] == 2'b11, $sformatf("port underflow and overflow %0d clocks from a statistics clear: events %b",
                                          shift, events[4:0]));
    register_write(8'h04, 32'h1E);
  endtask

  task automatic clear_with_core_underflow(input int shift);
    logic [31:0] events;
    int popped;
    @(posedge core_clk);
    #1;
    core_stray_pop = 1'b1;
    @(posedge core_clk);
    popped = sys_cycle;
    #1;
    core_stray_pop = 1'b0;
    clear_statistics(popped + shift);
    repeat (12) @(posedge sys_clk);
    register_read(8'h04, events);
    check(events[3] == 1'b1, $sformatf("core underflow and a statistics clear %0d clocks after the pop: events %b",
                                       shift, events[4:0]));
    register_write(8'h04, 32'h1E);
  endtask

  // the scenario
  logic [31:0] value;
  int          errors_before;
  int          refreshes_before;
  int          underflow_before;
  int          checked_before;
  int          precharges_before;
  int          modes_before;

  initial begin
    passed = 0;
    failed = 0;
    mismatches = 0;
    contention = 0;
    reset_pin_errors = 0;
    sys_resets = 0;
    replay_underflows = 0;
    capture_overflows = 0;
    core_refusal_errors = 0;
    host_refusal_errors = 0;
    ready_holdoff_errors = 0;
    port_starts = 0;
    core_starts = 0;
    port_holdoff = 0;
    core_holdoff = 0;
    host_words_checked = 0;
    stray_writes = 0;
    port_coincidences = 0;
    core_coincidences = 0;
    replay_left = 0;
    capture_left = 0;
    core_read_left = 0;
    core_write_left = 0;
    host_write_left = 0;
    host_read_left = 0;

    #100;
    sys_arst_n  = 1'b1;
    core_arst_n = 1'b1;
    usb_arst_n  = 1'b1;
    $display("tb_sdram: phase %0d, corner %s", phase, corner);

    // settings from the command line, for checks of wrong capture settings
    wait (sys_rst_n);
    if ($value$plusargs("read_capture=%d", value)) register_write(8'h0C, value);
    if ($value$plusargs("read_delay=%d", value)) register_write(8'h08, value);

    // initialisation
    wait (u_dut.memory_ready);
    repeat (8) @(posedge sys_clk);
    check(u_memory.violations == 0 && u_memory.mode_count == 1 && u_memory.refresh_count >= 8,
          $sformatf("initialisation: %0d refreshes, %0d mode loads, %0d violations", u_memory.refresh_count,
                    u_memory.mode_count, u_memory.violations));
    register_read(8'h04, value);
    check(value[0] == 1'b1, $sformatf("contents-lost event set after reset (events %b)", value[4:0]));
    register_write(8'h04, 32'h1F);

    // host writes and reads across rows and banks
    errors_before = mismatches;
    host_write(23'h000F80, 700, 1);
    host_write(23'h123456, 300, 2);
    host_read(23'h000F80, 700);
    host_read(23'h123456, 300);
    check(mismatches == errors_before && host_words_checked == 1000,
          $sformatf("host write and read back, %0d words", host_words_checked));

    // single words and short bursts in scattered rows, so every burst opens and closes a row
    errors_before  = mismatches;
    checked_before = host_words_checked;
    for (int i = 0; i < 12; i++)
      host_write(23'(i * 23'h01_0400 + 23'h0000FF), 1 + i % 3, 20 + i);
    for (int i = 0; i < 12; i++)
      host_read(23'(i * 23'h01_0400 + 23'h0000FF), 1 + i % 3);
    check(mismatches == errors_before && host_words_checked - checked_before == 24,
          "short bursts in scattered rows");

    // replay at full rate alongside refresh
    host_write(23'h200000, 12288, 3);
    errors_before    = mismatches;
    refreshes_before = u_memory.refresh_count;
    replay(23'h200000, 12288);
    register_read(8'h20, value);
    check(mismatches == errors_before && replay_underflows == 0 &&
          u_memory.refresh_count - refreshes_before >= 20,
          $sformatf("replay of 12288 words: %0d underflows, %0d refreshes, lowest FIFO level %0d",
                    replay_underflows, u_memory.refresh_count - refreshes_before, value[25:16]));

    // capture at full rate, then the header, then read back
    errors_before = mismatches;
    capture(23'h000000, 12288, 4, 1'b0);
    capture(23'h7FFC00, 16, 5, 1'b1);
    checked_before = host_words_checked;
    host_read(23'h000000, 12288);
    host_read(23'h7FFC00, 16);
    check(mismatches == errors_before && capture_overflows == 0 && host_words_checked - checked_before == 12304,
          $sformatf("capture of 12288 words and a header: %0d overflows", capture_overflows));

    // core streams with stalls, host traffic alongside
    errors_before = mismatches;
    core_step_start(23'h000000, 6000, 23'h300000, 5000, 6);
    fork
      host_read(23'h200000, 2000);
    join_none
    core_step_finish();
    wait (host_read_left == 0 && !host_read_on);
    host_read(23'h300000, 5000);
    check(mismatches == errors_before, "core read and write streams with stalls, host traffic alongside");

    // host write at full rate alongside the core streams, which slow the drain until the host write FIFO fills
    errors_before = mismatches;
    core_step_start(23'h000000, 6000, 23'h330000, 6000, 12);
    fork
      host_write(23'h340000, 6000, 13);
    join_none
    core_step_finish();
    wait (host_write_left == 0 && !host_write_on);
    host_read(23'h330000, 6000);
    host_read(23'h340000, 6000);
    check(mismatches == errors_before, "host write alongside core read and write streams");

    // core_clk reset alone in mid-step
    errors_before = mismatches;
    core_step_start(23'h200000, 8000, 23'h310000, 8000, 7);
    fork
      host_read(23'h000000, 3000);
    join_none
    wait (core_read_left < 5000);
    #0.731 core_arst_n = 1'b0;
    #400.0 core_arst_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge core_clk);
    #1;
    check(core_rd_empty && core_wr_full, "core side refuses in the first clock after its reset");
    core_reading = 1'b0;
    core_writing = 1'b0;
    wait (host_read_left == 0 && !host_read_on);
    check(mismatches == errors_before && core_refusal_errors == 0,
          "core_clk reset alone: host traffic intact, core side refused while in reset");
    repeat (20) @(posedge sys_clk);
    check(!u_dut.core_read_active && !u_dut.core_write_active, "core streams closed by the core_clk reset");
    errors_before = mismatches;
    core_step_start(23'h200000, 3000, 23'h320000, 3000, 8);
    core_step_finish();
    host_read(23'h320000, 3000);
    check(mismatches == errors_before, "core step after the core_clk reset");

    // usb_clk reset alone in mid-transfer, then a request in the first clock after it
    errors_before = mismatches;
    fork
      host_read(23'h000000, 10000);
    join_none
    wait (host_read_left < 7000 && host_read_left > 0);
    #0.731 usb_arst_n = 1'b0;
    host_read_left = 0;
    #300.0 usb_arst_n = 1'b1;
    @(posedge usb_rst_n);
    host_req_valid = 1'b0;
    host_write(23'h050000, 500, 9);
    host_read(23'h050000, 500);
    check(mismatches == errors_before && host_refusal_errors == 0,
          "usb_clk reset alone: refused while in reset, request in the first clock after it served");

    // sys_clk reset in mid-replay; a capture asked for in the first clock after it
    host_write(23'h200000, 8000, 10);
    precharges_before = u_memory.precharge_all_count;
    modes_before      = u_memory.mode_count;
    fork
      replay(23'h200000, 8000);
    join_none
    wait (replay_left > 0 && replay_left < 5000);
    sys_resets++;
    #0.731 sys_arst_n = 1'b0;
    replay_left = 0;
    #1000.0 sys_arst_n = 1'b1;
    check(reset_pin_errors == 0, "sys_clk reset: NOP with DQM high and the data bus released");
    @(posedge sys_rst_n);
    #1;
    port_start   = 1'b1;
    port_write   = 1'b1;
    port_address = 23'h010000;
    port_length  = 24'd4000;
    @(posedge sys_clk);
    #1;
    port_start = 1'b0;
    for (int i = 0; i < 4000; i++)
      expected[32'h010000 + i] = pattern(23'h010000 + 23'(i), 11);
    capture_next = 23'h010000;
    capture_left = 4000;
    capture_seed = 11;
    header_on    = 1'b1;
    wait (capture_left == 0);
    header_on = 1'b0;
    wait (port_ready);
    check(u_memory.precharge_all_count > precharges_before && u_memory.mode_count == modes_before + 1,
          "sys_clk reset: precharge and initialisation again");
    register_read(8'h04, value);
    check(value[0] == 1'b1 && u_memory.late_refreshes == sys_resets && u_memory.long_rows <= sys_resets,
          $sformatf("sys_clk reset: contents-lost event, %0d late refreshes and %0d rows open past tRAS max for %0d resets",
                    u_memory.late_refreshes, u_memory.long_rows, sys_resets));
    errors_before = mismatches;
    host_read(23'h010000, 4000);
    check(mismatches == errors_before, "capture asked for in the first clock after the sys_clk reset");

    // statistics
    register_read(8'h1C, value);
    check(value != 0, $sformatf("refresh count register %0d", value));
    register_read(8'h04, value);
    check(value[4:1] == 4'b0000, $sformatf("no underflow or overflow events (%b)", value[4:1]));

    // the port FIFO reopening after a start, in both directions
    port_reopen_trials();


    // a start or stop pulse in every clock around a burst choice
    begin
      int offset;
      int lead;
      int unused_lead;
      bit covered [int];
      errors_before = mismatches;
      port_stop_trial(23'h400000, 60, offset, lead);
      for (int delay = lead - 5; delay <= lead + 5; delay++) begin
        port_stop_trial(23'h400000 + 23'((delay - lead + 6) * 1024), delay, offset, unused_lead);
        covered[offset] = 1'b1;
      end
      check(covered.exists(-3) && covered.exists(-2) && covered.exists(-1) && covered.exists(0) &&
            covered.exists(1) && covered.exists(2) && covered.exists(3),
            $sformatf("port stop in every clock from 3 before to 3 after the burst choice (lead %0d)", lead));
      covered.delete();
      core_stop_trial(23'h440000, 60, offset, lead);
      for (int delay = lead - 5; delay <= lead + 5; delay++) begin
        core_stop_trial(23'h440000 + 23'((delay - lead + 6) * 1024), delay, offset, unused_lead);
        covered[offset] = 1'b1;
      end
      check(covered.exists(-3) && covered.exists(-2) && covered.exists(-1) && covered.exists(0) &&
            covered.exists(1) && covered.exists(2) && covered.exists(3),
            $sformatf("core stop in every clock from 3 before to 3 after the burst choice (lead %0d)", lead));
      covered.delete();
      preload(23'h480000, 1024, 60);
      preload(23'h490000, 600, 61);
      for (int delay = 1; delay <= 14; delay++) begin
        port_restart_trial(23'h480000, 23'h490000, delay, offset);
        covered[offset] = 1'b1;
      end
      check(covered.exists(-3) && covered.exists(-2) && covered.exists(-1) && covered.exists(0) &&
            covered.exists(1) && covered.exists(2) && covered.exists(3),
            "port restart in every clock from 3 before to 3 after the burst choice");
      check(mismatches == errors_before && u_memory.violations == 0, "streams after every pulse");
    end

    // underflow and overflow events next to a statistics clear
    for (int shift = -2; shift <= 2; shift++)
      clear_with_port_events(shift);
    for (int shift = 0; shift <= 8; shift++)
      clear_with_core_underflow(shift);
    check(port_coincidences == 1 && core_coincidences >= 1,
          $sformatf("events in the clock of a clear: %0d port, %0d core", port_coincidences, core_coincidences));

    // ready flags after every start
    check(ready_holdoff_errors == 0 && port_starts > 0 && core_starts > 0,
          $sformatf("ready flags low in the two clocks after %0d port and %0d core starts, %0d errors",
                    port_starts, core_starts, ready_holdoff_errors));

    // the memory's own checks
    check(u_memory.violations == 0 && contention == 0 && u_memory.late_refreshes == sys_resets,
          $sformatf("memory model: %0d violations, %0d clocks of bus contention", u_memory.violations, contention));
    check(host_overruns == 0 && host_level_peak >= 62,
          $sformatf("host write FIFO never written full: %0d overruns, highest level %0d of 64",
                    host_overruns, host_level_peak));
    check(register_reads > 0 && latency_errors == 0,
          $sformatf("%0d register reads answered in clock %0d after the strobe, %0d early or late", register_reads,
                    shell_host_pkg::REG_READ_LATENCY, latency_errors));
    check(mismatches == 0, $sformatf("%0d data mismatches in all", mismatches));
    $finish;
  end

  // stop a hung run
  initial begin
    #20_000_000;
    $display("  core ready %b read active %b left %0d write active %b left %0d draining %b pending %b",
             core_ready, u_dut.core_read_active, core_read_left, u_dut.core_write_active, core_write_left,
             u_dut.core_draining, u_dut.core_pending);
    $display("  host read left %0d write left %0d active %b", host_read_left, host_write_left, u_dut.host_active);
    $display("  request valid %b up %b port active %b host up %b wr level %0d ctrl state %0d candidate %b client %0d",
             u_dut.request_valid, u_dut.host_up_sys, u_dut.port_active, host_up, u_dut.host_write_level,
             u_dut.u_ctrl.state, u_dut.burst_candidate, u_dut.burst_client);
    $display("FAIL  time-out");
    failed++;
    $finish;
  end

  final $display("%0d passed, %0d failed", passed, failed);

endmodule

// Board flight with a delay set at run time. Every edge is queued, because an intra-assignment delay
// in Verilator takes the value at the later time.
module board_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  real              delay_ns,
  output logic [WIDTH-1:0] z
);

  real              due [$];
  logic [WIDTH-1:0] level [$];
  event             pushed;

  initial z = '0;

  always @(a) begin
    due.push_back($realtime + delay_ns);
    level.push_back(a);
    -> pushed;
  end

  initial
    forever begin
      if (due.size() == 0)
        @(pushed);
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      z = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end

endmodule
