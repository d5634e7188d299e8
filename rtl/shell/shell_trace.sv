// Trace capture of the core probe bus

module shell_trace
  import shell_host_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [35:0] probe,
  input  logic        root_ce,
  input  logic        event_command,
  input  logic        event_done,
  input  logic        event_abort,
  input  logic        event_stall,

  // APB slave on core_clk
  input  logic [7:0]  apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // read port on usb_clk
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  output logic        usb_stopped,
  output logic [14:0] usb_count,
  input  logic        usb_rd_en,
  input  logic [13:0] usb_rd_index,
  output logic [35:0] usb_rd_data
);

  localparam int DEPTH = TRACE_DEPTH;

  typedef enum logic [1:0] {
    TRACE_STOPPED,
    TRACE_FILLING,
    TRACE_WAITING,
    TRACE_TRIGGERED
  } trace_state_t;

  // registers
  logic [2:0]  trigger_select;
  logic        enabled_only;
  logic [13:0] pre_depth;
  logic [35:0] match_mask;
  logic [35:0] match_value;
  logic        register_write;
  logic        arm;
  logic        stop;
  logic        trigger_now;

  assign register_write = apb_psel && apb_penable && apb_pwrite;
  assign arm            = register_write && apb_paddr == 8'h00 && apb_pwdata[0];
  assign stop           = register_write && apb_paddr == 8'h00 && apb_pwdata[1];
  assign trigger_now    = register_write && apb_paddr == 8'h00 && apb_pwdata[2];

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      trigger_select <= '0;
      enabled_only   <= 1'b0;
      pre_depth      <= 14'd6144;
      match_mask     <= '0;
      match_value    <= '0;
    end else if (register_write) begin
      case (apb_paddr)
        8'h04: begin
          trigger_select <= apb_pwdata[2:0];
          enabled_only   <= apb_pwdata[8];
        end
        8'h08: pre_depth <= apb_pwdata[13:0] >= 14'(DEPTH) ? 14'(DEPTH - 1) : apb_pwdata[13:0];
        8'h0C: match_mask[31:0]  <= apb_pwdata;
        8'h10: match_mask[35:32] <= apb_pwdata[3:0];
        8'h14: match_value[31:0] <= apb_pwdata;
        8'h18: match_value[35:32] <= apb_pwdata[3:0];
        default: ;
      endcase
    end

  // Register the probe bus and the trigger compare, because the probe comes from deep core logic. The
  // unit therefore sees every core clock two clocks late, and the time stamp is taken back by as much.
  localparam int PROBE_LATENCY = 2;

  logic [35:0] probe_q;
  logic        root_ce_q;
  logic [3:0]  events_q;
  logic [35:0] entry;
  logic        entry_enabled;
  logic        match;
  logic        condition;

  always_ff @(posedge core_clk) begin
    probe_q   <= probe;
    root_ce_q <= root_ce;
    events_q  <= {event_stall, event_abort, event_done, event_command};
  end

  // compare and select the trigger
  assign match = (probe_q & match_mask) == (match_value & match_mask);

  always_ff @(posedge core_clk) begin
    entry         <= probe_q;
    entry_enabled <= root_ce_q;
    case (trigger_select)
      3'd0: condition <= 1'b1;
      3'd1: condition <= match;
      3'd2: condition <= !match;
      3'd3: condition <= events_q[0];
      3'd4: condition <= events_q[1];
      3'd5: condition <= events_q[2];
      3'd6: condition <= events_q[3];
      default: condition <= 1'b0;
    endcase
  end

  // capture control
  trace_state_t state;
  logic [13:0]  write_address;
  logic [14:0]  stored;
  logic [14:0]  post_left;
  logic [13:0]  trigger_address;
  logic         triggered;
  logic [47:0]  time_now;
  logic [47:0]  trigger_time;
  logic         store;
  logic         host_trigger;
  logic [14:0]  count;
  logic [13:0]  oldest;
  logic [13:0]  trigger_index;
  logic [13:0]  write_next;

  assign store      = state != TRACE_STOPPED && (entry_enabled || !enabled_only);
  assign write_next = write_address == 14'(DEPTH - 1) ? '0 : write_address + 1'b1;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      state           <= TRACE_STOPPED;
      write_address   <= '0;
      stored          <= '0;
      post_left       <= '0;
      trigger_address <= '0;
      triggered       <= 1'b0;
      time_now        <= '0;
      trigger_time    <= '0;
      host_trigger    <= 1'b0;
    end else begin
      time_now <= time_now + 1'b1;

      if (arm) begin
        if (pre_depth == '0)
          state <= TRACE_WAITING;
        else
          state <= TRACE_FILLING;
        write_address <= '0;
        stored        <= '0;
        triggered     <= 1'b0;
        host_trigger  <= 1'b0;
      end else if (stop) begin
        state <= TRACE_STOPPED;
      end else begin
        if (trigger_now && state == TRACE_WAITING)
          host_trigger <= 1'b1;

        if (store) begin
          write_address <= write_next;
          if (stored != 15'(DEPTH))
            stored <= stored + 1'b1;
        end

        case (state)
          TRACE_FILLING:
            if (store && stored + 1'b1 >= {1'b0, pre_depth})
              state <= TRACE_WAITING;

          // the trigger entry is the first entry after the pre-trigger part
          TRACE_WAITING:
            if (store && (condition || host_trigger || trigger_now)) begin
              trigger_address <= write_address;
              trigger_time    <= time_now - 48'(PROBE_LATENCY);
              triggered       <= 1'b1;
              post_left       <= 15'(DEPTH) - {1'b0, pre_depth} - 1'b1;
              if (pre_depth == 14'(DEPTH - 1))
                state <= TRACE_STOPPED;
              else
                state <= TRACE_TRIGGERED;
            end

          TRACE_TRIGGERED:
            if (store) begin
              post_left <= post_left - 1'b1;
              if (post_left == 15'd1)
                state <= TRACE_STOPPED;
            end

          default: ;
        endcase
      end
    end

  // ring position of the oldest entry
  assign count         = stored;
  assign oldest        = stored == 15'(DEPTH) ? write_address : '0;
  assign trigger_index = trigger_address >= oldest ? trigger_address - oldest
                                                   : trigger_address + 14'(DEPTH) - oldest;

  always_comb begin
    apb_prdata = '0;
    case (apb_paddr)
      8'h04: apb_prdata = {23'd0, enabled_only, 5'd0, trigger_select};
      8'h08: apb_prdata = {18'd0, pre_depth};
      8'h0C: apb_prdata = match_mask[31:0];
      8'h10: apb_prdata = {28'd0, match_mask[35:32]};
      8'h14: apb_prdata = match_value[31:0];
      8'h18: apb_prdata = {28'd0, match_value[35:32]};
      8'h1C: apb_prdata = {27'd0, triggered, 2'd0, state};
      8'h20: apb_prdata = {17'd0, count};
      8'h24: apb_prdata = {18'd0, trigger_index};
      8'h28: apb_prdata = trigger_time[31:0];
      8'h2C: apb_prdata = {16'd0, trigger_time[47:32]};
      default: apb_prdata = '0;
    endcase
  end

  assign apb_pready  = 1'b1;
  assign apb_pslverr = 1'b0;

  // trace buffer in banks of one block RAM, written on core_clk and read on usb_clk
  localparam int BANK_ROWS = 512;
  localparam int BANKS     = DEPTH / BANK_ROWS;

  logic        write_enable;
  logic [13:0] read_address;
  logic [14:0] read_sum;
  logic [8:0]  read_address_q;
  logic        read_enable_q;
  logic [4:0]  bank_select [3];
  logic [35:0] bank_words [BANKS];

  assign write_enable = store && !arm && !stop;

  // The usb_clk side takes the count and the oldest position into its own registers while the stopped
  // flag, seen through its synchronizer, is high. Both are held while the unit is stopped, so they are
  // stable then, and the flag is passed on one clock later so that it never leads the registers.
  logic        stopped;
  logic        stopped_seen;
  logic [13:0] oldest_held;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      stopped <= 1'b0;
    else
      stopped <= state == TRACE_STOPPED && !arm;

  lib_sync_bit #(.RESET_VALUE(1'b0)) u_stopped_sync (
    .clk (usb_clk), .rst_n (usb_rst_n), .d (stopped), .q (stopped_seen)
  );

  always_ff @(posedge usb_clk)
    if (!usb_rst_n)
      usb_stopped <= 1'b0;
    else
      usb_stopped <= stopped_seen;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      usb_count   <= '0;
      oldest_held <= '0;
    end else if (stopped_seen) begin
      usb_count   <= count;
      oldest_held <= oldest;
    end

  assign read_sum     = {1'b0, usb_rd_index} + {1'b0, oldest_held};
  assign read_address = read_sum >= 15'(DEPTH) ? 14'(read_sum - 15'(DEPTH)) : read_sum[13:0];

  // Hold each block's output in a fabric register before the bank multiplexer, because the block RAM
  // output register is not inferred and its clock-to-out alone takes most of a usb_clk period.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [35:0] storage [BANK_ROWS];
    logic [35:0] read_q;
    logic [35:0] hold_q;

    always_ff @(posedge core_clk)
      if (write_enable && write_address[13:9] == 5'(bank))
        storage[write_address[8:0]] <= entry;

    always_ff @(posedge usb_clk)
      if (read_enable_q)
        read_q <= storage[read_address_q[8:0]];

    always_ff @(posedge usb_clk)
      hold_q <= read_q;

    assign bank_words[bank] = hold_q;
  end

  always_ff @(posedge usb_clk) begin
    read_address_q <= read_address[8:0];
    read_enable_q  <= usb_rd_en;
    bank_select[0] <= read_address[13:9];
    bank_select[1] <= bank_select[0];
    bank_select[2] <= bank_select[1];
    usb_rd_data    <= bank_words[bank_select[2]];
  end

endmodule
