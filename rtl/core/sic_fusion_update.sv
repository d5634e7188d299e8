// Fusion per-tone update pipeline

module sic_fusion_update
  import sic_fusion_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         rst_n,

  input  logic         start,
  output logic         done,
  output logic         snap_done,

  input  logic [16:0]  li_low,
  input  logic [15:0]  ni,
  input  logic [5:0]   gd,
  input  logic [30:0]  pmin,
  input  logic [30:0]  pmax,

  output logic         p_re,
  output logic [7:0]   p_raddr,
  input  logic [125:0] p_rdata,
  output logic         p_we,
  output logic [7:0]   p_waddr,
  output logic [125:0] p_wdata,

  output logic         h_re,
  output logic [7:0]   h_raddr,
  input  logic [143:0] h_rdata,
  output logic         h_we,
  output logic [7:0]   h_waddr,
  output logic [143:0] h_wdata,

  output logic         snap_re,
  output logic [7:0]   snap_addr,
  input  logic [95:0]  snap_c0,
  input  logic [95:0]  snap_c1,
  input  logic [13:0]  snap_g01,

  output logic         coef_we,
  output logic [9:0]   coef_tone,
  output logic [143:0] coef_wdata
);

  localparam int LAST_SLOT = (PILOTS - 1) + 116 / TONE_SLOT;
  localparam int LAST_PHASE = 116 % TONE_SLOT;

  // Pass sequencing
  logic [3:0] phase;
  logic [7:0] slot;
  logic       running;
  logic [3:0] phase_next;
  logic [7:0] slot_next;
  logic       running_next;
  logic       last;

  always_comb begin
    phase_next   = phase;
    slot_next    = slot;
    running_next = running;
    last         = running && slot == 8'(LAST_SLOT) && phase == 4'(LAST_PHASE);
    if (start && !running) begin
      running_next = 1'b1;
      phase_next   = '0;
      slot_next    = '0;
    end else if (running) begin
      phase_next = phase + 4'd1;
      if (phase == 4'd15) slot_next = slot + 8'd1;
      if (last) running_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      phase     <= '0;
      slot      <= '0;
      done      <= 1'b0;
      snap_done <= 1'b0;
    end else if (ce) begin
      running   <= running_next;
      phase     <= phase_next;
      slot      <= slot_next;
      done      <= last;
      snap_done <= running && slot == 8'(PILOTS - 1 + 63 / TONE_SLOT) && phase == 4'(63 % TONE_SLOT);
    end
  end

  // Event of a tone at offset tau from its issue
  function automatic logic at(input int tau);
    return running && phase == 4'(tau % TONE_SLOT);
  endfunction

  function automatic logic [7:0] tone(input int tau);
    return slot - 8'(tau / TONE_SLOT);
  endfunction

  function automatic logic in_pass(input logic [7:0] lag);
    return slot >= lag && slot - lag < 8'(PILOTS);
  endfunction


  // Saturate to 18 and 32 bits, testing the sign extension instead of comparing
  function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
    if (value[20:17] == '0 || value[20:17] == '1) return value[17:0];
    return value[20] ? 18'sh20000 : 18'sh1FFFF;
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [71:0] value);
    if (value[71:31] == '0 || value[71:31] == '1) return value[31:0];
    return value[71] ? 32'sh80000000 : 32'sh7FFFFFFF;
  endfunction

  // Clamp a diagonal entry to [pmin, pmax], both compares side by side
  logic        [30:0] pmax_clamped;

  always_ff @(posedge clk) begin
    if (ce) pmax_clamped <= (pmax < pmin) ? pmin : pmax;
  end

  function automatic logic [30:0] clamp_diag(input logic signed [31:0] value);
    logic above;
    logic below;
    above = 33'(value) > $signed({2'b00, pmax});
    below = 33'(value) < $signed({2'b00, pmin});
    return above ? pmax_clamped : below ? pmin : value[30:0];
  endfunction

  // Decode the memory events, with every operand explicit for event-driven simulators
  logic [7:0] tone_lag [8];
  logic       valid_lag [8];
  logic       phase_is [16];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tone_lag[k]  = slot - 8'(k);
      valid_lag[k] = slot >= 8'(k) && slot - 8'(k) < 8'(PILOTS);
    end
    for (int k = 0; k < 16; k++) phase_is[k] = running && phase == 4'(k);
  end

  // Memory accesses of the state of a pass
  typedef struct packed {
    logic       p_re;
    logic [7:0] p_raddr;
    logic       snap_re;
    logic [7:0] snap_addr;
    logic       h_re;
    logic [7:0] h_raddr;
    logic       p_we;
    logic [7:0] p_waddr;
    logic       h_we;
    logic [7:0] h_waddr;
  } access_t;

  function automatic access_t decode_access(input logic run, input logic [3:0] step, input logic [7:0] count);
    access_t access;
    logic    valid [7];
    for (int k = 0; k < 7; k++) valid[k] = count >= 8'(k) && count - 8'(k) < 8'(PILOTS);
    access.p_re      = run && step == 4'd0 && valid[0];
    access.p_raddr   = count;
    access.snap_re   = run && ((step == 4'd0 && valid[0]) || (step == 4'd15 && valid[3]));
    access.snap_addr = (run && step == 4'd15) ? count - 8'd3 : count;
    access.h_re      = run && ((step == 4'd15 && valid[3]) || (step == 4'd9 && valid[6]));
    access.h_raddr   = (run && step == 4'd15) ? count - 8'd3 : count - 8'd6;
    access.p_we      = run && step == 4'd6 && valid[5];
    access.p_waddr   = count - 8'd5;
    access.h_we      = run && step == 4'd12 && valid[6];
    access.h_waddr   = count - 8'd6;
    return access;
  endfunction

  // Decode the accesses from the next sequencer state, so that the memory
  // enables and addresses leave flip-flops
  access_t access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) access <= decode_access(1'b0, 4'd0, 8'd0);
    else if (ce) access <= decode_access(running_next, phase_next, slot_next);
  end

  assign p_re      = access.p_re;
  assign p_raddr   = access.p_raddr;
  assign snap_re   = access.snap_re;
  assign snap_addr = access.snap_addr;
  assign h_re      = access.h_re;
  assign h_raddr   = access.h_raddr;

  //--------------------------------------------------------------------------
  // Stage 1: scaled Gram matrix and prediction
  //--------------------------------------------------------------------------
  logic        [30:0] in_p00;
  logic        [30:0] in_p11;
  logic signed [31:0] in_p01_re;
  logic signed [31:0] in_p01_im;
  logic signed [6:0]  in_g01_re;
  logic signed [6:0]  in_g01_im;

  always_ff @(posedge clk) begin
    if (ce && at(1)) begin
      in_p00    <= p_rdata[30:0];
      in_p11    <= p_rdata[61:31];
      in_p01_re <= p_rdata[93:62];
      in_p01_im <= p_rdata[125:94];
      in_g01_re <= snap_g01[6:0];
      in_g01_im <= snap_g01[13:7];
    end
  end

`ifndef SYNTHESIS
  // Check the G01 bound that the limbs of A and M rely on
  logic [6:0] g01_re_size;
  logic [6:0] g01_im_size;

  assign g01_re_size = in_g01_re[6] ? 7'(-in_g01_re) : 7'(in_g01_re);
  assign g01_im_size = in_g01_im[6] ? 7'(-in_g01_im) : 7'(in_g01_im);

  always_ff @(posedge clk) begin
    if (ce && at(2) && in_pass(8'd0) && 8'(g01_re_size) + 8'(g01_im_size) > 8'(gd))
      $error("%m: tone %0d has |Re G01| + |Im G01| above 2W", tone(2));
  end
`endif

  // Select the stage 1 operands
  logic signed [17:0] s1_x;
  logic signed [17:0] s1_y;
  logic signed [35:0] s1_prod;
  logic signed [63:0] s1_value;
  logic [35:0]        s1_limbs;

  always_comb begin
    s1_x = $signed({1'b0, li_low});
    s1_y = '0;
    unique case (phase)
      4'd5, 4'd6:   s1_value = 64'(in_p00);
      4'd7, 4'd8:   s1_value = 64'(in_p11);
      4'd9, 4'd10:  s1_value = 64'(in_p01_re);
      default:      s1_value = 64'(in_p01_im);
    endcase
    s1_limbs = split2(s1_value);
    unique case (phase)
      4'd2: begin s1_x = $signed({2'b00, ni}); s1_y = 18'(gd); end
      4'd3: begin s1_x = $signed({2'b00, ni}); s1_y = 18'(in_g01_re); end
      4'd4: begin s1_x = $signed({2'b00, ni}); s1_y = 18'(in_g01_im); end
      4'd5, 4'd7, 4'd9, 4'd11:  s1_y = s1_limbs[17:0];
      4'd6, 4'd8, 4'd10, 4'd12: s1_y = s1_limbs[35:18];
      default: ;
    endcase
  end

  sic_fusion_mul #(.YL(1)) u_mul1 (.clk, .ce, .x(s1_x), .y(s1_y), .p(s1_prod));

  // Collect Gs and Q
  logic signed [22:0] gs00;
  logic signed [22:0] gs01_re;
  logic signed [22:0] gs01_im;
  logic signed [55:0] q_acc;
  logic signed [55:0] q_sum;
  logic signed [35:0] q_val [4];

  always_ff @(posedge clk) begin
    if (ce && running) begin
      if (at(4)) gs00    <= s1_prod[22:0];
      if (at(5)) gs01_re <= s1_prod[22:0];
      if (at(6)) gs01_im <= s1_prod[22:0];
      if (at(7) || at(9) || at(11) || at(13)) q_acc <= 56'(s1_prod) + 56'sh10000;
      if (at(8) || at(10) || at(12) || at(14)) q_sum <= q_acc + (56'(s1_prod) <<< 18);
      if (at(9))  q_val[0] <= 36'(in_p00) + 36'(q_sum >>> 17);
      if (at(11)) q_val[1] <= 36'(in_p11) + 36'(q_sum >>> 17);
      if (at(13)) q_val[2] <= 36'(in_p01_re) + 36'(q_sum >>> 17);
      if (at(15)) q_val[3] <= 36'(in_p01_im) + 36'(q_sum >>> 17);
    end
  end

  // Keep Gs for the innovation stage
  logic [68:0] gs_rdata;

  sic_sram_1r1w #(.WIDTH(69), .DEPTH(16)) u_gs_store (
    .clk,
    .ce,
    .we    (phase_is[7] && valid_lag[0]),
    .waddr (tone_lag[0][3:0]),
    .wdata ({gs01_im, gs01_re, gs00}),
    .re    (phase_is[15] && valid_lag[3]),
    .raddr (tone_lag[3][3:0]),
    .rdata (gs_rdata)
  );

  // Copy Q for the adjugate products
  logic signed [35:0] q_copy [4];
  logic signed [35:0] q_late [4];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int i = 0; i < 4; i++) begin
        if (at(16)) q_copy[i] <= q_val[i];
        if (at(30)) q_late[i] <= q_copy[i];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: A = Q Gs, with M on the diagonal
  //--------------------------------------------------------------------------
  logic signed [35:0] s2_q;
  logic signed [22:0] s2_gs;
  logic [35:0]        s2_x;
  logic [35:0]        s2_y;
  logic signed [53:0] s2_part [2];
  logic signed [59:0] s2_prod;

  always_comb begin
    unique case ((phase - 4'd10))
      4'd0, 4'd1, 4'd2:  s2_q = q_val[0];
      4'd3, 4'd4, 4'd5:  s2_q = q_val[1];
      4'd6, 4'd7, 4'd8:  s2_q = q_val[2];
      default:           s2_q = q_val[3];
    endcase
    unique case ((phase - 4'd10))
      4'd0, 4'd3, 4'd6, 4'd9: s2_gs = gs00;
      4'd1, 4'd4, 4'd7, 4'd11: s2_gs = gs01_re;
      default:                 s2_gs = gs01_im;
    endcase
    s2_x = split2(64'(s2_q));
    s2_y = split2(64'(s2_gs));
  end

  sic_fusion_mul #(.YL(2)) u_mul2_low  (.clk, .ce, .x(s2_x[17:0]),  .y(s2_y), .p(s2_part[0]));
  sic_fusion_mul #(.YL(2)) u_mul2_high (.clk, .ce, .x(s2_x[35:18]), .y(s2_y), .p(s2_part[1]));

  always_ff @(posedge clk) begin
    if (ce) s2_prod <= 60'(s2_part[0]) + (60'(s2_part[1]) <<< 18);
  end

  // Accumulate the eight entries, rounding bias included
  localparam logic signed [59:0] BIAS_A = 60'sh80000;
  localparam logic signed [59:0] BIAS_M = 60'sh1000080000;

  logic signed [59:0] acc_m00;
  logic signed [59:0] acc_m11;
  logic signed [59:0] acc_a00_im;
  logic signed [59:0] acc_a11_im;
  logic signed [59:0] acc_a01_re;
  logic signed [59:0] acc_a01_im;
  logic signed [59:0] acc_a10_re;
  logic signed [59:0] acc_a10_im;
  logic signed [59:0] s2_term;

  assign s2_term = s2_prod;

  always_ff @(posedge clk) begin
    if (ce && running) begin
      unique case ((phase - 4'd14))
        4'd0:  acc_m00    <= BIAS_M + s2_term;
        4'd1:  acc_a01_re <= BIAS_A + s2_term;
        4'd2:  acc_a01_im <= BIAS_A + s2_term;
        4'd3:  acc_m11    <= BIAS_M + s2_term;
        4'd4:  acc_a10_re <= BIAS_A + s2_term;
        4'd5:  acc_a10_im <= BIAS_A - s2_term;
        4'd6:  begin acc_a01_re <= acc_a01_re + s2_term; acc_a10_re <= acc_a10_re + s2_term; end
        4'd7:  begin acc_m00 <= acc_m00 + s2_term;       acc_m11 <= acc_m11 + s2_term; end
        4'd8:  begin acc_a00_im <= BIAS_A - s2_term;     acc_a11_im <= BIAS_A + s2_term; end
        4'd9:  begin acc_a01_im <= acc_a01_im + s2_term; acc_a10_im <= acc_a10_im - s2_term; end
        4'd10: begin acc_m00 <= acc_m00 + s2_term;       acc_m11 <= acc_m11 + s2_term; end
        4'd11: begin acc_a00_im <= acc_a00_im + s2_term; acc_a11_im <= acc_a11_im - s2_term; end
        default: ;
      endcase
    end
  end

  logic signed [35:0] m00_re;
  logic signed [35:0] m00_im;
  logic signed [35:0] m11_re;
  logic signed [35:0] m11_im;
  logic signed [35:0] a01_re;
  logic signed [35:0] a01_im;
  logic signed [35:0] a10_re;
  logic signed [35:0] a10_im;

  always_ff @(posedge clk) begin
    if (ce && at(26)) begin
      m00_re <= 36'(acc_m00 >>> 20);
      m00_im <= 36'(acc_a00_im >>> 20);
      m11_re <= 36'(acc_m11 >>> 20);
      m11_im <= 36'(acc_a11_im >>> 20);
      a01_re <= 36'(acc_a01_re >>> 20);
      a01_im <= 36'(acc_a01_im >>> 20);
      a10_re <= 36'(acc_a10_re >>> 20);
      a10_im <= 36'(acc_a10_im >>> 20);
    end
  end

  //--------------------------------------------------------------------------
  // Stage 3: determinant and adjugate product N = adj(M) Q
  //--------------------------------------------------------------------------
  logic signed [35:0] s3_a;
  logic signed [35:0] s3_b;
  logic [35:0]        s3_x;
  logic [35:0]        s3_y;
  logic signed [53:0] s3_part [2];
  logic signed [71:0] s3_prod;

  always_comb begin
    unique case ((phase - 4'd11))
      4'd0:  begin s3_a = m00_re; s3_b = m11_re;    end
      4'd1:  begin s3_a = m00_im; s3_b = m11_im;    end
      4'd2:  begin s3_a = a01_re; s3_b = a10_re;    end
      4'd3:  begin s3_a = a01_im; s3_b = a10_im;    end
      4'd4:  begin s3_a = m11_re; s3_b = q_late[0]; end
      4'd5:  begin s3_a = a01_re; s3_b = q_late[2]; end
      4'd6:  begin s3_a = a01_im; s3_b = q_late[3]; end
      4'd7:  begin s3_a = m00_re; s3_b = q_late[1]; end
      4'd8:  begin s3_a = a10_re; s3_b = q_late[2]; end
      4'd9:  begin s3_a = a10_im; s3_b = q_late[3]; end
      4'd10: begin s3_a = m11_re; s3_b = q_late[2]; end
      4'd11: begin s3_a = m11_im; s3_b = q_late[3]; end
      4'd12: begin s3_a = a01_re; s3_b = q_late[1]; end
      4'd13: begin s3_a = m11_re; s3_b = q_late[3]; end
      4'd14: begin s3_a = m11_im; s3_b = q_late[2]; end
      default: begin s3_a = a01_im; s3_b = q_late[1]; end
    endcase
    s3_x = split2(64'(s3_a));
    s3_y = split2(64'(s3_b));
  end

  sic_fusion_mul #(.YL(2)) u_mul3_low  (.clk, .ce, .x(s3_x[17:0]),  .y(s3_y), .p(s3_part[0]));
  sic_fusion_mul #(.YL(2)) u_mul3_high (.clk, .ce, .x(s3_x[35:18]), .y(s3_y), .p(s3_part[1]));

  always_ff @(posedge clk) begin
    if (ce) s3_prod <= 72'(s3_part[0]) + (72'(s3_part[1]) <<< 18);
  end

  // Accumulate D and the four N sums in turn
  logic signed [75:0] s3_acc;
  logic signed [75:0] s3_base;
  logic               s3_first;
  logic               s3_negate;
  logic signed [59:0] det_shifted;
  logic [55:0]        det;
  logic signed [55:0] n_val [4];

  always_comb begin
    s3_first  = 1'b0;
    s3_negate = 1'b0;
    unique case ((phase - 4'd15))
      4'd0, 4'd4, 4'd7, 4'd10, 4'd13: s3_first = 1'b1;
      default: ;
    endcase
    unique case ((phase - 4'd15))
      4'd1, 4'd2, 4'd5, 4'd6, 4'd8, 4'd11, 4'd12, 4'd15: s3_negate = 1'b1;
      default: ;
    endcase
    s3_base = s3_first ? 76'sh8000 : s3_acc;
    det_shifted = 60'(s3_acc >>> 16);
  end

  always_ff @(posedge clk) begin
    if (ce && running) begin
      s3_acc <= s3_negate ? s3_base - 76'(s3_prod) : s3_base + 76'(s3_prod);
      if (at(35)) det <= (det_shifted < 60'sh10000) ? 56'h10000 : 56'(det_shifted);
      if (at(38)) n_val[0] <= 56'(s3_acc >>> 16);
      if (at(41)) n_val[1] <= 56'(s3_acc >>> 16);
      if (at(44)) n_val[2] <= 56'(s3_acc >>> 16);
      if (at(47)) n_val[3] <= 56'(s3_acc >>> 16);
    end
  end

  // Normalise D for the reciprocal
  logic [5*LEAD_GROUPS-1:0] det_groups;
  logic [5:0]               det_msb;
  logic [5:0]               det_left;
  logic [5:0]               det_position;
  logic [17:0]              mantissa;
  logic [17:0]              recip;
  logic                     recip_valid;

  assign det_position = 6'(lead_position(det_groups));

  always_ff @(posedge clk) begin
    if (ce) begin
      if (at(36)) det_groups <= lead_groups(80'(det));
      if (at(37)) begin
        det_msb  <= det_position;
        det_left <= 6'd54 - det_position;
      end
      if (at(38)) mantissa <= 18'(({det[54:0], 9'b0} << det_left) >> 46);
    end
  end

  sic_recip u_recip (
    .clk,
    .ce,
    .valid_in  (phase_is[7]),
    .x         (mantissa),
    .valid_out (recip_valid),
    .y         (recip)
  );

`ifndef SYNTHESIS
  // Check the reciprocal arrives before stage 5 takes it
  always_ff @(posedge clk) begin
    if (ce && running && recip_valid && !(at(39 + RECIP_LATENCY) && recip[17]))
      $error("%m: reciprocal out of schedule");
  end
`endif

  //--------------------------------------------------------------------------
  // Stage 5: P' = N y scaled by the exponent
  //--------------------------------------------------------------------------
  logic [5:0]         msb_copy;
  logic signed [71:0] round_bias;
  logic [5:0]         scale_shift;
  logic signed [55:0] n_copy [4];
  logic [53:0]        n_limbs [4];

  // Decode the rounding bit and the shift ahead of the scaling
  always_ff @(posedge clk) begin
    if (ce) begin
      if (at(50)) msb_copy <= det_msb;
      if (at(60)) begin
        round_bias  <= 72'sd1 <<< (msb_copy + 6'd1);
        scale_shift <= msb_copy + 6'd2;
      end
      for (int i = 0; i < 4; i++) begin
        if (at(53)) begin
          n_copy[i]  <= n_val[i];
          n_limbs[i] <= split3(64'(n_val[i]));
        end
      end
    end
  end

  // Value and limb of a stage 5 step, three limbs per value
  function automatic logic [3:0] value_limb(input logic [3:0] index);
    unique case (index)
      4'd0:    return {2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd2};
      4'd3:    return {2'd1, 2'd0};
      4'd4:    return {2'd1, 2'd1};
      4'd5:    return {2'd1, 2'd2};
      4'd6:    return {2'd2, 2'd0};
      4'd7:    return {2'd2, 2'd1};
      4'd8:    return {2'd2, 2'd2};
      4'd9:    return {2'd3, 2'd0};
      4'd10:   return {2'd3, 2'd1};
      default: return {2'd3, 2'd2};
    endcase
  endfunction

  logic [3:0]         s5_index;
  logic [3:0]         s5_back;
  logic [1:0]         s5_value;
  logic [1:0]         s5_limb;
  logic [53:0]        s5_limbs;
  logic signed [17:0] s5_x;
  logic signed [35:0] s5_prod;

  always_comb begin
    s5_index = (phase - 4'd9);
    {s5_value, s5_limb} = value_limb(s5_index);
    s5_limbs = n_limbs[s5_value];
    s5_x     = (s5_limb == 2'd0) ? s5_limbs[17:0] : (s5_limb == 2'd1) ? s5_limbs[35:18] : s5_limbs[53:36];
  end

  sic_fusion_mul #(.YL(1)) u_mul5 (.clk, .ce, .x(s5_x), .y($signed({1'b0, recip[16:0]})), .p(s5_prod));

  logic signed [71:0] s5_acc;
  logic signed [71:0] s5_round;
  logic signed [71:0] s5_scaled;
  logic signed [31:0] p_scaled [4];
  logic [1:0]         s5_back_value;
  logic [1:0]         s5_back_limb;

  always_comb begin
    s5_back = (phase - 4'd11);
    {s5_back_value, s5_back_limb} = value_limb(s5_back);
  end

  always_ff @(posedge clk) begin
    if (ce && running) begin
      if (s5_back < 4'd12) begin
        unique case (s5_back_limb)
          2'd0:    s5_acc <= (72'(n_copy[s5_back_value]) <<< 17) + 72'(s5_prod);
          2'd1:    s5_acc <= s5_acc + (72'(s5_prod) <<< 18);
          default: s5_acc <= s5_acc + (72'(s5_prod) <<< 36);
        endcase
      end
      if (at(62) || at(65) || at(68) || at(71)) s5_round <= s5_acc + round_bias;
      if (at(63) || at(66) || at(69) || at(72)) s5_scaled <= s5_round >>> scale_shift;
      if (at(64)) p_scaled[0] <= sat32(s5_scaled);
      if (at(67)) p_scaled[1] <= sat32(s5_scaled);
      if (at(70)) p_scaled[2] <= sat32(s5_scaled);
      if (at(73)) p_scaled[3] <= sat32(s5_scaled);
    end
  end

  //--------------------------------------------------------------------------
  // Stage 6: clamp of the diagonal and the off-diagonal
  //--------------------------------------------------------------------------
  logic [30:0] p00_clamped;
  logic [30:0] p11_clamped;
  logic [30:0] p00_keep;
  logic [30:0] p11_keep;
  logic [30:0] bound_left;
  logic [30:0] bound_right;

  always_ff @(posedge clk) begin
    if (ce) begin
      if (at(65)) p00_clamped <= clamp_diag(p_scaled[0]);
      if (at(68)) p11_clamped <= clamp_diag(p_scaled[1]);
      if (at(69)) begin
        bound_left  <= p00_clamped - pmin;
        bound_right <= p11_clamped - pmin;
        p00_keep    <= p00_clamped;
        p11_keep    <= p11_clamped;
      end
    end
  end

  logic [3:0]         s6_index;
  logic [35:0]        s6_x_limbs;
  logic [35:0]        s6_y;
  logic signed [17:0] s6_x;
  logic signed [53:0] s6_prod;

  always_comb begin
    s6_index = (phase - 4'd6);
    unique case (s6_index)
      4'd0, 4'd1: begin s6_x_limbs = split2(64'(bound_left)); s6_y = split2(64'(bound_right)); end
      4'd2, 4'd3: begin s6_x_limbs = split2(64'(p_scaled[2])); s6_y = split2(64'(p_scaled[2])); end
      default:    begin s6_x_limbs = split2(64'(p_scaled[3])); s6_y = split2(64'(p_scaled[3])); end
    endcase
    s6_x = s6_index[0] ? s6_x_limbs[35:18] : s6_x_limbs[17:0];
  end

  sic_fusion_mul #(.YL(2)) u_mul6 (.clk, .ce, .x(s6_x), .y(s6_y), .p(s6_prod));

  logic signed [65:0] bound_acc;
  logic        [65:0] bound;
  logic signed [65:0] energy_acc;
  logic        [65:0] energy;
  logic [5*LEAD_GROUPS-1:0] bound_groups;
  logic [5*LEAD_GROUPS-1:0] energy_groups;
  logic [6:0]         bound_length;
  logic [6:0]         energy_length;
  logic [5:0]         shift_guess;
  logic [65:0]        bound_shifted;
  logic [5:0]         shift;
  logic               bound_zero;
  logic [32:0]        mag_re;
  logic [32:0]        mag_im;
  logic               neg_re;
  logic               neg_im;
  logic [31:0]        mag_re_shifted;
  logic [31:0]        mag_im_shifted;

  always_ff @(posedge clk) begin
    if (ce && running) begin
      // Form B and E
      if (at(73)) bound_acc <= 66'(s6_prod);
      if (at(74)) bound <= bound_acc + (66'(s6_prod) <<< 18);
      if (at(75)) energy_acc <= 66'(s6_prod);
      if (at(76)) energy_acc <= energy_acc + (66'(s6_prod) <<< 18);
      if (at(77)) energy_acc <= energy_acc + 66'(s6_prod);
      if (at(78)) energy <= energy_acc + (66'(s6_prod) <<< 18);

      // Find the smallest k with E <= B 4^k from the bit lengths
      if (at(75)) bound_groups <= lead_groups(80'(bound));
      if (at(76)) bound_length <= lead_length(bound_groups);
      if (at(79)) energy_groups <= lead_groups(80'(energy));
      if (at(80)) energy_length <= lead_length(energy_groups);
      if (at(81)) shift_guess <= (energy_length > bound_length) ? 6'((energy_length - bound_length + 7'd1) >> 1) : 6'd0;
      if (at(82)) bound_shifted <= bound << {shift_guess, 1'b0};
      if (at(83)) begin
        shift      <= (energy <= bound_shifted) ? shift_guess : shift_guess + 6'd1;
        bound_zero <= bound == '0;
        mag_re     <= p_scaled[2][31] ? 33'(-34'(p_scaled[2])) : 33'(p_scaled[2]);
        mag_im     <= p_scaled[3][31] ? 33'(-34'(p_scaled[3])) : 33'(p_scaled[3]);
        neg_re     <= p_scaled[2][31];
        neg_im     <= p_scaled[3][31];
      end

      // Shift the magnitude, keep the sign
      if (at(84)) begin
        mag_re_shifted <= 32'(mag_re >> shift);
        mag_im_shifted <= 32'(mag_im >> shift);
      end
    end
  end

  logic signed [31:0] p01_re_clamped;
  logic signed [31:0] p01_im_clamped;
  logic [125:0]       p_final;

  assign p01_re_clamped = bound_zero ? '0 : neg_re ? -mag_re_shifted : mag_re_shifted;
  assign p01_im_clamped = bound_zero ? '0 : neg_im ? -mag_im_shifted : mag_im_shifted;

  always_ff @(posedge clk) begin
    if (ce && at(85)) p_final <= {p01_im_clamped, p01_re_clamped, p11_keep, p00_keep};
  end

  assign p_we    = access.p_we;
  assign p_waddr = access.p_waddr;
  assign p_wdata = p_final;

  //--------------------------------------------------------------------------
  // Stage 7: innovation e = c ni / 2^9 - h Gs / 2^11
  //--------------------------------------------------------------------------
  logic [143:0] h_read;
  logic [95:0]  c_read [2];
  logic [68:0]  gs_read;

  always_ff @(posedge clk) begin
    if (ce && at(64)) begin
      h_read    <= h_rdata;
      c_read[0] <= snap_c0;
      c_read[1] <= snap_c1;
      gs_read   <= gs_rdata;
    end
  end

  // Operands of both row lanes
  logic [3:0]         s7_index;
  logic [1:0]         s7_output;
  logic [1:0]         s7_term;
  logic [22:0]        s7_gs;
  logic signed [17:0] s7_x [2];
  logic [35:0]        s7_y [2];
  logic signed [53:0] s7_prod [2];

  function automatic logic signed [17:0] h_part(input logic [143:0] word, input int row, input int index);
    return word[18 * (4 * row + index) +: 18];
  endfunction

  always_comb begin
    s7_index  = (phase - 4'd1);
    s7_output = s7_index[3:2];
    s7_term   = s7_index[1:0];
    unique case (s7_term)
      2'd1:    s7_gs = gs_read[22:0];
      2'd2:    s7_gs = gs_read[45:23];
      default: s7_gs = gs_read[68:46];
    endcase
    for (int r = 0; r < 2; r++) begin
      if (s7_term == 2'd0) begin
        s7_x[r] = $signed({2'b00, ni});
        unique case (s7_output)
          2'd0:    s7_y[r] = split2(64'($signed(c_read[r][23:0])));
          2'd1:    s7_y[r] = split2(64'($signed(c_read[r][47:24])));
          2'd2:    s7_y[r] = split2(64'($signed(c_read[r][71:48])));
          default: s7_y[r] = split2(64'($signed(c_read[r][95:72])));
        endcase
      end else begin
        s7_y[r] = split2(64'($signed(s7_gs)));
        unique case ({s7_output, s7_term})
          {2'd0, 2'd1}: s7_x[r] = h_part(h_read, r, 0);
          {2'd0, 2'd2}: s7_x[r] = h_part(h_read, r, 2);
          {2'd0, 2'd3}: s7_x[r] = h_part(h_read, r, 3);
          {2'd1, 2'd1}: s7_x[r] = h_part(h_read, r, 1);
          {2'd1, 2'd2}: s7_x[r] = h_part(h_read, r, 3);
          {2'd1, 2'd3}: s7_x[r] = h_part(h_read, r, 2);
          {2'd2, 2'd1}: s7_x[r] = h_part(h_read, r, 2);
          {2'd2, 2'd2}: s7_x[r] = h_part(h_read, r, 0);
          {2'd2, 2'd3}: s7_x[r] = h_part(h_read, r, 1);
          {2'd3, 2'd1}: s7_x[r] = h_part(h_read, r, 3);
          {2'd3, 2'd2}: s7_x[r] = h_part(h_read, r, 1);
          default:      s7_x[r] = h_part(h_read, r, 0);
        endcase
      end
    end
  end

  sic_fusion_mul #(.YL(2)) u_mul7_row0 (.clk, .ce, .x(s7_x[0]), .y(s7_y[0]), .p(s7_prod[0]));
  sic_fusion_mul #(.YL(2)) u_mul7_row1 (.clk, .ce, .x(s7_x[1]), .y(s7_y[1]), .p(s7_prod[1]));

  // Round cs and hg separately, then subtract
  logic [3:0]         s7_back;
  logic               s7_negate;
  logic signed [31:0] cs_val [2];
  logic signed [43:0] hg_acc [2];
  logic signed [31:0] e_val [2][4];

  always_comb begin
    s7_back   = (phase - 4'd4);
    s7_negate = (s7_back == 4'd7) || (s7_back == 4'd11);
  end

  always_ff @(posedge clk) begin
    if (ce && running) begin
      for (int r = 0; r < 2; r++) begin
        unique case (s7_back[1:0])
          2'd0: begin
            cs_val[r] <= 32'((56'(s7_prod[r]) + 56'sh100) >>> 9);
            e_val[r][s7_back[3:2] - 2'd1] <= cs_val[r] - 32'(hg_acc[r] >>> 11);
          end
          2'd1:    hg_acc[r] <= 44'sh400 + 44'(s7_prod[r]);
          default: hg_acc[r] <= s7_negate ? hg_acc[r] - 44'(s7_prod[r]) : hg_acc[r] + 44'(s7_prod[r]);
        endcase
      end
    end
  end

  //--------------------------------------------------------------------------
  // Stage 8: row update d = e P'
  //--------------------------------------------------------------------------
  logic [35:0]        e_keep [2][4];

  always_ff @(posedge clk) begin
    if (ce && at(85)) begin
      for (int r = 0; r < 2; r++) begin
        for (int o = 0; o < 4; o++) e_keep[r][o] <= split2(64'(e_val[r][o]));
      end
    end
  end

  logic [3:0]         s8_index;
  logic               s8_row;
  logic [1:0]         s8_sum;
  logic               s8_limb;
  logic [35:0]        s8_e_limbs [3];
  logic signed [17:0] s8_x [3];
  logic [35:0]        s8_y [3];
  logic signed [53:0] s8_prod [3];

  always_comb begin
    s8_index = (phase - 4'd6);
    s8_row   = s8_index[3];
    s8_sum   = s8_index[2:1];
    s8_limb  = s8_index[0];
    unique case (s8_sum)
      2'd0:    begin s8_e_limbs[0] = e_keep[s8_row][0]; s8_e_limbs[1] = e_keep[s8_row][2]; s8_e_limbs[2] = e_keep[s8_row][3]; end
      2'd1:    begin s8_e_limbs[0] = e_keep[s8_row][1]; s8_e_limbs[1] = e_keep[s8_row][3]; s8_e_limbs[2] = e_keep[s8_row][2]; end
      2'd2:    begin s8_e_limbs[0] = e_keep[s8_row][2]; s8_e_limbs[1] = e_keep[s8_row][0]; s8_e_limbs[2] = e_keep[s8_row][1]; end
      default: begin s8_e_limbs[0] = e_keep[s8_row][3]; s8_e_limbs[1] = e_keep[s8_row][1]; s8_e_limbs[2] = e_keep[s8_row][0]; end
    endcase
    for (int k = 0; k < 3; k++) s8_x[k] = s8_limb ? s8_e_limbs[k][35:18] : s8_e_limbs[k][17:0];
    s8_y[0] = split2(64'(s8_sum[1] ? p_final[61:31] : p_final[30:0]));
    s8_y[1] = split2(64'($signed(p_final[93:62])));
    s8_y[2] = split2(64'($signed(p_final[125:94])));
  end

  sic_fusion_mul #(.YL(2)) u_mul8_diag (.clk, .ce, .x(s8_x[0]), .y(s8_y[0]), .p(s8_prod[0]));
  sic_fusion_mul #(.YL(2)) u_mul8_re   (.clk, .ce, .x(s8_x[1]), .y(s8_y[1]), .p(s8_prod[1]));
  sic_fusion_mul #(.YL(2)) u_mul8_im   (.clk, .ce, .x(s8_x[2]), .y(s8_y[2]), .p(s8_prod[2]));

  // Sum the three lanes, then the two limbs
  logic [3:0]         s8_back;
  logic [2:0]         s8_back_sum;
  logic [2:0]         s8_done_sum;
  logic signed [57:0] s8_pair;
  logic signed [57:0] s8_lanes;
  logic signed [57:0] d_low;
  logic signed [57:0] d_low_biased;
  logic signed [57:0] d_high;
  logic signed [75:0] d_full;
  logic signed [19:0] d_val [8];

  always_comb begin
    s8_back     = (phase - 4'd9);
    s8_back_sum = s8_back[3:1];
    s8_done_sum = s8_back_sum - 3'd1;
    s8_pair  = 58'(s8_prod[0]) + 58'(s8_prod[1]);
    s8_lanes = (s8_back_sum[1:0] == 2'd1 || s8_back_sum[1:0] == 2'd2) ? s8_pair - 58'(s8_prod[2])
                                                                      : s8_pair + 58'(s8_prod[2]);
  end

  // Limit d to 20 bits. Any d beyond that range saturates h' exactly as the
  // full value would, because |h| < 2^17, so the row adder stays narrow.
  function automatic logic signed [19:0] limit20(input logic signed [50:0] value);
    if (value[50:19] == '0 || value[50:19] == '1) return value[19:0];
    return value[50] ? 20'sh80000 : 20'sh7FFFF;
  endfunction

  // Add the rounding bias to the low limb sum while the high one forms
  always_ff @(posedge clk) begin
    if (ce && running) begin
      if (!s8_back[0]) begin
        d_low  <= s8_lanes;
        d_full <= 76'(d_low_biased) + (76'(d_high) <<< 18);
      end else begin
        d_high       <= s8_lanes;
        d_low_biased <= d_low + 58'sh1000000;
        d_val[s8_done_sum] <= limit20(51'(d_full >>> 25));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Stage 9: new rows, state write and interpolation
  //--------------------------------------------------------------------------
  logic [143:0] h_old;
  logic [143:0] h_new;
  logic [143:0] h_prev;

  // Register the block RAM word before the add, its clock-to-out is long
  always_ff @(posedge clk) begin
    if (ce && at(106)) h_old <= h_rdata;
    if (ce && at(107)) begin
      for (int s = 0; s < 8; s++) begin
        h_new[18 * s +: 18] <= sat18(21'($signed(h_old[18 * s +: 18])) + 21'(d_val[s]));
      end
    end
  end

  assign h_we    = access.h_we;
  assign h_waddr = access.h_waddr;
  assign h_wdata = h_new;

  // Interpolate four tones below each pilot, then copy the last pilot. The
  // sum 4 h(j) + d (h(j+1) - h(j)) + 2 steps up by the difference once per
  // tone, so each cycle takes one narrow add.
  logic [1:0]         step;
  logic signed [20:0] ramp      [8];
  logic signed [20:0] ramp_next [8];
  logic signed [20:0] slope     [8];
  logic [143:0]       ramp_word;

  assign step = phase[1:0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ramp_next[s] = ramp[s] + slope[s];
      ramp_word[18 * s +: 18] = 18'(ramp_next[s] >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int s = 0; s < 8; s++) begin
        if (at(108)) begin
          ramp[s]  <= {h_prev[18 * s + 17], h_prev[18 * s +: 18], 2'b10};
          slope[s] <= 21'($signed(h_new[18 * s +: 18])) - 21'($signed(h_prev[18 * s +: 18]));
        end
        if (at(109) || at(110) || at(111)) ramp[s] <= ramp_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      coef_we <= 1'b0;
      if (at(108) || at(109) || at(110) || at(111)) begin
        coef_we    <= in_pass(8'(108 / TONE_SLOT)) && tone(108) != 8'd0;
        coef_tone  <= 10'({tone(108) - 8'd1, step});
        coef_wdata <= at(108) ? h_prev : ramp_word;
      end
      if (at(112) || at(113) || at(114) || at(115)) begin
        coef_we    <= in_pass(8'(112 / TONE_SLOT)) && tone(112) == 8'(PILOTS - 1);
        coef_tone  <= 10'({8'(PILOTS - 1), step});
        coef_wdata <= h_new;
      end
      if (at(111)) h_prev <= h_new;
    end
  end

endmodule
