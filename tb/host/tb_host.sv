// Host port, register bus and sequencer testbench

module tb_host;

  import shell_host_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LOOP_DELAY = 5;
  localparam int PHASE_A    = 1;
  localparam int PHASE_B    = 2;

  // shell identifier, release 1.0
  localparam int unsigned SHELL_ID_VALUE = 32'h5348_0100;

  // clocks and resets
  logic usb_clk;
  logic core_clk = 1'b0;
  logic sys_clk  = 1'b0;
  logic usb_arst_n  = 1'b0;
  logic core_arst_n = 1'b0;
  logic sys_arst_n  = 1'b0;
  logic keep_arst_n = 1'b0;
  logic usb_rst_n;
  logic core_rst_n;
  logic sys_rst_n;
  logic sys_keep_rst_n;
  logic pll_locked = 1'b1;

  always #10173ps core_clk = ~core_clk;
  always #4069ps  sys_clk  = ~sys_clk;

  lib_reset_sync u_usb_reset  (.clk(usb_clk),  .arst_n(usb_arst_n),  .rst_n_out(usb_rst_n));
  lib_reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n_out(core_rst_n));
  lib_reset_sync u_sys_reset  (.clk(sys_clk),  .arst_n(sys_arst_n),  .rst_n_out(sys_rst_n));
  lib_reset_sync u_keep_reset (.clk(sys_clk),  .arst_n(keep_arst_n), .rst_n_out(sys_keep_rst_n));

  // sample framing of the clock unit, free running through sys_clk resets
  logic [1:0] sample_frame = 2'd0;

  always @(posedge sys_clk) sample_frame <= sample_frame + 2'd1;

  // bridge pins and host
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;

  usb_host_model #(.SEED(7)) u_host (
    .usb_clk (usb_clk), .usb_data (usb_data), .usb_be (usb_be), .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n), .usb_rd_n (usb_rd_n), .usb_wr_n (usb_wr_n), .usb_oe_n (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  // pins to packet engine
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_ready;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_ready;

  shell_usb_fifo u_fifo (
    .usb_clk (usb_clk), .usb_rst_n (usb_rst_n),
    .usb_data (usb_data), .usb_be (usb_be), .usb_rxf_n (usb_rxf_n), .usb_txe_n (usb_txe_n),
    .usb_rd_n (usb_rd_n), .usb_wr_n (usb_wr_n), .usb_oe_n (usb_oe_n), .usb_siwu_n (usb_siwu_n),
    .rx_valid (rx_valid), .rx_data (rx_data), .rx_ready (rx_ready),
    .tx_valid (tx_valid), .tx_data (tx_data), .tx_ready (tx_ready)
  );

  // APB
  logic [15:0] paddr;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic        psel_core;
  logic        psel_regs;
  logic        psel_trace;
  logic        psel_root;
  logic [31:0] prdata_core;
  logic        pready_core;
  logic        pslverr_core;
  logic [31:0] prdata_regs;
  logic        pready_regs;
  logic        pslverr_regs;
  logic [31:0] prdata_trace;
  logic        pready_trace;
  logic        pslverr_trace;
  logic [31:0] prdata_root;
  logic        pready_root;
  logic        pslverr_root;

  // memory host clients
  logic        mem_a_req_valid;
  logic        mem_a_req_ready;
  logic        mem_b_req_valid;
  logic        mem_b_req_ready;
  logic        mem_req_write;
  logic [22:0] mem_req_address;
  logic [23:0] mem_req_length;
  logic        mem_a_wr_valid;
  logic        mem_a_wr_ready;
  logic        mem_b_wr_valid;
  logic        mem_b_wr_ready;
  logic [31:0] mem_wr_data;
  logic        mem_a_rd_valid;
  logic [31:0] mem_a_rd_data;
  logic        mem_a_rd_ready;
  logic        mem_b_rd_valid;
  logic [31:0] mem_b_rd_data;
  logic        mem_b_rd_ready;
  logic        mem_a_up;
  logic        mem_b_up;

  // trace read port
  logic        trace_stopped;
  logic [14:0] trace_count;
  logic        trace_rd_en;
  logic [13:0] trace_rd_index;
  logic [35:0] trace_rd_data;

  shell_host u_port (
    .usb_clk (usb_clk), .usb_rst_n (usb_rst_n), .core_clk (core_clk), .core_rst_n (core_rst_n),
    .rx_valid (rx_valid), .rx_data (rx_data), .rx_ready (rx_ready),
    .tx_valid (tx_valid), .tx_data (tx_data), .tx_ready (tx_ready),
    .apb_paddr (paddr), .apb_penable (penable), .apb_pwrite (pwrite), .apb_pwdata (pwdata),
    .apb_psel_core (psel_core), .apb_psel_regs (psel_regs), .apb_psel_trace (psel_trace),
    .apb_psel_root (psel_root),
    .apb_prdata_core (prdata_core), .apb_pready_core (pready_core), .apb_pslverr_core (pslverr_core),
    .apb_prdata_regs (prdata_regs), .apb_pready_regs (pready_regs), .apb_pslverr_regs (pslverr_regs),
    .apb_prdata_trace (prdata_trace), .apb_pready_trace (pready_trace), .apb_pslverr_trace (pslverr_trace),
    .apb_prdata_root (prdata_root), .apb_pready_root (pready_root), .apb_pslverr_root (pslverr_root),
    .mem_a_req_valid (mem_a_req_valid), .mem_a_req_ready (mem_a_req_ready),
    .mem_b_req_valid (mem_b_req_valid), .mem_b_req_ready (mem_b_req_ready),
    .mem_req_write (mem_req_write), .mem_req_address (mem_req_address), .mem_req_length (mem_req_length),
    .mem_a_wr_valid (mem_a_wr_valid), .mem_a_wr_ready (mem_a_wr_ready),
    .mem_b_wr_valid (mem_b_wr_valid), .mem_b_wr_ready (mem_b_wr_ready), .mem_wr_data (mem_wr_data),
    .mem_a_rd_valid (mem_a_rd_valid), .mem_a_rd_data (mem_a_rd_data), .mem_a_rd_ready (mem_a_rd_ready),
    .mem_b_rd_valid (mem_b_rd_valid), .mem_b_rd_data (mem_b_rd_data), .mem_b_rd_ready (mem_b_rd_ready),
    .mem_a_up (mem_a_up), .mem_b_up (mem_b_up),
    .trace_stopped (trace_stopped), .trace_count (trace_count), .trace_rd_en (trace_rd_en),
    .trace_rd_index (trace_rd_index), .trace_rd_data (trace_rd_data)
  );

  // sequencer registers
  logic        seq_modulate;
  logic        seq_arm;
  logic        seq_cancel;
  logic        seq_abort_cmd;
  logic [6:0]  burst_slots;
  logic [9:0]  capture_offset;
  logic [EVENT_BITS-1:0] seq_events;
  seq_figures_t seq_figures;
  logic        reg_read;
  logic        reg_write;
  logic [4:0]  reg_select;
  logic [7:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] unit_rdata [5];

  shell_regs u_regs (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .sys_clk (sys_clk), .sys_rst_n (sys_rst_n),
    .apb_paddr (paddr[11:0]), .apb_psel (psel_regs), .apb_penable (penable), .apb_pwrite (pwrite),
    .apb_pwdata (pwdata), .apb_prdata (prdata_regs), .apb_pready (pready_regs), .apb_pslverr (pslverr_regs),
    .seq_modulate (seq_modulate), .seq_arm (seq_arm), .seq_cancel (seq_cancel), .seq_abort (seq_abort_cmd),
    .burst_slots (burst_slots), .capture_offset (capture_offset),
    .seq_events (seq_events), .seq_figures (seq_figures),
    .reg_read (reg_read), .reg_write (reg_write), .reg_select (reg_select), .reg_offset (reg_offset),
    .reg_wdata (reg_wdata),
    .reg_rdata_port_a (unit_rdata[0]), .reg_rdata_port_b (unit_rdata[1]), .reg_rdata_mem_a (unit_rdata[2]),
    .reg_rdata_mem_b (unit_rdata[3]), .reg_rdata_clocks (unit_rdata[4])
  );

  // Stand-ins of the five local bus units. A plusarg can plant a wrong answer latency in them, which the
  // bus monitor and the register checks must catch.
  int unit_latency = REG_READ_LATENCY;

  initial void'($value$plusargs("unit_latency=%d", unit_latency));

  for (genvar unit = 0; unit < 5; unit++) begin : g_unit
    tb_host_unit #(.UNIT(unit)) u_unit (
      .sys_clk (sys_clk), .sys_rst_n (sys_rst_n), .latency (unit_latency), .reg_select (reg_select[unit]),
      .reg_read (reg_read), .reg_write (reg_write), .reg_offset (reg_offset), .reg_wdata (reg_wdata),
      .reg_rdata (unit_rdata[unit])
    );
  end

  function automatic logic [31:0] unit_word(input int unit, input logic [7:0] offset);
    return {8'(unit + 1), 16'h5A5A, offset};
  endfunction

  // Local bus monitor. Every strobe lasts one clock and selects one unit, a unit's word changes only
  // in the clock REG_READ_LATENCY after a read strobe to it and is then the word read, and the shell
  // offers that word to the crossing two clocks later.
  localparam int RESPONSE_CLOCKS = REG_READ_LATENCY + 2;
  localparam int STROBE_SPACING  = REG_READ_LATENCY + 4;

  int unsigned bus_clock = 0;
  int          bus_reads = 0;
  int          bus_errors = 0;
  logic [31:0] shadow [5];
  logic [31:0] previous_rdata [5];
  int unsigned strobe_clock = 0;
  bit          strobe_seen = 1'b0;
  logic        previous_response = 1'b0;
  bit          read_open = 1'b0;
  int unsigned read_clock;
  int          read_unit;
  logic [31:0] read_word;

  task automatic bus_error(input string what);
    bus_errors++;
    if (bus_errors <= 10) $display("[tb_host] %0t local bus error: %s", $time, what);
  endtask

  always @(posedge sys_clk) begin
    bus_clock <= bus_clock + 1;
    if (!sys_rst_n) begin
      for (int unit = 0; unit < 5; unit++) shadow[unit] = {8'(unit + 1), 24'h0};
      read_open   = 1'b0;
      strobe_seen = 1'b0;
    end else begin
      if (reg_read || reg_write) begin
        if (!$onehot(reg_select) || (reg_read && reg_write) ||
            (strobe_seen && bus_clock - strobe_clock < STROBE_SPACING))
          bus_error($sformatf("strobe read %b write %b select %05b, %0d clocks after the last", reg_read,
                              reg_write, reg_select, bus_clock - strobe_clock));
        if (reg_read && read_open)
          bus_error("read strobe before the shell answered the last read");
        strobe_seen  = 1'b1;
        strobe_clock = bus_clock;
      end
      for (int unit = 0; unit < 5; unit++) begin
        if (read_open && read_unit == unit && bus_clock == read_clock + REG_READ_LATENCY) begin
          if (unit_rdata[unit] !== read_word)
            bus_error($sformatf("unit %0d answered %08h, expected %08h", unit, unit_rdata[unit], read_word));
        end else if (unit_rdata[unit] !== previous_rdata[unit]) begin
          bus_error($sformatf("unit %0d word changed to %08h outside its answer clock", unit, unit_rdata[unit]));
        end
      end
      if (u_regs.response_valid && !previous_response && read_open) begin
        if (bus_clock != read_clock + RESPONSE_CLOCKS || u_regs.response_sys !== read_word)
          bus_error($sformatf("shell offered %08h %0d clocks after the strobe, expected %08h after %0d",
                              u_regs.response_sys, bus_clock - read_clock, read_word, RESPONSE_CLOCKS));
        read_open = 1'b0;
      end
      if (reg_read && $onehot(reg_select)) begin
        read_open  = 1'b1;
        read_clock = bus_clock;
        read_unit  = $clog2(reg_select);
        read_word  = reg_offset == 8'h00 ? shadow[read_unit] : unit_word(read_unit, reg_offset);
        bus_reads++;
      end
      if (reg_write && $onehot(reg_select) && reg_offset == 8'h00)
        shadow[$clog2(reg_select)] = reg_wdata;
    end
    previous_response = u_regs.response_valid;
    for (int unit = 0; unit < 5; unit++) previous_rdata[unit] = unit_rdata[unit];
  end

  // core glue and stand-in
  logic        root_ce;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_step;
  logic [6:0]  cmd_slots;
  logic        core_abort;
  logic        core_busy;
  logic        core_done;
  logic [1:0]  core_step;
  logic        fusion_idle;
  logic        in_a_rd;
  logic [31:0] in_a_data;
  logic        in_b_rd;
  logic [31:0] in_b_data;
  logic        out_wr;
  logic [31:0] out_data;
  logic [35:0] probe;
  logic        seq_cmd_valid;
  logic        seq_cmd_ready;
  logic [1:0]  seq_cmd_step;
  logic [6:0]  seq_cmd_slots;
  logic        seq_abort_request;
  logic        seq_done;
  logic [31:0] seq_done_stalls;
  logic        seq_core_busy;
  logic        seq_abort_seen;
  logic        seq_core_up;
  logic        mem_a_core_rd_empty;
  logic        mem_a_core_rd_low;
  logic [31:0] mem_a_core_rd_data;
  logic        mem_a_core_rd_pop;
  logic        mem_b_core_rd_empty;
  logic        mem_b_core_rd_low;
  logic [31:0] mem_b_core_rd_data;
  logic        mem_b_core_rd_pop;
  logic        mem_a_core_wr_full;
  logic        mem_a_core_wr_high;
  logic        mem_a_core_wr_push;
  logic        mem_b_core_wr_full;
  logic        mem_b_core_wr_high;
  logic        mem_b_core_wr_push;
  logic [31:0] mem_core_wr_data;
  logic        event_command;
  logic        event_done;
  logic        event_stall;

  shell_root_ce u_root (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .sys_clk (sys_clk), .sys_rst_n (sys_rst_n),
    .pll_locked (pll_locked),
    .seq_cmd_valid (seq_cmd_valid), .seq_cmd_ready (seq_cmd_ready), .seq_cmd_step (seq_cmd_step),
    .seq_cmd_slots (seq_cmd_slots), .seq_abort (seq_abort_request), .seq_done (seq_done),
    .seq_done_stalls (seq_done_stalls), .seq_core_busy (seq_core_busy), .seq_abort_seen (seq_abort_seen),
    .seq_core_up (seq_core_up),
    .root_ce (root_ce), .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_step (cmd_step),
    .cmd_slots (cmd_slots), .core_abort (core_abort), .busy (core_busy), .done (core_done),
    .step (core_step), .in_a_rd (in_a_rd), .in_a_data (in_a_data), .in_b_rd (in_b_rd),
    .in_b_data (in_b_data), .out_wr (out_wr), .out_data (out_data),
    .mem_a_core_rd_empty (mem_a_core_rd_empty), .mem_a_core_rd_low (mem_a_core_rd_low),
    .mem_a_core_rd_data (mem_a_core_rd_data),
    .mem_a_core_rd_pop (mem_a_core_rd_pop),
    .mem_b_core_rd_empty (mem_b_core_rd_empty), .mem_b_core_rd_low (mem_b_core_rd_low),
    .mem_b_core_rd_data (mem_b_core_rd_data),
    .mem_b_core_rd_pop (mem_b_core_rd_pop),
    .mem_a_core_wr_high (mem_a_core_wr_high), .mem_a_core_wr_push (mem_a_core_wr_push),
    .mem_b_core_wr_high (mem_b_core_wr_high), .mem_b_core_wr_push (mem_b_core_wr_push),
    .mem_core_wr_data (mem_core_wr_data),
    .event_command (event_command), .event_done (event_done), .event_stall (event_stall),
    .apb_paddr (paddr[7:0]), .apb_psel (psel_root), .apb_penable (penable), .apb_pwrite (pwrite),
    .apb_pwdata (pwdata), .apb_prdata (prdata_root), .apb_pready (pready_root), .apb_pslverr (pslverr_root)
  );

  tb_host_core u_core (
    .clk (core_clk), .rst_n (core_rst_n), .root_ce (root_ce),
    .apb_paddr (paddr[11:0]), .apb_psel (psel_core), .apb_penable (penable), .apb_pwrite (pwrite),
    .apb_pwdata (pwdata), .apb_prdata (prdata_core), .apb_pready (pready_core), .apb_pslverr (pslverr_core),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_step (cmd_step), .cmd_slots (cmd_slots),
    .abort (core_abort), .busy (core_busy), .done (core_done), .step (core_step), .fusion_idle (fusion_idle),
    .in_a_rd (in_a_rd), .in_a_data (in_a_data), .in_b_rd (in_b_rd), .in_b_data (in_b_data),
    .out_wr (out_wr), .out_data (out_data), .probe (probe)
  );

  shell_trace u_trace (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .probe (probe), .root_ce (root_ce),
    .event_command (event_command), .event_done (event_done), .event_abort (core_abort),
    .event_stall (event_stall),
    .apb_paddr (paddr[7:0]), .apb_psel (psel_trace), .apb_penable (penable), .apb_pwrite (pwrite),
    .apb_pwdata (pwdata), .apb_prdata (prdata_trace), .apb_pready (pready_trace), .apb_pslverr (pslverr_trace),
    .usb_clk (usb_clk), .usb_rst_n (usb_rst_n), .usb_stopped (trace_stopped), .usb_count (trace_count),
    .usb_rd_en (trace_rd_en), .usb_rd_index (trace_rd_index), .usb_rd_data (trace_rd_data)
  );

  // sequencer and the stand-ins of ports and memories
  logic        tx_strobe;
  logic [31:0] tx_data_a;
  logic [31:0] tx_data_b;
  logic        rx_valid_a;
  logic [31:0] rx_data_a;
  logic        rx_valid_b;
  logic [31:0] rx_data_b;
  logic        rx_aligned_a = 1'b1;
  logic        rx_aligned_b = 1'b1;
  logic        rx_fifo_error_a = 1'b0;
  logic        rx_fifo_error_b = 1'b0;
  logic        rx_frame_error_a = 1'b0;
  logic        rx_frame_error_b = 1'b0;
  logic        rx_clock_lost_a = 1'b0;
  logic        rx_clock_lost_b = 1'b0;

  logic        mem_a_port_start;
  logic        mem_a_port_write;
  logic [22:0] mem_a_port_address;
  logic [23:0] mem_a_port_length;
  logic        mem_a_port_stop;
  logic        mem_a_port_ready;
  logic        mem_a_port_rd_valid;
  logic [31:0] mem_a_port_rd_data;
  logic        mem_a_port_rd_pop;
  logic        mem_a_core_start;
  logic [22:0] mem_a_core_read_address;
  logic [23:0] mem_a_core_read_length;
  logic [22:0] mem_a_core_write_address;
  logic        mem_a_core_write_enable;
  logic        mem_a_core_stop;
  logic        mem_a_core_ready;
  logic        mem_b_port_start;
  logic        mem_b_port_write;
  logic [22:0] mem_b_port_address;
  logic [23:0] mem_b_port_length;
  logic        mem_b_port_stop;
  logic        mem_b_port_ready;
  logic        mem_b_port_wr_push;
  logic [31:0] mem_b_port_wr_data;
  logic        mem_b_port_wr_full;
  logic        mem_b_core_start;
  logic [22:0] mem_b_core_read_address;
  logic [23:0] mem_b_core_read_length;
  logic [22:0] mem_b_core_write_address;
  logic        mem_b_core_write_enable;
  logic        mem_b_core_stop;
  logic        mem_b_core_ready;

  shell_sequencer u_seq (
    .sys_clk (sys_clk), .sys_rst_n (sys_rst_n), .sys_keep_rst_n (sys_keep_rst_n), .pll_locked (pll_locked),
    .sample_frame (sample_frame), .cmd_modulate (seq_modulate), .cmd_arm (seq_arm), .cmd_cancel (seq_cancel), .cmd_abort (seq_abort_cmd),
    .burst_slots (burst_slots), .capture_offset (capture_offset), .events (seq_events), .figures (seq_figures),
    .core_cmd_valid (seq_cmd_valid), .core_cmd_ready (seq_cmd_ready), .core_cmd_step (seq_cmd_step),
    .core_cmd_slots (seq_cmd_slots), .core_abort_request (seq_abort_request), .core_done (seq_done),
    .core_done_stalls (seq_done_stalls), .core_busy (seq_core_busy), .core_abort_seen (seq_abort_seen),
    .core_up (seq_core_up),
    .tx_strobe (tx_strobe), .tx_data_a (tx_data_a), .tx_data_b (tx_data_b),
    .rx_valid_a (rx_valid_a), .rx_data_a (rx_data_a), .rx_aligned_a (rx_aligned_a),
    .rx_fifo_error_a (rx_fifo_error_a), .rx_frame_error_a (rx_frame_error_a),
    .rx_clock_lost_a (rx_clock_lost_a), .rx_figure_a (32'h0000_0A11), .rx_read_delay_a (2'd1),
    .rx_valid_b (rx_valid_b), .rx_data_b (rx_data_b), .rx_aligned_b (rx_aligned_b),
    .rx_fifo_error_b (rx_fifo_error_b), .rx_frame_error_b (rx_frame_error_b),
    .rx_clock_lost_b (rx_clock_lost_b), .rx_figure_b (32'h0000_0B22), .rx_read_delay_b (2'd2),
    .mem_a_port_start (mem_a_port_start), .mem_a_port_write (mem_a_port_write),
    .mem_a_port_address (mem_a_port_address), .mem_a_port_length (mem_a_port_length),
    .mem_a_port_stop (mem_a_port_stop), .mem_a_port_ready (mem_a_port_ready),
    .mem_a_port_rd_valid (mem_a_port_rd_valid), .mem_a_port_rd_data (mem_a_port_rd_data),
    .mem_a_port_rd_pop (mem_a_port_rd_pop),
    .mem_a_core_start (mem_a_core_start), .mem_a_core_read_address (mem_a_core_read_address),
    .mem_a_core_read_length (mem_a_core_read_length), .mem_a_core_write_address (mem_a_core_write_address),
    .mem_a_core_write_enable (mem_a_core_write_enable), .mem_a_core_stop (mem_a_core_stop),
    .mem_a_core_ready (mem_a_core_ready),
    .mem_b_port_start (mem_b_port_start), .mem_b_port_write (mem_b_port_write),
    .mem_b_port_address (mem_b_port_address), .mem_b_port_length (mem_b_port_length),
    .mem_b_port_stop (mem_b_port_stop), .mem_b_port_ready (mem_b_port_ready),
    .mem_b_port_wr_push (mem_b_port_wr_push), .mem_b_port_wr_data (mem_b_port_wr_data),
    .mem_b_port_wr_full (mem_b_port_wr_full),
    .mem_b_core_start (mem_b_core_start), .mem_b_core_read_address (mem_b_core_read_address),
    .mem_b_core_read_length (mem_b_core_read_length), .mem_b_core_write_address (mem_b_core_write_address),
    .mem_b_core_write_enable (mem_b_core_write_enable), .mem_b_core_stop (mem_b_core_stop),
    .mem_b_core_ready (mem_b_core_ready)
  );

  logic [31:0] unused_port_rd_data;
  logic        unused_port_rd_valid;

  tb_host_memory #(.ID(1)) u_mem_a (
    .usb_clk (usb_clk), .usb_rst_n (usb_rst_n), .sys_clk (sys_clk), .sys_rst_n (sys_rst_n), .core_clk (core_clk),
    .req_valid (mem_a_req_valid), .req_ready (mem_a_req_ready), .req_write (mem_req_write),
    .req_address (mem_req_address), .req_length (mem_req_length),
    .wr_valid (mem_a_wr_valid), .wr_ready (mem_a_wr_ready), .wr_data (mem_wr_data),
    .rd_valid (mem_a_rd_valid), .rd_data (mem_a_rd_data), .rd_ready (mem_a_rd_ready), .up (mem_a_up),
    .port_start (mem_a_port_start), .port_write (mem_a_port_write), .port_address (mem_a_port_address),
    .port_length (mem_a_port_length), .port_stop (mem_a_port_stop), .port_ready (mem_a_port_ready),
    .port_rd_valid (mem_a_port_rd_valid), .port_rd_data (mem_a_port_rd_data), .port_rd_pop (mem_a_port_rd_pop),
    .port_wr_push (1'b0), .port_wr_data (32'd0), .port_wr_full (),
    .core_start (mem_a_core_start), .core_read_address (mem_a_core_read_address),
    .core_read_length (mem_a_core_read_length), .core_write_address (mem_a_core_write_address),
    .core_write_enable (mem_a_core_write_enable), .core_stop (mem_a_core_stop), .core_ready (mem_a_core_ready),
    .core_rd_empty (mem_a_core_rd_empty), .core_rd_low (mem_a_core_rd_low),
    .core_rd_data (mem_a_core_rd_data), .core_rd_pop (mem_a_core_rd_pop),
    .core_wr_full (mem_a_core_wr_full), .core_wr_high (mem_a_core_wr_high), .core_wr_push (mem_a_core_wr_push), .core_wr_data (mem_core_wr_data)
  );

  tb_host_memory #(.ID(2)) u_mem_b (
    .usb_clk (usb_clk), .usb_rst_n (usb_rst_n), .sys_clk (sys_clk), .sys_rst_n (sys_rst_n), .core_clk (core_clk),
    .req_valid (mem_b_req_valid), .req_ready (mem_b_req_ready), .req_write (mem_req_write),
    .req_address (mem_req_address), .req_length (mem_req_length),
    .wr_valid (mem_b_wr_valid), .wr_ready (mem_b_wr_ready), .wr_data (mem_wr_data),
    .rd_valid (mem_b_rd_valid), .rd_data (mem_b_rd_data), .rd_ready (mem_b_rd_ready), .up (mem_b_up),
    .port_start (mem_b_port_start), .port_write (mem_b_port_write), .port_address (mem_b_port_address),
    .port_length (mem_b_port_length), .port_stop (mem_b_port_stop), .port_ready (mem_b_port_ready),
    .port_rd_valid (unused_port_rd_valid), .port_rd_data (unused_port_rd_data), .port_rd_pop (1'b0),
    .port_wr_push (mem_b_port_wr_push), .port_wr_data (mem_b_port_wr_data), .port_wr_full (mem_b_port_wr_full),
    .core_start (mem_b_core_start), .core_read_address (mem_b_core_read_address),
    .core_read_length (mem_b_core_read_length), .core_write_address (mem_b_core_write_address),
    .core_write_enable (mem_b_core_write_enable), .core_stop (mem_b_core_stop), .core_ready (mem_b_core_ready),
    .core_rd_empty (mem_b_core_rd_empty), .core_rd_low (mem_b_core_rd_low),
    .core_rd_data (mem_b_core_rd_data), .core_rd_pop (mem_b_core_rd_pop),
    .core_wr_full (mem_b_core_wr_full), .core_wr_high (mem_b_core_wr_high), .core_wr_push (mem_b_core_wr_push), .core_wr_data (mem_core_wr_data)
  );

  // converter port stand-in: loop each transmit sample back LOOP_DELAY samples later
  logic [31:0] history_a [$];
  logic [31:0] history_b [$];
  int          port_cycle = 0;
  bit          port_quiet = 1'b0;

  always @(posedge sys_clk) begin
    port_cycle <= port_cycle + 1;
    if (tx_strobe) begin
      history_a.push_back(tx_data_a);
      history_b.push_back(tx_data_b);
      if (history_a.size() > 64) void'(history_a.pop_front());
      if (history_b.size() > 64) void'(history_b.pop_front());
    end
    rx_data_a <= history_a.size() > LOOP_DELAY ? history_a[history_a.size() - 1 - LOOP_DELAY] ^ 32'h0F0F_0F0F : 32'h0;
    rx_data_b <= history_b.size() > LOOP_DELAY ? history_b[history_b.size() - 1 - LOOP_DELAY] ^ 32'hF0F0_F0F0 : 32'h0;
  end

  assign rx_valid_a = port_cycle % 4 == PHASE_A && rx_aligned_a && !port_quiet;
  assign rx_valid_b = port_cycle % 4 == PHASE_B && rx_aligned_b && !port_quiet;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[tb_host] %0t pass: %s", $time, what);
    end else begin
      failed++;
      $display("[tb_host] %0t FAIL: %s", $time, what);
    end
  endtask

  // the FPGA never drives the bus while the bridge may
  int contention = 0;

  always @(posedge usb_clk)
    if (!u_fifo.g_data_pin[0].data_release && !usb_oe_n)
      contention++;

  // register helpers
  int unsigned tag = 0;

  task automatic write_register(input int unsigned address, input int unsigned value,
                                output int unsigned status);
    int unsigned items;
    int unsigned data [$];
    data.push_back(value);
    tag++;
    u_host.reg_write(address, data, tag, status, items);
  endtask

  task automatic read_register(input int unsigned address, output int unsigned value,
                               output int unsigned status);
    int unsigned items;
    int unsigned data [$];
    tag++;
    u_host.reg_read(address, 1, tag, data, status, items);
    value = data.size() != 0 ? data[0] : 32'hDEAD_BEEF;
  endtask

  task automatic wait_state(input seq_state_t target, input int limit_us, output bit reached);
    int unsigned value;
    int unsigned status;
    reached = 1'b0;
    for (int i = 0; i < limit_us * 2 && !reached; i++) begin
      read_register(32'h1008, value, status);
      reached = status == ST_OK && value[3:0] == target;
      if (!reached) #500ns;
    end
  endtask

  // Raise the abort strobe for one clock, lead clocks before the capture complete reaches REPLAY.
  // The capture complete is predicted from its register input a clock ahead.
  task automatic abort_at_capture_complete(input int lead);
    do @(negedge sys_clk);
    while (!(u_seq.state == SEQ_REPLAY && u_seq.capture_on && !u_seq.open_a && !u_seq.open_b &&
             u_seq.empty_a && u_seq.empty_b && !u_seq.capture_complete));
    if (lead == 0)
      @(negedge sys_clk);
    force seq_abort_cmd = 1'b1;
    @(negedge sys_clk);

    // Hold the strobe low for a clock before the release, because a released variable keeps the
    // forced value until its driver next assigns it.
    force seq_abort_cmd = 1'b0;
    @(negedge sys_clk);
    release seq_abort_cmd;
    check(u_seq.state == SEQ_HEADER, "abort strobe placed next to the capture complete");
  endtask

  task automatic command(input int unsigned bits);
    int unsigned status;
    write_register(32'h1004, bits, status);
  endtask

  // state reached and recorded by the sequencer itself
  function automatic bit in_state(input seq_state_t target);
    return u_seq.state == target;
  endfunction

  int unsigned header [$];
  int unsigned samples [$];
  int unsigned capture [$];

  task automatic read_header();
    int unsigned status;
    int unsigned items;
    tag++;
    u_host.mem_read(1'b1, 32'h7FFC00, 16, tag, header, status, items);
  endtask

  // offset of the captured port A stream against the replayed samples
  task automatic capture_offset_of(output int offset_a, output int offset_b);
    int unsigned status;
    int unsigned items;
    offset_a = -1;
    offset_b = -1;
    tag++;
    u_host.mem_read(1'b0, 32'h200000, 2 * 2048, tag, samples, status, items);
    tag++;
    u_host.mem_read(1'b1, 32'h000000, 2 * 64, tag, capture, status, items);
    for (int n = 0; n < 2000 && offset_a < 0; n++)
      if (samples[2 * n] == (capture[0] ^ 32'h0F0F_0F0F)) offset_a = n;
    for (int n = 0; n < 2000 && offset_b < 0; n++)
      if (samples[2 * n + 1] == (capture[1] ^ 32'hF0F0_F0F0)) offset_b = n;
  endtask

  task automatic capture_consistent(input int offset_a, input int offset_b, output bit ok);
    ok = offset_a >= 0 && offset_b >= 0;
    for (int c = 0; c < 64 && ok; c++)
      ok = samples[2 * (c + offset_a)] == (capture[2 * c] ^ 32'h0F0F_0F0F) &&
           samples[2 * (c + offset_b) + 1] == (capture[2 * c + 1] ^ 32'hF0F0_F0F0);
  endtask

  // test program
  int unsigned value;
  int unsigned status;
  int unsigned items;
  int unsigned data [$];
  int unsigned readback [$];
  logic [35:0] entries [$];
  bit          reached;
  bit          ok;
  int          offset_a;
  int          offset_b;
  int          first_offset;
  int          commands_before;
  int          aborts_before;
  int unsigned cause;

  initial begin
    $display("[tb_host] reset");
    #200ns;
    usb_arst_n  = 1'b1;
    core_arst_n = 1'b1;
    sys_arst_n  = 1'b1;
    keep_arst_n = 1'b1;
    #2us;
    u_host.checking = 1'b1;

    // register packets on every block
    $display("[tb_host] register packets");
    read_register(32'h0000, value, status);
    check(status == ST_OK && value == 32'h5C1C_0001, "core identifier read");
    read_register(32'h1000, value, status);
    check(status == ST_OK && value == SHELL_ID_VALUE, "shell identifier read across sys_clk");
    data = {32'h11, 32'h22, 32'h33, 32'h44};
    tag++;
    u_host.reg_write(32'h0010, data, tag, status, items);
    check(status == ST_OK && items == 4, "four-register write packet");
    tag++;
    u_host.reg_read(32'h0010, 4, tag, readback, status, items);
    check(status == ST_OK && items == 4 && readback == data, "four-register read packet returns the writes");

    // every local bus unit: reset word, fixed words in one packet, one write applied once
    for (int unit = 0; unit < 5; unit++) begin
      int unsigned base;
      int          writes_before;
      base = 32'h1100 + 32'(unit) * 32'h100;
      read_register(base, value, status);
      check(status == ST_OK && value == {8'(unit + 1), 24'h0},
            $sformatf("unit %0d scratch reset word %08h", unit, value));
      tag++;
      u_host.reg_read(base + 4, 3, tag, readback, status, items);
      check(status == ST_OK && readback.size() == 3 && readback[0] == unit_word(unit, 8'h04) &&
            readback[1] == unit_word(unit, 8'h08) && readback[2] == unit_word(unit, 8'h0C),
            $sformatf("unit %0d fixed words 04 to 0C in one packet", unit));
      writes_before = g_unit[0].u_unit.writes + g_unit[1].u_unit.writes + g_unit[2].u_unit.writes +
                      g_unit[3].u_unit.writes + g_unit[4].u_unit.writes;
      write_register(base, 32'hCAFE_F000 + 32'(unit), status);
      read_register(base, value, status);
      check(status == ST_OK && value == 32'hCAFE_F000 + 32'(unit) &&
            g_unit[0].u_unit.writes + g_unit[1].u_unit.writes + g_unit[2].u_unit.writes +
            g_unit[3].u_unit.writes + g_unit[4].u_unit.writes == writes_before + 1,
            $sformatf("unit %0d write strobed once and read back", unit));
    end
    read_register(32'h2008, value, status);
    check(status == ST_OK && value == 6144, "trace pre-trigger depth reset value");
    read_register(32'h2100, value, status);
    check(status == ST_OK && value[2] == 1'b1, "root status shows sys_clk up");

    // errors and refused packets
    $display("[tb_host] bad packets");
    read_register(32'h3000, value, status);
    check(status == ST_SLAVE_ERROR && value == 0, "unmapped address ends with a slave error");
    read_register(32'h1600, value, status);
    check(status == ST_SLAVE_ERROR, "hole in the shell block ends with a slave error");
    read_register(32'h0800, value, status);
    check(status == ST_SLAVE_ERROR, "PSLVERR of the core is reported");
    u_host.bad_header(32'h7700_1234, status);
    check(status == ST_BAD_OPCODE, "unknown opcode is answered with BAD_OPCODE");
    data = {32'h1, 32'h2};
    tag++;
    u_host.reg_write(32'h0012, data, tag, status, items);
    check(status == ST_BAD_ARGUMENT && items == 0, "unaligned register write refused");
    read_register(32'h0014, value, status);
    check(status == ST_OK && value == 32'h22, "refused write dropped its data words");
    tag++;
    u_host.mem_read(1'b0, 32'h7FFFFF, 2, tag, readback, status, items);
    check(status == ST_BAD_ARGUMENT && readback.size() == 0, "memory read past the end refused");
    tag++;
    u_host.mem_read(1'b0, 32'h0, 0, tag, readback, status, items);
    check(status == ST_BAD_ARGUMENT, "memory read of length zero refused");

    // memory packets with back-pressure on both directions
    $display("[tb_host] memory packets under back-pressure");
    u_host.throttle_tx = 1'b1;
    u_host.throttle_rx = 1'b1;
    u_mem_a.throttle   = 1'b1;
    u_mem_b.throttle   = 1'b1;
    data.delete();
    for (int i = 0; i < 1500; i++) data.push_back(32'h7000_0000 + 32'(i * 3));
    tag++;
    u_host.mem_write(1'b0, 32'h000000, data, tag, status, items);
    check(status == ST_OK && items == 1500, "1,500-word write to SDRAM A");
    tag++;
    u_host.mem_read(1'b0, 32'h000000, 1500, tag, readback, status, items);
    check(status == ST_OK && readback == data, "1,500-word read of SDRAM A matches");
    data = {32'hB0000001, 32'hB0000002, 32'hB0000003};
    tag++;
    u_host.mem_write(1'b1, 32'h123456, data, tag, status, items);
    tag++;
    u_host.mem_read(1'b1, 32'h123456, 3, tag, readback, status, items);
    check(status == ST_OK && readback == data, "SDRAM B write and read");
    tag++;
    u_host.reg_read(32'h0010, 16, tag, readback, status, items);
    check(status == ST_OK && readback.size() == 16 && readback[3] == 32'h44, "register burst under back-pressure");

    // trace: trigger on a probe match and read around the trigger
    $display("[tb_host] trace capture");
    write_register(32'h2008, 100, status);
    write_register(32'h200C, 32'h0000_00FF, status);
    write_register(32'h2014, 32'h0000_0000, status);
    write_register(32'h2004, 32'h1, status);
    write_register(32'h2000, 32'h1, status);
    tag++;
    u_host.trace_read(0, 4, 1, tag, entries, status, items);
    check(status == ST_TRACE_BUSY && entries.size() == 4 && entries[0] == 0, "trace read while armed is refused");
    #400us;
    read_register(32'h201C, value, status);
    check(value[1:0] == 2'd0 && value[4], "trace stopped after its trigger");
    read_register(32'h2020, value, status);
    check(value == 12288, "trace holds 12,288 entries");
    read_register(32'h2024, value, status);
    check(value == 100, "trigger entry follows the pre-trigger depth");
    tag++;
    u_host.trace_read(95, 10, 1, tag, entries, status, items);
    ok = status == ST_OK && entries.size() == 10;
    for (int i = 1; i < 10 && ok; i++) ok = entries[i][31:0] == entries[i - 1][31:0] + 1;
    check(ok && entries[5][7:0] == 8'h00 && entries[0][35:32] == 4'hA, "trace entries around the trigger");
    read_register(32'h2028, value, status);
    check(entries.size() == 10 && value == entries[5][31:0], "trigger time stamp matches the trigger entry");
    tag++;
    u_host.trace_read(12280, 20, 0, tag, entries, status, items);
    check(status == ST_BAD_ARGUMENT, "trace read past the capture refused");

    // burst with register writes in every step
    $display("[tb_host] burst with shadowed settings");
    write_register(32'h1010, 1, status);
    write_register(32'h1014, 12, status);
    write_register(32'h100C, 32'h3FF, status);
    commands_before = u_core.commands;
    command(32'h1);
    write_register(32'h1010, 2, status);
    write_register(32'h1014, 18, status);
    wait_state(SEQ_READY, 2000, reached);
    check(reached && u_core.commands == commands_before + 1 && u_core.last_step == 1 && u_core.last_slots == 1,
          "modulate ran with the slots copied at its start");
    check(u_core.seen_a.size() == 96 && u_core.seen_a[0] == 32'h7000_0000 && u_core.seen_a[95] == 32'h7000_0000 + 95 * 3,
          "core read the loaded tones through the stalling stream");
    tag++;
    u_host.mem_read(1'b0, 32'h200000, 64, tag, readback, status, items);
    check(readback.size() == 64 && readback[0] == 32'hC0DE_0000 && readback[63] == 32'hC0DE_003F,
          "core transmit samples written to SDRAM A");
    read_register(32'h1020, value, status);
    check(status == ST_OK && value > 0, "modulate stall count recorded");
    command(32'h2);
    write_register(32'h1010, 2, status);
    wait_state(SEQ_CAPTURED, 4000, reached);
    check(reached, "valid capture");
    read_register(32'h1038, value, status);
    check(value == 15360, "one slot of samples replayed");
    read_register(32'h103C, value, status);
    check(value == 15360, "one slot of samples captured");
    read_header();
    check(header.size() == 16 && header[0] == 32'h5342_4844 && header[2] == {17'd0, 7'd1, 8'h01} &&
          header[4] == 12 && header[3] == 0, "burst header after capture");
    capture_offset_of(offset_a, offset_b);
    capture_consistent(offset_a, offset_b, ok);
    // The stand-in port sees sample D from the third clock after its strobe, so a port whose capture
    // phase is 2 or 3 starts one sample later.
    read_register(32'h1034, value, status);
    check(ok && offset_a - offset_b == int'(value[1:0] >= 2) - int'(value[9:8] >= 2),
          "both antennas captured from the same replayed sample");
    first_offset = offset_a;
    command(32'h4);
    write_register(32'h1014, 18, status);
    wait_state(SEQ_DONE, 2000, reached);
    check(reached && u_core.last_step == 2 && u_core.last_slots == 1, "cancel ran with the slots of its modulate step");
    check(u_core.seen_b.size() == 96 && u_core.seen_b[0] == capture[0], "cancel read the capture");
    tag++;
    u_host.mem_read(1'b1, 32'h300000, 64, tag, readback, status, items);
    check(readback.size() == 64 && readback[0] == 32'hE500_0000 && readback[63] == 32'hE500_003F,
          "result words written to SDRAM B");
    read_header();
    check(header.size() == 16 && header[2][1:0] == 2'b11, "final header marks the cancel done");
    read_register(32'h100C, value, status);
    check(value[EV_MODULATE_DONE] && value[EV_BURST_CAPTURED] && value[EV_CANCEL_DONE] && !value[EV_OFFSET_CHANGED],
          "burst events");

    // invalid burst, refused arm and re-arm
    $display("[tb_host] invalid burst and re-arm");
    write_register(32'h1010, 1, status);
    command(32'h1);
    wait_state(SEQ_READY, 2000, reached);
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #20us;
    @(posedge sys_clk) rx_frame_error_a <= 1'b1;
    @(posedge sys_clk) rx_frame_error_a <= 1'b0;
    wait_state(SEQ_INVALID, 200, reached);
    read_register(32'h1018, value, status);
    check(reached && value == 32'h4, "frame error makes the burst invalid");
    read_header();
    check(header.size() == 16 && header[2][0] == 1'b0 && header[3] == 32'h4 && header[4] == 18,
          "header of the invalid burst");
    rx_aligned_b = 1'b0;
    write_register(32'h100C, 32'h3FF, status);
    command(32'h2);
    #2us;
    read_register(32'h100C, value, status);
    check(value[EV_ARM_REFUSED] && in_state(SEQ_INVALID), "arm refused while a port is not aligned");
    rx_aligned_b = 1'b1;
    command(32'h2);
    wait_state(SEQ_CAPTURED, 4000, reached);
    check(reached, "re-arm gives a valid capture");
    capture_offset_of(offset_a, offset_b);
    capture_consistent(offset_a, offset_b, ok);
    check(ok && offset_a == first_offset + 6, "capture offset follows D and stays fixed across bursts");

    // other invalid causes
    $display("[tb_host] replay underflow, capture overflow, clock loss");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    u_mem_a.starve_port = 1'b1;
    wait_state(SEQ_INVALID, 200, reached);
    u_mem_a.starve_port = 1'b0;
    read_register(32'h1018, value, status);
    check(reached && value[6], "replay underflow makes the burst invalid");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    u_mem_b.choke_port = 1'b1;
    wait (u_seq.state == SEQ_HEADER);
    #1us;
    u_mem_b.choke_port = 1'b0;
    wait_state(SEQ_INVALID, 200, reached);
    read_register(32'h1018, value, status);
    check(reached && value[7], "capture overflow makes the burst invalid");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    rx_clock_lost_b = 1'b1;
    wait_state(SEQ_INVALID, 200, reached);
    rx_clock_lost_b = 1'b0;
    read_register(32'h1018, value, status);
    check(reached && value[9], "converter clock loss makes the burst invalid");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    port_quiet = 1'b1;
    wait_state(SEQ_INVALID, 200, reached);
    port_quiet = 1'b0;
    read_register(32'h1018, value, status);
    check(reached && value == 32'h1000, "receive streams that stop make the burst invalid");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    pll_locked = 1'b0;
    wait (u_seq.state == SEQ_INVALID);
    pll_locked = 1'b1;
    read_register(32'h1018, value, status);
    check(value[10], "PLL lock loss makes the burst invalid");

    // abort in modulate and in replay
    $display("[tb_host] abort");
    write_register(32'h2104, 32'hF, status);
    aborts_before = u_core.aborts_seen;
    command(32'h1);
    wait (u_core.busy);
    command(32'h8);
    wait_state(SEQ_IDLE, 200, reached);
    check(reached && u_core.aborts_seen == aborts_before + 1 && !u_core.busy, "abort stops the modulate step");
    read_register(32'h2104, value, status);
    check(value[0] && value[3], "abort events on core_clk");
    check(u_core.zero_feed_errors == 0, "core read zeros during the abort");
    command(32'h1);
    wait_state(SEQ_READY, 2000, reached);
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    #10us;
    command(32'h8);
    wait_state(SEQ_INVALID, 200, reached);
    read_register(32'h1018, value, status);
    check(reached && value[11], "abort in replay gives an invalid burst");
    command(32'h2);
    wait_state(SEQ_CAPTURED, 4000, reached);
    check(reached, "re-arm after an abort");

    // commands refused in replay and an abort refused in the header
    $display("[tb_host] refused commands and abort in the header");
    command(32'h2);
    wait (u_seq.state == SEQ_REPLAY);
    write_register(32'h100C, 32'h3FF, status);
    command(32'h1);
    read_register(32'h100C, value, status);
    check(value[EV_COMMAND_REFUSED] && in_state(SEQ_REPLAY), "modulate in replay refused with its event");
    write_register(32'h100C, 32'h3FF, status);
    command(32'h4);
    read_register(32'h100C, value, status);
    check(value[EV_COMMAND_REFUSED] && in_state(SEQ_REPLAY), "cancel in replay refused with its event");
    wait (u_seq.state == SEQ_HEADER);
    u_mem_b.choke_port = 1'b1;
    write_register(32'h100C, 32'h3FF, status);
    command(32'h8);
    read_register(32'h100C, value, status);
    check(value[EV_COMMAND_REFUSED] && in_state(SEQ_HEADER), "abort in the header refused with its event");
    u_mem_b.choke_port = 1'b0;
    wait_state(SEQ_CAPTURED, 200, reached);
    read_header();
    check(reached && header.size() == 16 && header[0] == 32'h5342_4844 && header[2][0] && header[3] == 0,
          "header completed after the refused abort");

    // An abort strobe that meets the end of capture must be carried out or refused. Place it in the
    // clock before the one in which REPLAY sees the capture complete, and in that clock.
    $display("[tb_host] abort against the capture complete");
    for (int lead = 1; lead >= 0; lead--) begin
      write_register(32'h100C, 32'h3FF, status);
      command(32'h2);
      abort_at_capture_complete(lead);
      wait_state(SEQ_CAPTURED, 200, reached);
      read_register(32'h100C, value, status);
      read_register(32'h1018, cause, status);
      $display("[tb_host] abort %0d clock(s) before the capture complete: state %s, events %h, cause %h",
               lead, u_seq.state.name(), value, cause);
      check((reached && value[EV_COMMAND_REFUSED] && value[EV_BURST_CAPTURED] && cause == 0) ||
            (in_state(SEQ_INVALID) && !value[EV_COMMAND_REFUSED] && cause == 32'h800),
            $sformatf("abort %0d clock(s) before the capture complete carried out or refused", lead));
      if (!reached) begin
        command(32'h2);
        wait_state(SEQ_CAPTURED, 4000, reached);
      end
    end
    command(32'h4);
    wait_state(SEQ_DONE, 2000, reached);
    check(reached, "capture cancelled after the refused abort");
    write_register(32'h2104, 32'hF, status);
    aborts_before = u_core.aborts_seen;
    command(32'h1);
    write_register(32'h100C, 32'h3FF, status);
    wait (u_core.busy);
    pll_locked = 1'b0;
    #2us;
    pll_locked = 1'b1;
    wait_state(SEQ_IDLE, 200, reached);
    read_register(32'h2104, value, status);
    check(reached && value[0] && value[2] && u_core.aborts_seen == aborts_before + 1,
          "PLL lock loss aborts the modulate step");
    read_register(32'h100C, value, status);
    check(value[EV_STEP_ABORTED], "sequencer reports the aborted step");
    command(32'h1);
    wait_state(SEQ_READY, 2000, reached);
    command(32'h2);
    wait_state(SEQ_CAPTURED, 4000, reached);
    check(reached, "burst after the PLL has locked again");

    // core_clk reset in mid-traffic and an access in its first clock
    $display("[tb_host] core_clk reset");
    fork
      begin
        tag++;
        u_host.reg_read(32'h0010, 300, tag, readback, status, items);
      end
      begin
        #3us;
        core_arst_n = 1'b0;
        #300ns;
        core_arst_n = 1'b1;
      end
    join
    check(status == ST_BUS_DOWN && readback.size() == 300 && items < 300, "register packet across a core_clk reset");
    core_arst_n = 1'b0;
    #300ns;
    core_arst_n = 1'b1;
    @(posedge core_rst_n);
    read_register(32'h0014, value, status);
    check((status == ST_OK && value == 32'h105) || (status == ST_BUS_DOWN && value == 0),
          "access in the first clock after the core_clk reset");
    for (int i = 0; i < 20 && status != ST_OK; i++) read_register(32'h0014, value, status);
    check(status == ST_OK && value == 32'h105, "register bus back after the core_clk reset");

    // sys_clk reset in mid-traffic and in mid-cancel
    $display("[tb_host] sys_clk reset");
    fork
      begin
        tag++;
        u_host.reg_read(32'h1000, 200, tag, readback, status, items);
      end
      begin
        #3us;
        sys_arst_n = 1'b0;
        #300ns;
        sys_arst_n = 1'b1;
      end
    join
    check(status == ST_SLAVE_ERROR && readback.size() == 200, "shell register packet across a sys_clk reset");
    sys_arst_n = 1'b0;
    #300ns;
    sys_arst_n = 1'b1;
    @(posedge sys_rst_n);
    read_register(32'h1000, value, status);
    check((status == ST_OK && value == SHELL_ID_VALUE) || status == ST_SLAVE_ERROR,
          "access in the first clock after the sys_clk reset");
    for (int i = 0; i < 20 && status != ST_OK; i++) read_register(32'h1000, value, status);
    check(status == ST_OK && value == SHELL_ID_VALUE, "shell registers back after the sys_clk reset");
    read_register(32'h100C, value, status);
    check(value[EV_CONTENTS_LOST] && in_state(SEQ_IDLE), "sys_clk reset reports the SDRAM contents lost");
    fork
      begin
        tag++;
        u_host.mem_read(1'b0, 32'h0, 3000, tag, readback, status, items);
      end
      begin
        #6us;
        sys_arst_n = 1'b0;
        #300ns;
        sys_arst_n = 1'b1;
      end
    join
    check(status == ST_MEMORY_DOWN && readback.size() == 3000 && items < 3000, "memory read across a sys_clk reset");
    write_register(32'h2104, 32'hF, status);
    write_register(32'h1010, 1, status);
    command(32'h1);
    wait_state(SEQ_READY, 2000, reached);
    command(32'h2);
    wait_state(SEQ_CAPTURED, 4000, reached);
    aborts_before = u_core.aborts_seen;
    command(32'h4);
    wait (u_core.busy);
    #2us;
    sys_arst_n = 1'b0;
    #300ns;
    sys_arst_n = 1'b1;
    wait (!u_core.busy);
    #5us;
    read_register(32'h2104, value, status);
    check(value[0] && value[1] && u_core.aborts_seen == aborts_before + 1, "sys_clk reset aborts the cancel step");
    check(u_core.zero_feed_errors == 0, "core read zeros during the reset abort");
    read_register(32'h1008, value, status);
    check(status == ST_OK && value[3:0] == SEQ_IDLE, "sequencer idle after its reset");

    // usb_clk reset in mid-packet and an access in its first clock
    $display("[tb_host] usb_clk reset");
    u_host.send({OP_MEM_READ, 8'h55, 16'd0});
    u_host.send(32'h0);
    u_host.send(32'd4000);
    #5us;
    usb_arst_n = 1'b0;
    #100ns;
    u_host.flush();
    usb_arst_n = 1'b1;
    @(posedge usb_rst_n);
    read_register(32'h1000, value, status);
    check(status == ST_OK && value == SHELL_ID_VALUE, "access in the first clock after the usb_clk reset");
    data = {32'h5A5A_0001, 32'h5A5A_0002};
    tag++;
    u_host.mem_write(1'b0, 32'h40, data, tag, status, items);
    tag++;
    u_host.mem_read(1'b0, 32'h40, 2, tag, readback, status, items);
    check(status == ST_OK && readback == data, "memory packets after the usb_clk reset");

    // rule checks over the whole run
    check(flow_flag_errors == 0 && flow_flag_clocks > 0,
          $sformatf("memory up and flow flags equal their definitions (%0d errors)", flow_flag_errors));
    check(u_host.protocol_errors == 0, "bridge protocol kept");
    check(bus_errors == 0 && bus_reads >= 30,
          $sformatf("local bus: %0d reads answered in clock %0d after the strobe, %0d errors", bus_reads,
                    REG_READ_LATENCY, bus_errors));
    check(contention == 0, "no bus contention");
    check(u_mem_a.stream_errors == 0 && u_mem_b.stream_errors == 0, "core FIFOs never popped empty or pushed full");

    $display("[tb_host] %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Compare the engine's registered memory flags with the bridge flags of one clock before, selected by
  // the packet, and with the lost flag of the same clock
  int   flow_flag_errors;
  int   flow_flag_clocks;
  logic mem_a_up_before;
  logic mem_b_up_before;

  always @(posedge usb_clk) begin
    if (usb_rst_n && u_port.usb_rst_n) begin
      logic up_expected;
      up_expected = u_port.mem_select_b ? mem_b_up_before : mem_a_up_before;
      if (u_port.mem_up !== up_expected || u_port.mem_flowing !== (up_expected && !u_port.mem_lost)) begin
        if (flow_flag_errors < 4)
          $display("[tb_host] %0t: mem_up %b mem_flowing %b, expected %b and %b", $time, u_port.mem_up,
                   u_port.mem_flowing, up_expected, up_expected && !u_port.mem_lost);
        flow_flag_errors++;
      end
      flow_flag_clocks++;
    end
    mem_a_up_before = usb_rst_n ? mem_a_up : 1'b0;
    mem_b_up_before = usb_rst_n ? mem_b_up : 1'b0;
  end

  initial begin
    #200ms;
    $display("[tb_host] FAIL: time-out");
    $display("[tb_host] %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
