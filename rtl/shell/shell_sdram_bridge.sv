// SDRAM speed bridge

module shell_sdram_bridge #(
  parameter bit FPGA_PRIMITIVES = 1'b1,
  parameter bit RAM_PRIMITIVES  = 1'b1,
  parameter int INIT_CYCLES     = 24576,
  parameter int DELAY_DEFAULT   = 114,
  parameter int CAPTURE_DEFAULT = 9
) (
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  // port stream, sys_clk
  input  logic        port_start,
  input  logic        port_write,
  input  logic [22:0] port_address,
  input  logic [23:0] port_length,
  input  logic        port_stop,
  output logic        port_ready,
  output logic        port_rd_valid,
  output logic [31:0] port_rd_data,
  input  logic        port_rd_pop,
  input  logic        port_wr_push,
  input  logic [31:0] port_wr_data,
  output logic        port_wr_full,

  // core stream set-up, sys_clk
  input  logic        core_start,
  input  logic [22:0] core_read_address,
  input  logic [23:0] core_read_length,
  input  logic [22:0] core_write_address,
  input  logic        core_write_enable,
  input  logic        core_stop,
  output logic        core_ready,

  // register block, sys_clk
  input  logic        reg_select,
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core streams, core_clk
  output logic        core_rd_empty,
  output logic        core_rd_low,
  output logic [31:0] core_rd_data,
  input  logic        core_rd_pop,
  output logic        core_wr_full,
  output logic        core_wr_high,
  input  logic        core_wr_push,
  input  logic [31:0] core_wr_data,

  // host client, usb_clk
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [22:0] host_req_address,
  input  logic [23:0] host_req_length,
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [31:0] host_wr_data,
  output logic        host_rd_valid,
  output logic [31:0] host_rd_data,
  input  logic        host_rd_ready,
  output logic        host_up,

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // FIFO sizes and burst thresholds
  localparam int STREAM_BITS    = 9;
  localparam int STREAM_DEPTH   = 2 ** STREAM_BITS;
  localparam int HOST_BITS      = 6;
  localparam int HOST_DEPTH     = 2 ** HOST_BITS;
  localparam int STREAM_BURST   = 128;
  localparam int HOST_BURST     = 32;
  localparam int HOST_SLACK     = 2;
  localparam int PREFETCH_WORDS = 384;
  localparam int DRAIN_QUIET    = 16;

  typedef enum logic [2:0] {
    CLIENT_NONE,
    CLIENT_PORT,
    CLIENT_CORE_READ,
    CLIENT_CORE_WRITE,
    CLIENT_HOST
  } client_t;

  function automatic logic [9:0] row_room(input logic [7:0] column);
    return 10'd256 - {2'b00, column};
  endfunction

  // Words up to the row end or the stream end. The stream end lies past the row end when a row or
  // more is left, or when the words left and the column add up to a row, so no wide compare is needed.
  function automatic logic [9:0] row_limit(input logic [7:0] column, input logic [23:0] remaining);
    logic past_row;
    past_row = 9'({1'b0, remaining[7:0]} + {1'b0, column}) >= 9'd256;
    if (remaining[23:8] != '0 || past_row)
      return row_room(column);
    return {2'b00, remaining[7:0]};
  endfunction

  // Whether the words left end in this row, from the same sum as the row limit
  function automatic logic fits_row(input logic [7:0] column, input logic [23:0] remaining);
    logic [8:0] sum;
    sum = {1'b0, remaining[7:0]} + {1'b0, column};
    return (remaining[23:8] == '0 && (!sum[8] || sum[7:0] == '0)) ||
           (remaining[23:8] == 16'd1 && remaining[7:0] == '0 && column == '0);
  endfunction

  function automatic logic [9:0] shortest(input logic [9:0] first, input logic [9:0] second);
    return (second < first) ? second : first;
  endfunction

  // Register the sequencer's start and stop inputs and their values at the boundary, so that the
  // stream state and the burst booking see them from flip-flops of this unit. The port FIFO flush and
  // the ready and request hold-offs still act on the raw pulse, to keep the FIFO reopening on the
  // sixth clock after port_start and no ready flag from the stream before.
  logic        port_start_q;
  logic        port_stop_q;
  logic        port_write_q;
  logic [22:0] port_address_q;
  logic [23:0] port_length_q;
  logic        core_start_q;
  logic        core_stop_q;
  logic [22:0] core_read_address_q;
  logic [23:0] core_read_length_q;
  logic [22:0] core_write_address_q;
  logic        core_write_enable_q;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      port_start_q <= 1'b0;
      port_stop_q  <= 1'b0;
      core_start_q <= 1'b0;
      core_stop_q  <= 1'b0;
    end else begin
      port_start_q <= port_start;
      port_stop_q  <= port_stop;
      core_start_q <= core_start;
      core_stop_q  <= core_stop;
    end

  always_ff @(posedge sys_clk) begin
    port_write_q         <= port_write;
    port_address_q       <= port_address;
    port_length_q        <= port_length;
    core_read_address_q  <= core_read_address;
    core_read_length_q   <= core_read_length;
    core_write_address_q <= core_write_address;
    core_write_enable_q  <= core_write_enable;
  end

  // controller
  logic        burst_candidate;
  logic        burst_valid;
  logic        burst_write;
  logic [22:0] burst_address;
  logic [8:0]  burst_length;
  client_t     burst_client;
  logic        burst_accept;
  logic        accept_q;
  logic        accept_qq;
  logic        accept_qqq;
  logic [8:0]  accepted_length;
  logic        accepted_last;
  logic        burst_last;
  logic [22:0] accepted_next;
  logic [8:0]  accepted_length_less;
  logic        wr_take;
  logic [31:0] wr_data;
  logic        wr_drop;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [6:0]  read_delay;
  logic [3:0]  read_capture;
  logic        memory_ready;
  logic        refresh_done;
  logic        row_opened;

  shell_sdram_ctrl #(
    .FPGA_PRIMITIVES (FPGA_PRIMITIVES),
    .INIT_CYCLES     (INIT_CYCLES),
    .DELAY_DEFAULT   (DELAY_DEFAULT)
  ) u_ctrl (
    .clk           (sys_clk),
    .rst_n         (sys_rst_n),
    .burst_valid   (burst_valid),
    .burst_write   (burst_write),
    .burst_address (burst_address),
    .burst_length  (burst_length),
    .burst_accept  (burst_accept),
    .wr_take       (wr_take),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .read_delay    (read_delay),
    .read_capture  (read_capture),
    .ready         (memory_ready),
    .refresh_done  (refresh_done),
    .row_opened    (row_opened),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // Pop write data one clock after the take, so that the pop starts from a flip-flop.
  logic take_q;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n)
      take_q <= 1'b0;
    else
      take_q <= wr_take;

  // The client that the data of the burst in flight belong to. A client that is stopped or reset
  // while its burst runs is detached from it: read words are dropped and write words are masked.
  logic data_port;
  logic data_core_read;
  logic data_core_write;
  logic data_host;

  logic rd_to_port;
  logic rd_to_core;
  logic rd_to_host;
  logic take_port;
  logic take_core;
  logic take_host;

  assign rd_to_port = rd_valid && data_port;
  assign rd_to_core = rd_valid && data_core_read;
  assign rd_to_host = rd_valid && data_host;
  assign take_port  = take_q && data_port;
  assign take_core  = take_q && data_core_write;
  assign take_host  = take_q && data_host;

  // port stream FIFO, one direction at a time
  logic                 port_active;
  logic                 port_is_write;
  logic [22:0]          port_next;
  logic [23:0]          port_remaining;
  logic                 port_remaining_zero;
  logic [9:0]           port_reserved;
  logic [23:0]          port_pushed;
  logic [23:0]          port_total;
  logic                 port_primed;
  logic                 port_flush;
  logic                 port_fifo_rst_n;
  logic                 port_fifo_wr_en;
  logic [31:0]          port_fifo_wr_data;
  logic                 port_fifo_full;
  logic [STREAM_BITS:0] port_fifo_wr_level;
  logic                 port_fifo_rd_en;
  logic [31:0]          port_fifo_rd_data;
  logic                 port_fifo_empty;
  logic [STREAM_BITS:0] port_fifo_rd_level;
  logic                 port_prefetch_pop;
  logic                 port_release;
  logic                 port_wr_blocked;

  assign port_fifo_rst_n   = sys_rst_n && !port_flush;
  assign port_fifo_wr_en   = port_is_write ? port_wr_push && !port_wr_blocked : rd_to_port;
  assign port_fifo_wr_data = port_is_write ? port_wr_data : rd_data;
  assign port_fifo_rd_en   = port_is_write ? take_port : port_prefetch_pop;

  // The stream FIFOs read on sys_clk deliver a word on the clock after its pop, from the output
  // register of their block RAM. A read stream passes a show-ahead stage on its way to the sequencer.
  cdc_fifo #(
    .WIDTH         (32),
    .ADDR_BITS     (STREAM_BITS),
    .READ_REGISTER (1'b1),
    .PRIMITIVES    (RAM_PRIMITIVES)
  ) u_port_fifo (
    .wr_clk   (sys_clk),
    .wr_rst_n (port_fifo_rst_n),
    .wr_en    (port_fifo_wr_en),
    .wr_data  (port_fifo_wr_data),
    .wr_full  (port_fifo_full),
    .wr_level (port_fifo_wr_level),
    .rd_clk   (sys_clk),
    .rd_rst_n (port_fifo_rst_n),
    .rd_en    (port_fifo_rd_en),
    .rd_data  (port_fifo_rd_data),
    .rd_empty (port_fifo_empty),
    .rd_level (port_fifo_rd_level)
  );

  lib_prefetch #(.WIDTH(32), .DEPTH(3)) u_port_prefetch (
    .clk       (sys_clk),
    .rst_n     (sys_rst_n),
    .clear     (port_flush),
    .src_empty (port_fifo_empty || port_is_write),
    .src_pop   (port_prefetch_pop),
    .src_data  (port_fifo_rd_data),
    .out_valid (port_rd_valid),
    .out_data  (port_rd_data),
    .out_pop   (port_rd_pop)
  );

  // core stream FIFOs and the state of the core_clk side
  logic                 core_up_sys;
  logic                 core_flush;
  logic                 core_read_rst_n;
  logic                 core_write_rst_n;
  logic                 core_write_flush;
  logic                 core_read_full;
  logic [STREAM_BITS:0] core_read_level;
  logic                 unused_core_write_empty;
  logic [STREAM_BITS:0] core_rd_level;
  logic [STREAM_BITS:0] core_wr_level;
  logic [STREAM_BITS:0] core_write_level;
  logic [31:0]          core_write_head;
  logic                 core_link_up;
  logic                 unused_core_reset_n;
  logic                 unused_sys_core_reset_n;

  cdc_reset_link u_core_link (
    .a_clk     (core_clk),
    .a_rst_n   (core_rst_n),
    .a_reset_n (unused_core_reset_n),
    .a_up      (core_link_up),
    .b_clk     (sys_clk),
    .b_rst_n   (sys_rst_n),
    .b_reset_n (unused_sys_core_reset_n),
    .b_up      (core_up_sys)
  );

  assign core_read_rst_n  = sys_rst_n && !core_flush;
  assign core_write_rst_n = sys_rst_n && !core_write_flush;

  cdc_fifo #(.WIDTH(32), .ADDR_BITS(STREAM_BITS)) u_core_read_fifo (
    .wr_clk   (sys_clk),
    .wr_rst_n (core_read_rst_n),
    .wr_en    (rd_to_core),
    .wr_data  (rd_data),
    .wr_full  (core_read_full),
    .wr_level (core_read_level),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (core_rd_pop),
    .rd_data  (core_rd_data),
    .rd_empty (core_rd_empty),
    .rd_level (core_rd_level)
  );

  cdc_fifo #(
    .WIDTH         (32),
    .ADDR_BITS     (STREAM_BITS),
    .READ_REGISTER (1'b1),
    .PRIMITIVES    (RAM_PRIMITIVES)
  ) u_core_write_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_en    (core_wr_push),
    .wr_data  (core_wr_data),
    .wr_full  (core_wr_full),
    .wr_level (core_wr_level),
    .rd_clk   (sys_clk),
    .rd_rst_n (core_write_rst_n),
    .rd_en    (take_core),
    .rd_data  (core_write_head),
    .rd_empty (unused_core_write_empty),
    .rd_level (core_write_level)
  );

  // Flag one word or less to read and one word or less of room, for the registered root enable. Both
  // levels are registers of the FIFO.
  assign core_rd_low  = core_rd_level <= (STREAM_BITS + 1)'(1);
  assign core_wr_high = core_wr_full || core_wr_level >= (STREAM_BITS + 1)'(STREAM_DEPTH - 1);

  // core misuse, flagged on sys_clk
  logic core_underflow_core;
  logic core_overflow_core;
  logic core_underflow;
  logic core_overflow;

  assign core_underflow_core = core_link_up && core_rd_pop && core_rd_empty;
  assign core_overflow_core  = core_link_up && core_wr_push && core_wr_full;

  cdc_pulse u_underflow_pulse (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (core_underflow_core),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_pulse (core_underflow)
  );

  cdc_pulse u_overflow_pulse (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_pulse (core_overflow_core),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_pulse (core_overflow)
  );

  // host request, data FIFOs and link
  logic                host_up_sys;
  logic                host_usb_reset_n;
  logic                unused_sys_host_reset_n;
  logic                request_valid;
  logic [47:0]         request_word;
  logic                request_take;
  logic                host_read_full;
  logic [HOST_BITS:0]  host_read_level;
  logic                unused_host_write_empty;
  logic [HOST_BITS:0]  unused_host_read_rd_level;
  logic [HOST_BITS:0]  host_write_wr_level;
  logic [HOST_BITS:0]  host_write_level;
  logic [31:0]         host_write_head;
  logic                host_read_empty;
  logic                host_write_full;

  cdc_reset_link u_host_link (
    .a_clk     (usb_clk),
    .a_rst_n   (usb_rst_n),
    .a_reset_n (host_usb_reset_n),
    .a_up      (host_up),
    .b_clk     (sys_clk),
    .b_rst_n   (sys_rst_n),
    .b_reset_n (unused_sys_host_reset_n),
    .b_up      (host_up_sys)
  );

  cdc_handshake #(.WIDTH(48)) u_host_request (
    .src_clk   (usb_clk),
    .src_rst_n (usb_rst_n),
    .src_valid (host_req_valid),
    .src_data  ({host_req_write, host_req_address, host_req_length}),
    .src_ready (host_req_ready),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_valid (request_valid),
    .dst_data  (request_word),
    .dst_ack   (request_take)
  );

  // The host read FIFO also reads through its block RAM's output register, and a show-ahead stage
  // on usb_clk gives the host port its words from registers. The stage is reset with the usb_clk half
  // of the host crossing, so it drops its words on the same edge as the FIFO on a reset of either side.
  logic        host_read_pop;
  logic [31:0] host_read_head;

  cdc_fifo #(
    .WIDTH         (32),
    .ADDR_BITS     (HOST_BITS),
    .READ_REGISTER (1'b1),
    .PRIMITIVES    (RAM_PRIMITIVES)
  ) u_host_read_fifo (
    .wr_clk   (sys_clk),
    .wr_rst_n (sys_rst_n),
    .wr_en    (rd_to_host),
    .wr_data  (rd_data),
    .wr_full  (host_read_full),
    .wr_level (host_read_level),
    .rd_clk   (usb_clk),
    .rd_rst_n (usb_rst_n),
    .rd_en    (host_read_pop),
    .rd_data  (host_read_head),
    .rd_empty (host_read_empty),
    .rd_level (unused_host_read_rd_level)
  );

  lib_prefetch #(.WIDTH(32), .DEPTH(3)) u_host_prefetch (
    .clk       (usb_clk),
    .rst_n     (host_usb_reset_n),
    .clear     (!host_up),
    .src_empty (host_read_empty),
    .src_pop   (host_read_pop),
    .src_data  (host_read_head),
    .out_valid (host_rd_valid),
    .out_data  (host_rd_data),
    .out_pop   (host_rd_ready)
  );

  cdc_fifo #(
    .WIDTH         (32),
    .ADDR_BITS     (HOST_BITS),
    .READ_REGISTER (1'b1),
    .PRIMITIVES    (RAM_PRIMITIVES)
  ) u_host_write_fifo (
    .wr_clk   (usb_clk),
    .wr_rst_n (usb_rst_n),
    .wr_en    (host_wr_valid && host_wr_ready),
    .wr_data  (host_wr_data),
    .wr_full  (host_write_full),
    .wr_level (host_write_wr_level),
    .rd_clk   (sys_clk),
    .rd_rst_n (sys_rst_n),
    .rd_en    (take_host),
    .rd_data  (host_write_head),
    .rd_empty (unused_host_write_empty),
    .rd_level (host_write_level)
  );

  // Give the host its write ready as a register that stands for room for HOST_SLACK words, so that the
  // host's take of a received word starts at flip-flops. The level it reads leaves out the word written
  // in the clock the flag is formed, and the flag allows one more. It clears with the host link's own
  // reset, so it falls on the edge on which host_up and the FIFO's write half go down.
  always_ff @(posedge usb_clk)
    if (!host_usb_reset_n)
      host_wr_ready <= 1'b0;
    else
      host_wr_ready <= !host_write_full && host_write_wr_level <= (HOST_BITS + 1)'(HOST_DEPTH - HOST_SLACK);

  // Write data of the burst in flight, three clocks after the take: popped one clock after the
  // take, out of the block-RAM output register one clock later, and through a register behind the
  // multiplexer. The register keeps the multiplexer out of the long route from the block RAMs to the
  // data pins. A word of a detached burst is masked.
  logic        head_port;
  logic        head_core_write;
  logic        head_host;
  logic [31:0] head_data;

  always_ff @(posedge sys_clk) begin
    head_port       <= data_port;
    head_core_write <= data_core_write;
    head_host       <= data_host;
  end

  always_comb begin
    head_data = '0;
    if (head_port)
      head_data = port_fifo_rd_data;
    if (head_core_write)
      head_data = core_write_head;
    if (head_host)
      head_data = host_write_head;
  end

  always_ff @(posedge sys_clk)
    wr_data <= head_data;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n)
      wr_drop <= 1'b1;
    else
      wr_drop <= !head_port && !head_core_write && !head_host;

  // client state
  logic        core_read_active;
  logic [22:0] core_read_next;
  logic [23:0] core_read_remaining;
  logic [9:0]  core_read_reserved;
  logic [23:0] core_read_pushed;
  logic [23:0] core_read_total;
  logic        core_read_primed;
  logic        core_write_active;
  logic [22:0] core_write_next;
  logic [9:0]  core_write_reserved;
  logic        core_draining;
  logic        core_write_idle;
  logic [4:0]  core_quiet;
  logic        core_quiet_done;
  logic        core_write_deferred;
  logic        core_write_restart;
  logic        core_pending;
  logic        core_pending_enable;
  logic [22:0] core_pending_address;
  logic        core_turn;
  logic        host_active;
  logic        host_is_write;
  logic [22:0] host_next;
  logic [23:0] host_remaining;
  logic        host_remaining_zero;
  logic [9:0]  host_reserved;
  logic [9:0]  host_budget;

  // Candidate bursts of every client, in two register stages: the row and stream limits and the
  // room in the FIFO first, then the length and whether it is worth a burst. A burst is worth it
  // when it is at least the threshold long or only the row end or the stream end limits it.
  logic [9:0]  port_row_limit;
  logic        port_fits;
  logic [9:0]  port_room;
  logic        port_open;
  logic [9:0]  core_read_row_limit;
  logic [9:0]  core_read_room;
  logic        core_read_open;
  logic [9:0]  core_write_row_limit;
  logic [9:0]  core_write_room;
  logic        core_write_open;
  logic [9:0]  host_row_limit;
  logic        host_fits;
  logic [9:0]  host_room;
  logic        host_open;

  always_ff @(posedge sys_clk) begin
    port_row_limit       <= row_limit(port_next[7:0], port_remaining);
    port_fits            <= fits_row(port_next[7:0], port_remaining);
    port_room            <= port_is_write ? 10'(port_fifo_rd_level) - port_reserved
                                          : 10'(STREAM_DEPTH) - 10'(port_fifo_wr_level) - port_reserved;
    port_open            <= port_active && !port_remaining_zero && (port_is_write || !port_fifo_full);
    core_read_row_limit  <= row_limit(core_read_next[7:0], core_read_remaining);
    core_read_room       <= 10'(STREAM_DEPTH) - 10'(core_read_level) - core_read_reserved;
    core_read_open       <= core_read_active && core_read_remaining != '0 && !core_read_full;
    core_write_row_limit <= row_room(core_write_next[7:0]);
    core_write_room      <= 10'(core_write_level) - core_write_reserved;
    core_write_open      <= core_write_active;
    host_row_limit       <= row_limit(host_next[7:0], host_remaining);
    host_fits            <= fits_row(host_next[7:0], host_remaining);
    host_room            <= host_is_write ? 10'(host_write_level) - host_reserved
                                          : host_budget - 10'(host_read_level);
    host_open            <= host_active && !host_remaining_zero && (host_is_write || !host_read_full);
  end

  logic [8:0] port_length_now;
  logic       port_last_now;
  logic       port_wants;
  logic [8:0] core_read_length_now;
  logic       core_read_wants;
  logic [8:0] core_write_length_now;
  logic       core_write_wants;
  logic [8:0] host_length_now;
  logic       host_last_now;
  logic       host_wants;

  // Flag the burst that ends a port or host stream here, where the row limit is the remaining count
  // and the room takes all of it, so that the booking needs no compare of the remaining count. The
  // core write stream is open-ended, so it sends every waiting word once the step has stopped.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      port_length_now       <= '0;
      port_last_now         <= 1'b0;
      port_wants            <= 1'b0;
      core_read_length_now  <= '0;
      core_read_wants       <= 1'b0;
      core_write_length_now <= '0;
      core_write_wants      <= 1'b0;
      host_length_now       <= '0;
      host_last_now         <= 1'b0;
      host_wants            <= 1'b0;
    end else begin
      port_length_now       <= 9'(shortest(port_row_limit, port_room));
      port_last_now         <= port_fits && port_room >= port_row_limit;
      port_wants            <= port_open && port_room != '0 &&
                               (port_room >= 10'(STREAM_BURST) || port_room >= port_row_limit);
      core_read_length_now  <= 9'(shortest(core_read_row_limit, core_read_room));
      core_read_wants       <= core_read_open && core_read_room != '0 &&
                               (core_read_room >= 10'(STREAM_BURST) || core_read_room >= core_read_row_limit);
      core_write_length_now <= 9'(shortest(core_write_row_limit, core_write_room));
      core_write_wants      <= core_write_open && core_write_room != '0 &&
                               (core_write_room >= 10'(STREAM_BURST) || core_write_room >= core_write_row_limit ||
                                core_draining);
      host_length_now       <= 9'(shortest(host_row_limit, host_room));
      host_last_now         <= host_fits && host_room >= host_row_limit;
      host_wants            <= host_open && host_room != '0 &&
                               (host_room >= 10'(HOST_BURST) || host_room >= host_row_limit);
    end

  // Make no choice for a client that is started or stopped in this clock, or was started, stopped or
  // reset in the three clocks before, because the candidate stages still hold the state from before.
  // A candidate is thus never chosen in the clock of a pulse and accepted after it.
  logic [2:0] port_events;
  logic [2:0] core_events;
  logic [2:0] host_events;

  assign port_events[0] = port_start_q || port_stop_q;
  assign core_events[0] = core_start_q || core_stop_q || !core_up_sys;
  assign host_events[0] = !host_up_sys;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      port_events[2:1] <= '0;
      core_events[2:1] <= '0;
      host_events[2:1] <= '0;
      accept_q         <= 1'b0;
      accept_qq        <= 1'b0;
      accept_qqq       <= 1'b0;
      accepted_length  <= '0;
      accepted_last    <= 1'b0;
      accepted_next    <= '0;
      accepted_length_less <= '0;
    end else begin
      port_events[2:1] <= port_events[1:0];
      core_events[2:1] <= core_events[1:0];
      host_events[2:1] <= host_events[1:0];
      accept_q         <= burst_accept;
      accept_qq        <= accept_q;
      accept_qqq       <= accept_qq;
      accepted_length  <= burst_length;
      accepted_last    <= burst_last;
      accepted_next    <= burst_address + 23'(burst_length);
      accepted_length_less <= burst_length - 1'b1;
    end

  logic port_settled;
  logic core_settled;
  logic host_settled;

  assign port_settled = port_events == '0 && !port_start && !port_stop;
  assign core_settled = core_events == '0 && !core_start && !core_stop;
  assign host_settled = host_events == '0;
  assign burst_valid = burst_candidate;

  // Choose the next burst: a host write already under way first, so that no other client reads
  // around it; then the port stream alone while it runs, once a core write stream has drained; then
  // the core streams in turn; then the host. No choice is made in the four clocks after an accept,
  // because the booking and the candidate stages still hold the state from before it. A candidate is
  // offered for one clock and chosen again no sooner than a clock later, whether taken or not, so
  // that the controller's accept does not reach the choice in the same clock.
  logic host_writing;
  logic port_blocked;

  assign host_writing = host_active && host_is_write;
  assign port_blocked = host_writing || core_draining || core_pending;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      burst_candidate <= 1'b0;
      burst_write     <= 1'b0;
      burst_address   <= '0;
      burst_length    <= '0;
      burst_last      <= 1'b0;
      burst_client    <= CLIENT_NONE;
    end else begin
      burst_candidate <= 1'b0;
      if (!burst_candidate && !accept_q && !accept_qq && !accept_qqq) begin
        if (host_writing) begin
          burst_candidate <= host_wants && host_settled;
          burst_write     <= 1'b1;
          burst_address   <= host_next;
          burst_length    <= host_length_now;
          burst_last      <= host_last_now;
          burst_client    <= CLIENT_HOST;
        end else if (port_active) begin
          burst_candidate <= port_wants && !port_blocked && port_settled;
          burst_write     <= port_is_write;
          burst_address   <= port_next;
          burst_length    <= port_length_now;
          burst_last      <= port_last_now;
          burst_client    <= CLIENT_PORT;
        end else if (core_read_wants && (!core_write_wants || core_turn)) begin
          burst_candidate <= core_settled;
          burst_write     <= 1'b0;
          burst_address   <= core_read_next;
          burst_length    <= core_read_length_now;
          burst_last      <= 1'b0;
          burst_client    <= CLIENT_CORE_READ;
        end else if (core_write_wants) begin
          burst_candidate <= core_settled;
          burst_write     <= 1'b1;
          burst_address   <= core_write_next;
          burst_length    <= core_write_length_now;
          burst_last      <= 1'b0;
          burst_client    <= CLIENT_CORE_WRITE;
        end else begin
          burst_candidate <= host_wants && host_settled;
          burst_write     <= host_is_write;
          burst_address   <= host_next;
          burst_length    <= host_length_now;
          burst_last      <= host_last_now;
          burst_client    <= CLIENT_HOST;
        end
      end
    end


  // port stream
  logic accept_port;
  logic accept_core_read;
  logic accept_core_write;
  logic accept_host;

  // Words reserved for bursts in flight. Every outcome is added up from registers, and the accept and
  // the data of this clock only select one.
  function automatic logic [9:0] reserve(input logic [9:0] reserved, input logic booked, input logic moved,
                                         input logic [8:0] length, input logic [8:0] length_less);
    case ({booked, moved})
      2'b11:   return reserved + 10'(length_less);
      2'b10:   return reserved + 10'(length);
      2'b01:   return reserved - 1'b1;
      default: return reserved;
    endcase
  endfunction

  // The host read FIFO's depth less its reserved words, kept beside the reservation, so that the
  // room of a host read takes one subtraction of the level and not two.
  function automatic logic [9:0] spend(input logic [9:0] budget, input logic booked, input logic moved,
                                       input logic [8:0] length, input logic [8:0] length_less);
    case ({booked, moved})
      2'b11:   return budget - 10'(length_less);
      2'b10:   return budget - 10'(length);
      2'b01:   return budget + 1'b1;
      default: return budget;
    endcase
  endfunction

  // Book each accepted burst a clock later, from one flag register per client. A stream that is
  // started, stopped or reset in the booking clock drops the booking with the rest of its state.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      accept_port       <= 1'b0;
      accept_core_read  <= 1'b0;
      accept_core_write <= 1'b0;
      accept_host       <= 1'b0;
    end else begin
      accept_port       <= burst_accept && burst_client == CLIENT_PORT;
      accept_core_read  <= burst_accept && burst_client == CLIENT_CORE_READ;
      accept_core_write <= burst_accept && burst_client == CLIENT_CORE_WRITE;
      accept_host       <= burst_accept && burst_client == CLIENT_HOST;
    end

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      port_active         <= 1'b0;
      port_is_write       <= 1'b0;
      port_next           <= '0;
      port_remaining      <= '0;
      port_remaining_zero <= 1'b1;
      port_reserved       <= '0;
      port_pushed         <= '0;
      port_total          <= '0;
      port_primed         <= 1'b0;
      port_flush          <= 1'b0;
    end else begin
      port_flush <= port_start || port_stop;
      if (port_start_q || port_stop_q) begin
        port_active         <= port_start_q;
        port_is_write       <= port_start_q ? port_write_q : port_is_write;
        port_next           <= port_address_q;
        port_remaining      <= port_start_q ? port_length_q : '0;
        port_remaining_zero <= !port_start_q || port_length_q == '0;
        port_total          <= port_length_q;
        port_reserved       <= '0;
        port_pushed         <= '0;
        port_primed         <= 1'b0;
      end else begin
        if (accept_port) begin
          port_next           <= accepted_next;
          port_remaining      <= port_remaining - 24'(accepted_length);
          port_remaining_zero <= accepted_last;
        end
        port_reserved <= reserve(port_reserved, accept_port, rd_to_port || take_port, accepted_length,
                                 accepted_length_less);
        if (rd_to_port)
          port_pushed <= port_pushed + 1'b1;
        if (port_active && !port_is_write &&
            (port_pushed == port_total || port_pushed >= 24'(PREFETCH_WORDS)))
          port_primed <= 1'b1;

        if (port_release)
          port_active <= 1'b0;
      end
    end

  // Release the memory once every word is fetched or written. A read stream's last words stay in
  // the FIFO for the sequencer.
  assign port_release = port_active && port_remaining_zero && port_reserved == '0 && !accept_port &&
                        !take_port && !rd_to_port;

  // Drive the port status from registers, a clock behind the stream state. The sequencer pushes
  // from a register as well, so full is raised two words early and a push seen as not full always
  // fits. The FIFO's own full flag is left out of the register, because it reopens after a flush
  // exactly on the sixth clock after port_start, the first clock in which a push may come.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      port_ready      <= 1'b0;
      port_wr_blocked <= 1'b1;
    end else begin
      port_ready      <= memory_ready && !port_start && !port_start_q &&
                         (port_is_write ? !port_active : port_primed);
      port_wr_blocked <= port_start || port_stop || port_flush || !port_is_write || !port_active ||
                         port_release || port_fifo_wr_level >= (STREAM_BITS + 1)'(STREAM_DEPTH - 2);
    end

  assign port_wr_full = port_wr_blocked || port_fifo_full;

  // core streams
  always_ff @(posedge sys_clk)
    if (!sys_rst_n || !core_up_sys) begin
      core_read_active     <= 1'b0;
      core_read_next       <= '0;
      core_read_remaining  <= '0;
      core_read_reserved   <= '0;
      core_read_pushed     <= '0;
      core_read_total      <= '0;
      core_read_primed     <= 1'b0;
      core_write_active    <= 1'b0;
      core_write_next      <= '0;
      core_write_reserved  <= '0;
      core_draining        <= 1'b0;
      core_write_idle      <= 1'b1;
      core_quiet           <= '0;
      core_quiet_done      <= 1'b0;
      core_pending         <= 1'b0;
      core_pending_enable  <= 1'b0;
      core_pending_address <= '0;
      core_turn            <= 1'b0;
      core_flush           <= 1'b0;
      core_write_flush     <= 1'b0;
    end else begin
      core_flush       <= 1'b0;
      core_write_flush <= 1'b0;
      if (accept_core_read || accept_core_write)
        core_turn <= accept_core_write;

      // read stream
      if (core_start_q || core_stop_q) begin
        core_read_active    <= core_start_q && core_read_length_q != '0;
        core_read_next      <= core_read_address_q;
        core_read_remaining <= core_start_q ? core_read_length_q : '0;
        core_read_total     <= core_start_q ? core_read_length_q : '0;
        core_read_reserved  <= '0;
        core_read_pushed    <= '0;
        core_read_primed    <= 1'b0;
        core_flush          <= 1'b1;
      end else begin
        core_read_primed <= core_read_pushed == core_read_total || core_read_pushed >= 24'(PREFETCH_WORDS);
        if (accept_core_read) begin
          core_read_next      <= accepted_next;
          core_read_remaining <= core_read_remaining - 24'(accepted_length);
        end
        core_read_reserved <= reserve(core_read_reserved, accept_core_read, rd_to_core, accepted_length,
                                      accepted_length_less);
        if (rd_to_core)
          core_read_pushed <= core_read_pushed + 1'b1;
      end

      // Write stream: drain at a stop until no word has arrived for a while, because the last
      // words cross from core_clk later than the step's end reaches the sequencer. Start each
      // stream on an empty FIFO, so words pushed after a core_clk reset are not written.
      core_write_reserved <= core_write_restart ? '0
                                                : reserve(core_write_reserved, accept_core_write, take_core,
                                                          accepted_length, accepted_length_less);
      if (accept_core_write)
        core_write_next <= accepted_next;

      if (core_stop_q && core_write_active)
        core_draining <= 1'b1;

      if (core_start_q && core_write_deferred) begin
        core_pending         <= 1'b1;
        core_pending_enable  <= core_write_enable_q;
        core_pending_address <= core_write_address_q;
      end else if (core_start_q) begin
        core_write_active <= core_write_enable_q;
        core_write_next   <= core_write_address_q;
        core_write_flush  <= 1'b1;
      end

      // Count the quiet clocks from a registered idle flag, so that the level and reservation
      // compares are off the path into the stream address.
      core_write_idle <= core_write_level == '0 && core_write_reserved == '0;
      if (core_draining) begin
        if (!core_write_idle) begin
          core_quiet      <= '0;
          core_quiet_done <= 1'b0;
        end else if (!core_quiet_done) begin
          core_quiet      <= core_quiet + 1'b1;
          core_quiet_done <= core_quiet == 5'(DRAIN_QUIET - 1);
        end else begin
          core_draining     <= 1'b0;
          core_quiet        <= '0;
          core_quiet_done   <= 1'b0;
          core_pending      <= 1'b0;
          core_write_active <= core_pending && core_pending_enable;
          core_write_next   <= core_pending_address;
          core_write_flush  <= core_pending;
        end
      end
    end

  // A start while the write stream neither drains nor stops restarts it at once
  assign core_write_deferred = core_draining || (core_stop_q && core_write_active);
  assign core_write_restart  = core_start_q && !core_write_deferred;

  // Register the core status at the boundary, so that the prefetch compare ends at a flip-flop
  // here and not in the sequencer's state decode. The compare itself has a register of its own.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= memory_ready && !core_draining && !core_pending && !core_start && !core_start_q &&
                    (!core_read_active || core_read_primed);

  // Host transfers, one at a time in arrival order. A request waits while a port stream runs.
  assign request_take = request_valid && !host_active && host_up_sys && !port_active && !port_start &&
                        !port_start_q;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n || !host_up_sys) begin
      host_active         <= 1'b0;
      host_is_write       <= 1'b0;
      host_next           <= '0;
      host_remaining      <= '0;
      host_remaining_zero <= 1'b1;
      host_reserved       <= '0;
      host_budget         <= 10'(HOST_DEPTH);
    end else begin
      if (request_take) begin
        host_active         <= 1'b1;
        host_is_write       <= request_word[47];
        host_next           <= request_word[46:24];
        host_remaining      <= request_word[23:0];
        host_remaining_zero <= request_word[23:0] == '0;
      end else if (host_active && host_remaining_zero && host_reserved == '0 &&
                   !accept_host && !take_host && !rd_to_host) begin
        host_active <= 1'b0;
      end
      if (accept_host) begin
        host_next           <= accepted_next;
        host_remaining      <= host_remaining - 24'(accepted_length);
        host_remaining_zero <= accepted_last;
      end
      host_reserved <= reserve(host_reserved, accept_host, rd_to_host || take_host, accepted_length,
                               accepted_length_less);
      host_budget   <= spend(host_budget, accept_host, rd_to_host || take_host, accepted_length,
                             accepted_length_less);
    end

  // Hand the data to the client of each accepted burst, and detach them at its client's pulse or
  // reset. The port detaches on the raw pulse too, because its FIFO is flushed in the next clock.
  logic port_detach;
  logic core_read_detach;
  logic core_write_detach;
  logic host_detach;

  assign port_detach       = port_start || port_stop || port_start_q || port_stop_q;
  assign core_read_detach  = core_start_q || core_stop_q || !core_up_sys;
  assign core_write_detach = core_write_restart || !core_up_sys;
  assign host_detach       = !host_up_sys;

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      data_port       <= 1'b0;
      data_core_read  <= 1'b0;
      data_core_write <= 1'b0;
      data_host       <= 1'b0;
    end else begin
      data_port       <= (accept_q ? accept_port : data_port) && !port_detach;
      data_core_read  <= (accept_q ? accept_core_read : data_core_read) && !core_read_detach;
      data_core_write <= (accept_q ? accept_core_write : data_core_write) && !core_write_detach;
      data_host       <= (accept_q ? accept_host : data_host) && !host_detach;
    end

  // statistics
  logic [31:0]          words_read;
  logic [31:0]          words_written;
  logic [31:0]          row_misses;
  logic [31:0]          refreshes;
  logic [STREAM_BITS:0] port_level_max;
  logic [STREAM_BITS:0] port_level_min;
  logic [STREAM_BITS:0] core_read_level_max;
  logic [STREAM_BITS:0] core_write_level_max;
  logic [HOST_BITS:0]   host_read_level_max;
  logic [HOST_BITS:0]   host_write_level_max;
  logic [4:0]           events;
  logic                 clear_statistics;
  logic                 write_events;
  logic                 write_delay;
  logic                 write_capture;
  logic [6:0]           write_data;
  logic                 port_underflow;
  logic                 port_overflow;

  assign port_underflow = port_rd_pop && !port_rd_valid;
  assign port_overflow  = port_wr_push && port_wr_full;

  // Sample the FIFO levels here first, a clock late, so that each compare starts at a flip-flop
  // beside its maximum.
  logic [STREAM_BITS:0] port_write_level_seen;
  logic [STREAM_BITS:0] port_read_level_seen;
  logic [STREAM_BITS:0] core_read_level_seen;
  logic [STREAM_BITS:0] core_write_level_seen;
  logic [HOST_BITS:0]   host_read_level_seen;
  logic [HOST_BITS:0]   host_write_level_seen;
  logic                 port_low_watch;

  always_ff @(posedge sys_clk) begin
    port_write_level_seen <= port_fifo_wr_level;
    port_read_level_seen  <= port_fifo_rd_level;
    core_read_level_seen  <= core_read_level;
    core_write_level_seen <= core_write_level;
    host_read_level_seen  <= host_read_level;
    host_write_level_seen <= host_write_level;
    port_low_watch        <= port_active && !port_is_write && port_primed && !port_remaining_zero;
  end

  // The lost-contents event is set by every sys_clk reset, because refresh stops while it lasts.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      words_read           <= '0;
      words_written        <= '0;
      row_misses           <= '0;
      refreshes            <= '0;
      port_level_max       <= '0;
      port_level_min       <= '1;
      core_read_level_max  <= '0;
      core_write_level_max <= '0;
      host_read_level_max  <= '0;
      host_write_level_max <= '0;
      events               <= 5'b00001;
    end else begin
      // Restart the counters with the words of the clock of a clear, and take the events of that
      // clock as well, so that nothing that happens in it is lost. A level is a state, and the next
      // clock samples it again.
      words_read    <= (clear_statistics ? '0 : words_read) + 32'(rd_valid);
      words_written <= (clear_statistics ? '0 : words_written) + 32'(take_q);
      row_misses    <= (clear_statistics ? '0 : row_misses) + 32'(row_opened);
      refreshes     <= (clear_statistics ? '0 : refreshes) + 32'(refresh_done);
      events        <= (write_events ? events & ~write_data[4:0] : events) |
                       {core_overflow, core_underflow, port_overflow, port_underflow, 1'b0};

      if (clear_statistics) begin
        port_level_max       <= '0;
        port_level_min       <= '1;
        core_read_level_max  <= '0;
        core_write_level_max <= '0;
        host_read_level_max  <= '0;
        host_write_level_max <= '0;
      end else begin
        if (port_write_level_seen > port_level_max)
          port_level_max <= port_write_level_seen;
        if (port_low_watch && port_read_level_seen < port_level_min)
          port_level_min <= port_read_level_seen;
        if (core_read_level_seen > core_read_level_max)
          core_read_level_max <= core_read_level_seen;
        if (core_write_level_seen > core_write_level_max)
          core_write_level_max <= core_write_level_seen;
        if (host_read_level_seen > host_read_level_max)
          host_read_level_max <= host_read_level_seen;
        if (host_write_level_seen > host_write_level_max)
          host_write_level_max <= host_write_level_seen;
      end
    end

  // registers
  logic [24:0] unused_wdata;
  logic        bus_read;
  logic        bus_write;
  logic [7:0]  bus_offset;
  logic [6:0]  bus_wdata;

  assign unused_wdata = reg_wdata[31:7];

  // take the local bus into registers
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      bus_read   <= 1'b0;
      bus_write  <= 1'b0;
      bus_offset <= '0;
      bus_wdata  <= '0;
    end else begin
      bus_read   <= reg_select && reg_read;
      bus_write  <= reg_select && reg_write;
      bus_offset <= reg_offset;
      bus_wdata  <= reg_wdata[6:0];
    end

  // Decode register writes into flip-flops and apply them on the third clock after the strobe, which
  // the local bus allows because its strobes are at least six clocks apart.
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      write_events     <= 1'b0;
      write_delay      <= 1'b0;
      write_capture    <= 1'b0;
      clear_statistics <= 1'b0;
    end else begin
      write_events     <= bus_write && bus_offset == 8'h04;
      write_delay      <= bus_write && bus_offset == 8'h08;
      write_capture    <= bus_write && bus_offset == 8'h0C;
      clear_statistics <= bus_write && bus_offset == 8'h2C && bus_wdata[0];
    end

  always_ff @(posedge sys_clk)
    write_data <= bus_wdata;

  // answer in the second clock after the read strobe and hold the word until the next read
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      read_delay   <= 7'(DELAY_DEFAULT);
      read_capture <= 4'(CAPTURE_DEFAULT);
      reg_rdata    <= '0;
    end else begin
      if (write_delay)
        read_delay <= write_data;
      if (write_capture)
        read_capture <= write_data[3:0] < 4'd6 ? 4'd6 : write_data[3:0] > 4'd11 ? 4'd11 : write_data[3:0];

      if (bus_read)
        case (bus_offset)
          8'h00: reg_rdata <= {25'b0, host_active, core_draining, core_write_active, core_read_active,
                               port_active, events[0], memory_ready};
          8'h04: reg_rdata <= {27'b0, events};
          8'h08: reg_rdata <= {25'b0, read_delay};
          8'h0C: reg_rdata <= {28'b0, read_capture};
          8'h10: reg_rdata <= words_read;
          8'h14: reg_rdata <= words_written;
          8'h18: reg_rdata <= row_misses;
          8'h1C: reg_rdata <= refreshes;
          8'h20: reg_rdata <= {6'b0, port_level_min, 6'b0, port_level_max};
          8'h24: reg_rdata <= {6'b0, core_write_level_max, 6'b0, core_read_level_max};
          8'h28: reg_rdata <= {9'b0, host_write_level_max, 9'b0, host_read_level_max};
          default: reg_rdata <= '0;
        endcase
    end

endmodule
