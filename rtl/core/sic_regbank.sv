// Core register bank

module sic_regbank
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        ce,
  input  logic        rst_n,
  input  logic        fast_strobe,

  // APB3 slave
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Shadow copy at modulate start
  input  logic        shadow_load,
  input  logic [6:0]  cmd_slots,
  output shadow_t     shadow,
  output logic [30:0] p_init,
  output logic [30:0] clear_p_min,
  output logic [30:0] clear_p_max,
  output logic [3:0]  probe_sel,

  // Clear request towards fusion
  input  logic        core_idle,
  input  logic        clear_busy,
  output logic        clear_pending,
  output logic        clear_req,

  // Status
  input  logic        busy,
  input  step_t       step,
  input  logic        fusion_idle,
  input  logic        fusion_overrun,
  input  logic [31:0] slots_done,
  input  logic [31:0] windows_done,
  input  logic [4:0]  coef_state,
  input  logic [31:0] fusion_cycles
);

  logic [13:0] guard_mask;
  logic [4:0]  window_len;
  logic [17:0] lambda_inv;
  logic [15:0] noise_inv;
  logic [30:0] p_min;
  logic [30:0] p_max;
  logic [6:0]  window_offset;
  logic [9:0]  subband_start;
  logic [9:0]  subband_len;
  logic        clear_busy_seen;

  assign clear_p_min = p_min;
  assign clear_p_max = p_max;

  // Complete every transfer in its first access cycle unless the core stalls
  // A write lands only in an enabled clock, so the access phase waits out a
  // root stall instead of dropping the write.
  assign apb_pready  = ce;
  assign apb_pslverr = 1'b0;

  // Ignore the byte lanes and the spare data bit of the word registers
  wire unused_apb = ^{apb_paddr[1:0], apb_pwdata[31]};

  wire write_access = apb_psel && apb_penable && apb_pwrite;
  wire clear_write  = write_access && apb_paddr[11:2] == REG_CORE_CTRL[11:2] && apb_pwdata[0];

  // Write the settings
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      guard_mask    <= GUARD_MASK_RESET;
      window_len    <= WINDOW_LEN_RESET;
      lambda_inv    <= LAMBDA_INV_RESET;
      noise_inv     <= NOISE_INV_RESET;
      p_init        <= P_INIT_RESET;
      p_min         <= P_MIN_RESET;
      p_max         <= P_MAX_RESET;
      window_offset <= WINDOW_OFFSET_RESET;
      subband_start <= SUBBAND_START_RESET;
      subband_len   <= SUBBAND_LEN_RESET;
      probe_sel     <= '0;
    end else if (ce && write_access) begin
      case ({apb_paddr[11:2], 2'b00})
        REG_GUARD_MASK:    guard_mask    <= apb_pwdata[13:0];
        REG_WINDOW_LEN:    window_len    <= apb_pwdata[4:0];
        REG_LAMBDA_INV:    lambda_inv    <= apb_pwdata[17:0];
        REG_NOISE_INV:     noise_inv     <= apb_pwdata[15:0];
        REG_P_INIT:        p_init        <= apb_pwdata[30:0];
        REG_P_MIN:         p_min         <= apb_pwdata[30:0];
        REG_P_MAX:         p_max         <= apb_pwdata[30:0];
        REG_WINDOW_OFFSET: window_offset <= apb_pwdata[6:0];
        REG_SUBBAND_START: subband_start <= apb_pwdata[9:0];
        REG_SUBBAND_LEN:   subband_len   <= apb_pwdata[9:0];
        REG_PROBE_SEL:     probe_sel     <= apb_pwdata[3:0];
        default: ;
      endcase
    end

  // Limit the settings for the copy
  logic [4:0] window_len_limited;
  logic [6:0] window_offset_limited;
  logic [9:0] subband_start_limited;
  logic [9:0] subband_len_limited;
  logic [9:0] subband_room;
  logic [6:0] slots_limited;

  always_comb begin
    window_len_limited    = (window_len == 5'd0) ? 5'd1 :
                            (window_len > 5'(MAX_WINDOW)) ? 5'(MAX_WINDOW) : window_len;
    window_offset_limited = (window_offset > 7'(MAX_WINDOW_OFFSET)) ? 7'(MAX_WINDOW_OFFSET) : window_offset;
    subband_start_limited = (subband_start > 10'(TONES - 1)) ? 10'(TONES - 1) : subband_start;
    subband_room          = 10'(TONES) - subband_start_limited;
    subband_len_limited   = (subband_len == 10'd0) ? 10'd1 :
                            (subband_len > subband_room) ? subband_room : subband_len;
    slots_limited         = (cmd_slots == 7'd0) ? 7'd1 :
                            (cmd_slots > 7'(MAX_SLOTS)) ? 7'(MAX_SLOTS) : cmd_slots;
  end

  // Copy the settings at modulate start
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow.guard_mask    <= GUARD_MASK_RESET;
      shadow.window_len    <= WINDOW_LEN_RESET;
      shadow.lambda_inv    <= LAMBDA_INV_RESET;
      shadow.noise_inv     <= NOISE_INV_RESET;
      shadow.p_min         <= P_MIN_RESET;
      shadow.p_max         <= P_MAX_RESET;
      shadow.window_offset <= WINDOW_OFFSET_RESET;
      shadow.subband_start <= SUBBAND_START_RESET;
      shadow.subband_len   <= SUBBAND_LEN_RESET;
      shadow.slots         <= 7'd1;
    end else if (ce && shadow_load) begin
      shadow.guard_mask    <= guard_mask;
      shadow.window_len    <= window_len_limited;
      shadow.lambda_inv    <= lambda_inv;
      shadow.noise_inv     <= noise_inv;
      shadow.p_min         <= p_min;
      shadow.p_max         <= p_max;
      shadow.window_offset <= window_offset_limited;
      shadow.subband_start <= subband_start_limited;
      shadow.subband_len   <= subband_len_limited;
      shadow.slots         <= slots_limited;
    end

  // Hold the clear request until fusion starts it
  // Fusion runs the reset clear by itself. The request is dropped on the
  // rising edge of clear_busy, so a write during a running clear asks for one
  // more clear.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_pending   <= 1'b0;
      clear_busy_seen <= 1'b1;
    end else if (ce) begin
      if (fast_strobe)
        clear_busy_seen <= clear_busy;
      if (clear_write)
        clear_pending <= 1'b1;
      else if (fast_strobe && clear_busy && !clear_busy_seen)
        clear_pending <= 1'b0;
    end

  assign clear_req = clear_pending && core_idle;

  // Read back
  always_comb begin
    apb_prdata = '0;
    case ({apb_paddr[11:2], 2'b00})
      REG_CORE_ID:       apb_prdata = CORE_ID_VALUE;
      REG_CORE_STATUS:   apb_prdata = {25'd0, fusion_overrun, clear_busy, clear_pending, fusion_idle, step, busy};
      REG_GUARD_MASK:    apb_prdata = {18'd0, guard_mask};
      REG_WINDOW_LEN:    apb_prdata = {27'd0, window_len};
      REG_LAMBDA_INV:    apb_prdata = {14'd0, lambda_inv};
      REG_NOISE_INV:     apb_prdata = {16'd0, noise_inv};
      REG_P_INIT:        apb_prdata = {1'b0, p_init};
      REG_P_MIN:         apb_prdata = {1'b0, p_min};
      REG_P_MAX:         apb_prdata = {1'b0, p_max};
      REG_WINDOW_OFFSET: apb_prdata = {25'd0, window_offset};
      REG_SUBBAND_START: apb_prdata = {22'd0, subband_start};
      REG_SUBBAND_LEN:   apb_prdata = {22'd0, subband_len};
      REG_PROBE_SEL:     apb_prdata = {28'd0, probe_sel};
      REG_SLOTS_DONE:    apb_prdata = slots_done;
      REG_WINDOWS_DONE:  apb_prdata = windows_done;
      REG_COEF_STATE:    apb_prdata = {27'd0, coef_state};
      REG_FUSION_CYCLES: apb_prdata = fusion_cycles;
      default: ;
    endcase
  end

endmodule
