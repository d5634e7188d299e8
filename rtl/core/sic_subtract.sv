// Leakage subtraction and subband extraction

module sic_subtract
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         rst_n,
  input  logic         slow_strobe,

  input  logic [9:0]   subband_start,
  input  logic [9:0]   subband_len,

  // Demodulator tone and the transmitted tones
  input  logic         tone_valid,
  input  logic [9:0]   tone_index,
  input  logic [31:0]  tone_y,
  input  logic [31:0]  x_0,
  input  logic [31:0]  x_1,

  // Coefficient read port
  output logic         coef_re,
  output logic [9:0]   coef_addr,
  input  logic [71:0]  coef_row,

  // Result
  output logic         res_valid,
  output logic [31:0]  res_data
);

  typedef logic signed [COEF_WIDTH-1:0] coef_t;
  typedef logic signed [15:0]           sample_t;
  typedef logic signed [33:0]           product_t;
  typedef logic signed [35:0]           sum_t;

  logic [5:0] valid;

  // Take a tone on the edge that the demodulator output changes after
  wire take = slow_strobe && tone_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else if (ce)
      valid <= {valid[4:0], take};

  // Capture the tone
  logic [9:0] in_tone;
  logic       in_band;
  sample_t    in_y_re, in_y_im;
  sample_t    in_x0_re, in_x0_im, in_x1_re, in_x1_im;

  always_ff @(posedge clk)
    if (ce && take) begin
      in_tone  <= tone_index;
      in_band  <= tone_index >= subband_start && 11'(tone_index) < 11'(subband_start) + 11'(subband_len);
      in_y_re  <= tone_y[15:0];
      in_y_im  <= tone_y[31:16];
      in_x0_re <= x_0[15:0];
      in_x0_im <= x_0[31:16];
      in_x1_re <= x_1[15:0];
      in_x1_im <= x_1[31:16];
    end

  // Read the coefficients of the tone
  assign coef_re   = valid[0];
  assign coef_addr = in_tone;

  // Present one complex product a cycle to the multipliers
  coef_t   op_h_re, op_h_im, hold_h1_re, hold_h1_im;
  sample_t op_x_re, op_x_im;

  wire [35:0] h0_word = coef_row[35:0];
  wire [35:0] h1_word = coef_row[71:36];

  always_ff @(posedge clk)
    if (ce) begin
      if (valid[1]) begin
        op_h_re    <= h0_word[17:0];
        op_h_im    <= h0_word[35:18];
        op_x_re    <= in_x0_re;
        op_x_im    <= in_x0_im;
        hold_h1_re <= h1_word[17:0];
        hold_h1_im <= h1_word[35:18];
      end else if (valid[2]) begin
        op_h_re    <= hold_h1_re;
        op_h_im    <= hold_h1_im;
        op_x_re    <= in_x1_re;
        op_x_im    <= in_x1_im;
      end
    end

  // Multiply
  product_t prod_rr, prod_ii, prod_ri, prod_ir;

  always_ff @(posedge clk)
    if (ce) begin
      prod_rr <= op_h_re * op_x_re;
      prod_ii <= op_h_im * op_x_im;
      prod_ri <= op_h_re * op_x_im;
      prod_ir <= op_h_im * op_x_re;
    end

  // Sum both transmitters
  sum_t first_re, first_im, v_re, v_im;
  sum_t term_re, term_im;

  assign term_re = sum_t'(prod_rr) - sum_t'(prod_ii);
  assign term_im = sum_t'(prod_ri) + sum_t'(prod_ir);

  always_ff @(posedge clk)
    if (ce) begin
      if (valid[3]) begin
        first_re <= term_re;
        first_im <= term_im;
      end
      if (valid[4]) begin
        v_re <= first_re + term_re;
        v_im <= first_im + term_im;
      end
    end

  // Keep y and the band flag for the last stage
  sample_t late_y_re, late_y_im;
  logic    late_band;

  always_ff @(posedge clk)
    if (ce && valid[2]) begin
      late_y_re <= in_y_re;
      late_y_im <= in_y_im;
      late_band <= in_band;
    end

  // Subtract the rounded leakage and saturate
  function automatic sample_t cancel(input sample_t y, input sum_t v);
    logic signed [21:0] leak = 22'((v + sum_t'(1 <<< (COEF_FRAC - 1))) >>> COEF_FRAC);
    logic signed [21:0] diff = 22'(y) - leak;
    if (diff > 22'sd32767)
      return 16'sh7FFF;
    if (diff < -22'sd32768)
      return 16'sh8000;
    return diff[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      res_valid <= 1'b0;
    else if (ce)
      res_valid <= valid[5] && late_band;

  always_ff @(posedge clk)
    if (ce && valid[5])
      res_data <= {cancel(late_y_im, v_im), cancel(late_y_re, v_re)};

endmodule
