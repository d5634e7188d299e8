// Pilot cross-correlation estimator

module sic_estimator
  import sic_pkg::*;
#(
  parameter bit HAS_G01 = 1'b1
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        rst_n,

  // Step control
  input  logic        start,
  input  logic        run,
  input  logic [4:0]  window_len,
  input  logic [13:0] guard_mask,
  input  logic [31:0] q_base,
  output logic        busy,

  // Demodulator tones and the signs of the transmitted tones, Q above I
  input  logic        tone_valid,
  input  logic [9:0]  tone_index,
  input  logic [31:0] tone_y,
  input  logic [3:0]  sym_index,
  input  logic [6:0]  slot_index,
  input  logic [1:0]  x_sign_0,
  input  logic [1:0]  x_sign_1,

  // Snapshot towards fusion
  output logic        snap_ready,
  output logic [31:0] snap_q,
  output logic [5:0]  snap_gd,
  input  logic        snap_taken,
  output logic        snap_overrun,
  input  logic        snap_clk,
  input  logic        snap_ce,
  input  logic        snap_re,
  input  logic [7:0]  snap_addr,
  output logic [95:0] snap_c,
  output logic [13:0] snap_g01
);

  localparam int C_BITS = 4 * ACC_WIDTH;
  localparam int WIDTH  = HAS_G01 ? C_BITS + 2 * G01_WIDTH : C_BITS;

  typedef logic signed [ACC_WIDTH-1:0] acc_t;
  typedef logic signed [G01_WIDTH-1:0] g01_t;

  logic [4:0] guard_count;
  logic       write_bank;
  logic       read_bank;

  // Register the demodulator tone and select pilot tones of guard symbols
  logic [15:0] guard_lookup;
  logic        pilot_tone;
  logic [7:0]  pilot_index;
  logic [6:0]  pilot_slot;
  logic [31:0] pilot_y;
  logic [1:0]  pilot_sign_0;
  logic [1:0]  pilot_sign_1;
  logic        window_first;
  logic        window_last;
  logic        symbol_end;

  assign guard_lookup = {2'b00, guard_mask};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pilot_tone <= 1'b0;
    else if (ce)
      pilot_tone <= tone_valid && run && !start && guard_lookup[sym_index] && tone_index[1:0] == 2'b00;

  always_ff @(posedge clk)
    if (ce) begin
      pilot_index  <= tone_index[9:2];
      pilot_slot   <= slot_index;
      pilot_y      <= tone_y;
      pilot_sign_0 <= x_sign_0;
      pilot_sign_1 <= x_sign_1;
    end

  assign window_first = guard_count == 5'd0;
  assign window_last  = guard_count == window_len - 5'd1;
  assign symbol_end   = pilot_tone && pilot_index == 8'(PILOTS - 1);

  // Count guard symbols of the open window
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      guard_count <= '0;
    else if (ce) begin
      if (start)
        guard_count <= '0;
      else if (symbol_end)
        guard_count <= window_last ? 5'd0 : guard_count + 5'd1;
    end

  // Multiply by conj(u), which only adds or subtracts
  typedef logic signed [17:0] term_t;

  function automatic term_t correlate_re(input logic [1:0] sign, input logic signed [15:0] y_re,
                                         input logic signed [15:0] y_im);
    term_t real_term = sign[0] ? -term_t'(y_re) : term_t'(y_re);
    term_t imag_term = sign[1] ? -term_t'(y_im) : term_t'(y_im);
    return real_term + imag_term;
  endfunction

  function automatic term_t correlate_im(input logic [1:0] sign, input logic signed [15:0] y_re,
                                         input logic signed [15:0] y_im);
    term_t imag_term = sign[0] ? -term_t'(y_im) : term_t'(y_im);
    term_t real_term = sign[1] ? term_t'(y_re) : -term_t'(y_re);
    return imag_term + real_term;
  endfunction

  // u_0 conj(u_1) has parts of -2, 0 or +2
  function automatic g01_t gram_re(input logic [1:0] sign_0, input logic [1:0] sign_1);
    return g01_t'((sign_0[0] ^ sign_1[0]) ? -1 : 1) + g01_t'((sign_0[1] ^ sign_1[1]) ? -1 : 1);
  endfunction

  function automatic g01_t gram_im(input logic [1:0] sign_0, input logic [1:0] sign_1);
    return g01_t'((sign_0[1] ^ sign_1[0]) ? -1 : 1) - g01_t'((sign_0[0] ^ sign_1[1]) ? -1 : 1);
  endfunction

  // Register the terms of the pilot tone
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic [7:0] stage_index;
  logic [6:0] stage_slot;
  term_t      term_c0_re, term_c0_im, term_c1_re, term_c1_im;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (ce)
      stage_valid <= pilot_tone && run && !start;

  always_ff @(posedge clk)
    if (ce && pilot_tone) begin
      stage_first <= window_first;
      stage_last  <= window_last;
      stage_index <= pilot_index;
      stage_slot  <= pilot_slot;
      term_c0_re  <= correlate_re(pilot_sign_0, pilot_y[15:0], pilot_y[31:16]);
      term_c0_im  <= correlate_im(pilot_sign_0, pilot_y[15:0], pilot_y[31:16]);
      term_c1_re  <= correlate_re(pilot_sign_1, pilot_y[15:0], pilot_y[31:16]);
      term_c1_im  <= correlate_im(pilot_sign_1, pilot_y[15:0], pilot_y[31:16]);
    end

  // Read the running sums
  logic [WIDTH-1:0] sum_read;
  logic [WIDTH-1:0] sum_write;
  logic             add_valid;
  logic             add_first;
  logic             add_last;
  logic [7:0]       add_index;
  logic [6:0]       add_slot;
  logic [WIDTH-1:0] add_read;
  term_t            add_c0_re, add_c0_im, add_c1_re, add_c1_im;

  sic_sram_1r1w #(
    .WIDTH (WIDTH),
    .DEPTH (PILOTS)
  ) u_sums (
    .clk   (clk),
    .ce    (ce),
    .we    (add_valid && !add_last),
    .waddr (add_index),
    .wdata (sum_write),
    .re    (pilot_tone && !window_first),
    .raddr (pilot_index),
    .rdata (sum_read)
  );

  // Register the read sums, keeping the block RAM output off the adders

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      add_valid <= 1'b0;
    else if (ce)
      add_valid <= stage_valid && run && !start;

  always_ff @(posedge clk)
    if (ce && stage_valid) begin
      add_first <= stage_first;
      add_last  <= stage_last;
      add_index <= stage_index;
      add_slot  <= stage_slot;
      add_read  <= sum_read;
      add_c0_re <= term_c0_re;
      add_c0_im <= term_c0_im;
      add_c1_re <= term_c1_re;
      add_c1_im <= term_c1_im;
    end

  // Add the pilot terms to the running sums
  acc_t sum_c0_re, sum_c0_im, sum_c1_re, sum_c1_im;

  always_comb begin
    sum_c0_re  = (add_first ? '0 : acc_t'(add_read[0*ACC_WIDTH +: ACC_WIDTH])) + acc_t'(add_c0_re);
    sum_c0_im  = (add_first ? '0 : acc_t'(add_read[1*ACC_WIDTH +: ACC_WIDTH])) + acc_t'(add_c0_im);
    sum_c1_re  = (add_first ? '0 : acc_t'(add_read[2*ACC_WIDTH +: ACC_WIDTH])) + acc_t'(add_c1_re);
    sum_c1_im  = (add_first ? '0 : acc_t'(add_read[3*ACC_WIDTH +: ACC_WIDTH])) + acc_t'(add_c1_im);
  end

  if (HAS_G01) begin : g_with_gram
    g01_t term_g01_re, term_g01_im, add_g01_re, add_g01_im, sum_g01_re, sum_g01_im;

    always_ff @(posedge clk) begin
      if (ce && pilot_tone) begin
        term_g01_re <= gram_re(pilot_sign_0, pilot_sign_1);
        term_g01_im <= gram_im(pilot_sign_0, pilot_sign_1);
      end
      if (ce && stage_valid) begin
        add_g01_re <= term_g01_re;
        add_g01_im <= term_g01_im;
      end
    end

    assign sum_g01_re = (add_first ? '0 : g01_t'(add_read[C_BITS +: G01_WIDTH])) + add_g01_re;
    assign sum_g01_im = (add_first ? '0 : g01_t'(add_read[C_BITS + G01_WIDTH +: G01_WIDTH])) + add_g01_im;
    assign sum_write  = WIDTH'({sum_g01_im, sum_g01_re, sum_c1_im, sum_c1_re, sum_c0_im, sum_c0_re});
  end else begin : g_without_gram
    assign sum_write = WIDTH'({sum_c1_im, sum_c1_re, sum_c0_im, sum_c0_re});
  end

  // Write the last symbol of a window into the free snapshot bank
  logic [WIDTH-1:0] snap_word;

  sic_sram_1r1w_2c #(
    .WIDTH (WIDTH),
    .DEPTH (512)
  ) u_snapshot (
    .wclk  (clk),
    .wce   (ce),
    .we    (add_valid && add_last),
    .waddr ({write_bank, add_index}),
    .wdata (sum_write),
    .rclk  (snap_clk),
    .rce   (snap_ce),
    .re    (snap_re),
    .raddr ({read_bank, snap_addr}),
    .rdata (snap_word)
  );

  assign snap_c = snap_word[C_BITS-1:0];

  if (HAS_G01) begin : g_gram_out
    assign snap_g01 = snap_word[WIDTH-1 -: 2 * G01_WIDTH];
  end else begin : g_no_gram_out
    assign snap_g01 = '0;
  end

  // Close the window after its last pilot tone
  wire window_close = add_valid && add_last && add_index == 8'(PILOTS - 1) && run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snap_ready   <= 1'b0;
      snap_overrun <= 1'b0;
      snap_q       <= '0;
      snap_gd      <= '0;
      write_bank   <= 1'b0;
      read_bank    <= 1'b1;
    end else if (ce) begin
      if (window_close) begin
        snap_ready   <= 1'b1;
        snap_overrun <= snap_ready && !snap_taken;
        snap_q       <= q_base + 32'(add_slot);
        snap_gd      <= {window_len, 1'b0};
        write_bank   <= !write_bank;
        read_bank    <= write_bank;
      end else begin
        snap_overrun <= 1'b0;
        if (snap_taken)
          snap_ready <= 1'b0;
      end
    end

  assign busy = pilot_tone || stage_valid || add_valid || snap_ready;

`ifndef SYNTHESIS
  // Flag a snapshot that fusion has not taken in time
  always_ff @(posedge clk)
    if (ce && window_close && snap_ready && !snap_taken)
      $error("%m: window closed while the previous snapshot is still pending");
`endif

endmodule
