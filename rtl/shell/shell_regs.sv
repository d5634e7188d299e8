// Shell registers on sys_clk

module shell_regs
  import shell_host_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sys_clk,
  input  logic        sys_rst_n,

  // APB slave on core_clk
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // sequencer on sys_clk
  output logic        seq_modulate,
  output logic        seq_arm,
  output logic        seq_cancel,
  output logic        seq_abort,
  output logic [6:0]  burst_slots,
  output logic [9:0]  capture_offset,
  input  logic [EVENT_BITS-1:0] seq_events,
  input  seq_figures_t seq_figures,

  // local bus to the other sys_clk blocks
  output logic        reg_read,
  output logic        reg_write,
  output logic [4:0]  reg_select,
  output logic [7:0]  reg_offset,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata_port_a,
  input  logic [31:0] reg_rdata_port_b,
  input  logic [31:0] reg_rdata_mem_a,
  input  logic [31:0] reg_rdata_mem_b,
  input  logic [31:0] reg_rdata_clocks
);

  // "SH", release 1.0
  localparam logic [31:0] SHELL_ID = 32'h5348_0100;

  // crossing state
  logic sys_up_core;
  logic unused_core_up;
  logic unused_core_reset_n;
  logic unused_sys_reset_n;

  cdc_reset_link u_link (
    .a_clk     (core_clk),
    .a_rst_n   (core_rst_n),
    .a_reset_n (unused_core_reset_n),
    .a_up      (sys_up_core),
    .b_clk     (sys_clk),
    .b_rst_n   (sys_rst_n),
    .b_reset_n (unused_sys_reset_n),
    .b_up      (unused_core_up)
  );

  // request and response crossings
  logic        request_valid;
  logic        request_ready;
  logic        request_arrived;
  logic [44:0] request_sys;
  logic        request_done;
  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_sys;
  logic        response_arrived;
  logic [31:0] response_core;

  cdc_handshake #(.WIDTH(45)) u_request (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (request_valid),
    .src_data  ({apb_pwrite, apb_paddr, apb_pwdata}),
    .src_ready (request_ready),
    .dst_clk   (sys_clk),
    .dst_rst_n (sys_rst_n),
    .dst_valid (request_arrived),
    .dst_data  (request_sys),
    .dst_ack   (request_done)
  );

  cdc_handshake #(.WIDTH(32)) u_response (
    .src_clk   (sys_clk),
    .src_rst_n (sys_rst_n),
    .src_valid (response_valid),
    .src_data  (response_sys),
    .src_ready (response_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (response_arrived),
    .dst_data  (response_core),
    .dst_ack   (1'b1)
  );

  // APB side on core_clk
  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_SEND,
    SLAVE_WAIT,
    SLAVE_DONE,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t slave_state;
  logic [31:0]  read_data;
  logic         access;

  assign access        = apb_psel && apb_penable;
  assign request_valid = slave_state == SLAVE_SEND && sys_up_core;

  // refuse at once while sys_clk is down
  always_comb begin
    apb_pready  = 1'b0;
    apb_pslverr = 1'b0;
    apb_prdata  = '0;
    case (slave_state)
      SLAVE_IDLE:
        if (access && !sys_up_core) begin
          apb_pready  = 1'b1;
          apb_pslverr = 1'b1;
        end
      SLAVE_DONE: begin
        apb_pready = 1'b1;
        apb_prdata = read_data;
      end
      SLAVE_ERROR: begin
        apb_pready  = 1'b1;
        apb_pslverr = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      slave_state <= SLAVE_IDLE;
      read_data   <= '0;
    end else begin
      case (slave_state)
        SLAVE_IDLE:
          if (access && sys_up_core)
            slave_state <= SLAVE_SEND;

        SLAVE_SEND:
          if (!sys_up_core)
            slave_state <= SLAVE_ERROR;
          else if (request_ready)
            slave_state <= SLAVE_WAIT;

        SLAVE_WAIT:
          if (response_arrived) begin
            read_data   <= response_core;
            slave_state <= SLAVE_DONE;
          end else if (!sys_up_core) begin
            slave_state <= SLAVE_ERROR;
          end

        default: slave_state <= SLAVE_IDLE;
      endcase
    end

  // register side on sys_clk
  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_ACCESS,
    REGS_RESPOND
  } regs_state_t;

  localparam int UNITS = 5;

  // Every access waits for the unit's answer and one return register, writes included, so that two
  // strobes are always more than REG_READ_LATENCY clocks apart.
  localparam int ACCESS_WAIT = REG_READ_LATENCY + 1;

  regs_state_t regs_state;
  logic [$clog2(ACCESS_WAIT+1)-1:0] access_count;
  logic        take;
  logic        take_write;
  logic [3:0]  take_block;
  logic [UNITS-1:0] take_unit;
  logic [UNITS-1:0] return_unit;
  logic [31:0] response_data;
  logic [EVENT_BITS-1:0] events;
  logic        seq_write;
  logic        seq_read;
  logic [3:0]  seq_index;

  assign take       = regs_state == REGS_IDLE && request_arrived && response_ready;
  assign take_write = request_sys[44];
  assign take_block = request_sys[43:40];

  assign response_valid = regs_state == REGS_RESPOND;
  assign response_sys   = response_data;
  assign request_done   = regs_state == REGS_RESPOND;

  // decode the unit from the request word
  always_comb begin
    case (take_block)
      4'h1:    take_unit = 5'b00001;
      4'h2:    take_unit = 5'b00010;
      4'h3:    take_unit = 5'b00100;
      4'h4:    take_unit = 5'b01000;
      4'h5:    take_unit = 5'b10000;
      default: take_unit = 5'b00000;
    endcase
  end

  // drive the local bus from registers
  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      reg_read   <= 1'b0;
      reg_write  <= 1'b0;
      reg_select <= '0;
      reg_offset <= '0;
      reg_wdata  <= '0;
    end else begin
      reg_read  <= take && !take_write && take_unit != '0;
      reg_write <= take && take_write && take_unit != '0;
      if (take) begin
        reg_select <= take_unit;
        reg_offset <= request_sys[39:32];
        reg_wdata  <= request_sys[31:0];
      end
    end

  // sequencer words
  logic [31:0] seq_words [16];

  always_comb begin
    seq_words[0]  = SHELL_ID;
    seq_words[1]  = '0;
    seq_words[2]  = {19'd0, seq_figures.core_abort, seq_figures.core_busy, seq_figures.aligned_b,
                     seq_figures.aligned_a, seq_figures.pll_locked, 4'd0, seq_figures.state};
    seq_words[3]  = 32'(events);
    seq_words[4]  = {25'd0, burst_slots};
    seq_words[5]  = {22'd0, capture_offset};
    seq_words[6]  = 32'(seq_figures.invalid_cause);
    seq_words[7]  = {16'd0, seq_figures.burst_count};
    seq_words[8]  = seq_figures.stall_modulate;
    seq_words[9]  = seq_figures.stall_cancel;
    seq_words[10] = {seq_figures.frame_errors_a, seq_figures.fifo_errors_a};
    seq_words[11] = {seq_figures.frame_errors_b, seq_figures.fifo_errors_b};
    seq_words[12] = {seq_figures.capture_overflows, seq_figures.replay_underflows};
    seq_words[13] = {seq_figures.offset_change_b, seq_figures.offset_change_a, 6'd0, seq_figures.phase_b, 6'd0,
                      seq_figures.phase_a};
    seq_words[14] = {11'd0, seq_figures.samples_replayed};
    seq_words[15] = {11'd0, seq_figures.samples_captured};
  end

  // select the sequencer word in two registered steps
  logic [31:0] seq_quarter [4];
  logic [31:0] seq_word;

  always_ff @(posedge sys_clk) begin
    for (int quarter = 0; quarter < 4; quarter++)
      seq_quarter[quarter] <= seq_words[4 * quarter + int'(seq_index[1:0])];
    seq_word <= seq_quarter[seq_index[3:2]];
  end

  // register every unit's answer before the return multiplexer
  logic [31:0] unit_return [UNITS];

  always_ff @(posedge sys_clk) begin
    unit_return[0] <= reg_rdata_port_a;
    unit_return[1] <= reg_rdata_port_b;
    unit_return[2] <= reg_rdata_mem_a;
    unit_return[3] <= reg_rdata_mem_b;
    unit_return[4] <= reg_rdata_clocks;
  end

  logic [31:0] return_word;

  always_comb begin
    return_word = seq_read ? seq_word : '0;
    for (int unit = 0; unit < UNITS; unit++)
      if (return_unit[unit])
        return_word = return_word | unit_return[unit];
  end

  always_ff @(posedge sys_clk)
    if (!sys_rst_n) begin
      regs_state     <= REGS_IDLE;
      access_count   <= '0;
      response_data  <= '0;
      return_unit    <= '0;
      seq_write      <= 1'b0;
      seq_read       <= 1'b0;
      seq_index      <= '0;
      burst_slots    <= 7'd4;
      capture_offset <= '0;
      events         <= EVENT_BITS'(1) << EV_CONTENTS_LOST;
      seq_modulate   <= 1'b0;
      seq_arm        <= 1'b0;
      seq_cancel     <= 1'b0;
      seq_abort      <= 1'b0;
    end else begin
      seq_modulate <= 1'b0;
      seq_arm      <= 1'b0;
      seq_cancel   <= 1'b0;
      seq_abort    <= 1'b0;
      seq_write    <= 1'b0;

      // sticky events, a new event wins over a clear in the same clock
      if (seq_write && reg_offset == 8'h0C)
        events <= (events & ~reg_wdata[EVENT_BITS-1:0]) | seq_events;
      else
        events <= events | seq_events;

      if (seq_write) begin
        case (reg_offset)
          8'h04: begin
            seq_modulate <= reg_wdata[0];
            seq_arm      <= reg_wdata[1];
            seq_cancel   <= reg_wdata[2];
            seq_abort    <= reg_wdata[3];
          end
          8'h10: burst_slots    <= reg_wdata[6:0];
          8'h14: capture_offset <= reg_wdata[9:0];
          default: ;
        endcase
      end

      case (regs_state)
        // take the request and decode it into registers
        REGS_IDLE:
          if (take) begin
            seq_write    <= take_write && take_block == 4'h0;
            seq_read     <= !take_write && request_sys[43:38] == '0 && request_sys[33:32] == '0;
            seq_index    <= request_sys[37:34];
            return_unit  <= take_write ? '0 : take_unit;
            access_count <= ($bits(access_count))'(ACCESS_WAIT);
            regs_state   <= REGS_ACCESS;
          end

        // wait a fixed time for the unit's answer and its return register
        REGS_ACCESS:
          if (access_count == '0) begin
            response_data <= return_word;
            regs_state    <= REGS_RESPOND;
          end else begin
            access_count <= access_count - 1'b1;
          end

        REGS_RESPOND: regs_state <= REGS_IDLE;

        default: regs_state <= REGS_IDLE;
      endcase
    end

endmodule
