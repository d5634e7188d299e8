// Streaming 1,024-point transform

module sic_fft
  import sic_twiddle_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        next_valid,
  output logic        out_valid,
  output logic [9:0]  out_index,
  output logic [31:0] out_data
);

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } word_t;

  // Steps from a word's entry to each pipeline register
  function automatic int pair_offset(int pair);
    int offset = 1;
    for (int index = 0; index < pair; index++)
      offset += (512 >> (2 * index)) + (256 >> (2 * index)) + 5;
    return offset;
  endfunction

  localparam int OUT_OFFSET = pair_offset(4) + 2 + 1 + 2;

  // Saturate by the top bits
  // Checking the bits above the sign, not comparing magnitudes, keeps the
  // ten butterflies off the carry chains.
  function automatic logic signed [17:0] saturate18(logic signed [20:0] value);
    if (value[20] && !(&value[19:17]))
      return -18'sd131072;
    if (!value[20] && (|value[19:17]))
      return 18'sd131071;
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] round_saturate(logic signed [19:0] value, bit halve);
    logic signed [20:0] rounded;
    rounded = halve ? (21'(value) + 21'sd1) >>> 1 : 21'(value);
    return saturate18(rounded);
  endfunction

  // Add and halve with one carry chain
  // Appending a one to both operands adds the rounding constant of RHU(a + b, 1)
  // inside the sum, so no second adder is needed.
  function automatic logic signed [17:0] halve_sum(logic signed [17:0] first, logic signed [17:0] second);
    logic signed [20:0] doubled;
    doubled = {first[17], first[17], first, 1'b1} + {second[17], second[17], second, 1'b1};
    return saturate18(doubled >>> 2);
  endfunction

  function automatic logic signed [17:0] twiddle_round(logic signed [36:0] value);
    return saturate18(21'((value + 37'sd32768) >>> 16));
  endfunction

  function automatic logic signed [15:0] output_saturate(logic signed [17:0] value);
    if (value[17] && !(&value[16:15]))
      return -16'sd32768;
    if (!value[17] && (|value[16:15]))
      return 16'sd32767;
    return value[15:0];
  endfunction

  logic        advance;
  logic [9:0]  in_count;
  logic [10:0] fill_count;

  assign advance = ce && in_valid;

  // Count words since start
  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n) begin
        in_count   <= '0;
        fill_count <= '0;
      end else if (start) begin
        in_count   <= {9'd0, in_valid};
        fill_count <= {10'd0, in_valid};
      end else if (in_valid) begin
        in_count <= in_count + 1'b1;
        if (fill_count != 11'(OUT_OFFSET))
          fill_count <= fill_count + 1'b1;
      end
    end

  // Form the count after this cycle
  // Every pipeline position is registered from it, so the delay-line
  // addresses and the twiddle indices start at flip-flops instead of a chain
  // of shared subtractions from in_count.
  logic [9:0] count_next;

  always_comb begin
    count_next = in_count;
    if (!rst_n)
      count_next = '0;
    else if (start)
      count_next = {9'd0, in_valid};
    else if (in_valid)
      count_next = in_count + 1'b1;
  end

  // Register the output position and the fill flag
  // Both feed the stall logic of the units around the transform, so they
  // come straight from flip-flops.
  logic primed;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start)
        primed <= 1'b0;
      else if (in_valid)
        primed <= fill_count >= 11'(OUT_OFFSET - 2);
    end

  assign next_valid = !start && primed;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n)
        out_valid <= 1'b0;
      else
        out_valid <= in_valid && next_valid;
      if (in_valid)
        out_index <= in_count + 10'(1 - OUT_OFFSET);
    end

  // Pair inputs
  // Every element is driven by a continuous assignment from a register and read whole, because Icarus
  // Verilog takes no array driven both by processes and by continuous assignments, and cannot select
  // a member of an array element.
  word_t pair_in [6];
  word_t first_in;

  // Register the input
  always_ff @(posedge clk)
    if (advance) begin
      first_in.re <= 18'(signed'(in_data[15:0]));
      first_in.im <= 18'(signed'(in_data[31:16]));
    end

  assign pair_in[0] = first_in;

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    localparam int HALF = 512 >> (2 * pair);
    localparam int QUARTER = 256 >> (2 * pair);
    localparam int HALF_BITS = $clog2(2 * HALF);
    localparam int QUARTER_BITS = $clog2(2 * QUARTER);
    localparam int IN_OFFSET = pair_offset(pair);
    localparam int MID_OFFSET = IN_OFFSET + HALF + 1;
    localparam int TWIDDLE_OFFSET = MID_OFFSET + QUARTER + 1;

    logic [9:0] half_position, quarter_position;
    word_t      stage_in, half_delayed, half_stored, middle;
    word_t      quarter_delayed, quarter_stored, stage_out;
    logic       half_second, quarter_second, rotate;

    assign stage_in = pair_in[pair];

    // Register the positions of both butterflies
    always_ff @(posedge clk)
      if (ce) begin
        half_position    <= count_next - 10'(IN_OFFSET);
        quarter_position <= count_next - 10'(MID_OFFSET);
      end

    assign half_second    = half_position[HALF_BITS-1];
    assign quarter_second = quarter_position[QUARTER_BITS-1];
    assign rotate         = quarter_position[QUARTER_BITS];

    // Butterfly half a block apart
    sic_fft_delay #(
      .WIDTH (36),
      .DEPTH (HALF)
    ) u_half (
      .clk      (clk),
      .ce       (ce),
      .advance  (in_valid),
      .position (half_position),
      .in_data  (half_stored),
      .out_data (half_delayed)
    );

    always_comb begin
      half_stored = stage_in;
      if (half_second) begin
        half_stored.re = round_saturate(20'(half_delayed.re) - 20'(stage_in.re), 1'b1);
        half_stored.im = round_saturate(20'(half_delayed.im) - 20'(stage_in.im), 1'b1);
      end
    end

    always_ff @(posedge clk)
      if (advance) begin
        if (half_second) begin
          middle.re <= halve_sum(half_delayed.re, stage_in.re);
          middle.im <= halve_sum(half_delayed.im, stage_in.im);
        end else begin
          middle <= half_delayed;
        end
      end

    // Rotate the second half by -j or +j
    // The rotated word keeps 19 bits, because -j applied to -2^17 gives 2^17.
    logic signed [18:0] rotated_re, rotated_im;

    always_comb begin
      rotated_re = 19'(middle.re);
      rotated_im = 19'(middle.im);
      if (rotate) begin
        if (INVERSE) begin
          rotated_re = -19'(middle.im);
          rotated_im = 19'(middle.re);
        end else begin
          rotated_re = 19'(middle.im);
          rotated_im = -19'(middle.re);
        end
      end
    end

    sic_fft_delay #(
      .WIDTH (36),
      .DEPTH (QUARTER)
    ) u_quarter (
      .clk      (clk),
      .ce       (ce),
      .advance  (in_valid),
      .position (quarter_position),
      .in_data  (quarter_stored),
      .out_data (quarter_delayed)
    );

    // Butterfly a quarter block apart
    always_comb begin
      quarter_stored = middle;
      if (quarter_second) begin
        quarter_stored.re = round_saturate(20'(quarter_delayed.re) - 20'(rotated_re), 1'b0);
        quarter_stored.im = round_saturate(20'(quarter_delayed.im) - 20'(rotated_im), 1'b0);
      end
    end

    always_ff @(posedge clk)
      if (advance) begin
        if (quarter_second) begin
          stage_out.re <= round_saturate(20'(quarter_delayed.re) + 20'(rotated_re), 1'b0);
          stage_out.im <= round_saturate(20'(quarter_delayed.im) + 20'(rotated_im), 1'b0);
        end else begin
          stage_out <= quarter_delayed;
        end
      end

    if (pair < 4) begin : g_twiddle
      localparam int STEP = 4 ** pair;
      localparam int TABLE_SIZE = 3 * QUARTER - 2;
      localparam int INDEX_BITS = $clog2(TABLE_SIZE);

      logic [9:0]                   twiddle_position;
      logic [INDEX_BITS-1:0]        column, index;
      logic [1:0]                   row;
      logic [35:0]                  table_rom [TABLE_SIZE];
      logic [35:0]                  twiddle_next;
      logic signed [17:0]           twiddle_cos, twiddle_sin;
      word_t                        operand;
      logic signed [35:0]           product_rc, product_is, product_rs, product_ic;

      // Load W(q) for the q that this pair uses
      // The table holds q = index * 4^p only, so each pair has its own
      // small ROM. The sine is negated here for the forward transform.
      initial
        for (int entry = 0; entry < TABLE_SIZE; entry++)
          table_rom[entry] = {INVERSE ? sic_twiddle_pkg::twiddle_sine(entry * STEP)
                                      : -sic_twiddle_pkg::twiddle_sine(entry * STEP),
                              sic_twiddle_pkg::twiddle_cosine(entry * STEP)};

      // Form the index n3 (h + 2 k2) of the next step
      always_ff @(posedge clk)
        if (ce)
          twiddle_position <= count_next + 10'(1 - TWIDDLE_OFFSET);

      assign column = INDEX_BITS'(twiddle_position[QUARTER_BITS-2:0]);
      assign row    = {twiddle_position[QUARTER_BITS-1], twiddle_position[QUARTER_BITS]};
      assign index  = (row[0] ? column : '0) + (row[1] ? column << 1 : '0);

      // Read the table one step ahead
      // The block RAM output then reaches a register, not a multiplier. The
      // word read on a start step is that of the old count, and it only meets
      // words from before the start.
      always_ff @(posedge clk)
        if (advance)
          twiddle_next <= table_rom[index];

      always_ff @(posedge clk)
        if (advance) begin
          {twiddle_sin, twiddle_cos} <= twiddle_next;
          operand                    <= stage_out;
        end

      // Multiply
      always_ff @(posedge clk)
        if (advance) begin
          product_rc <= operand.re * twiddle_cos;
          product_is <= operand.im * twiddle_sin;
          product_rs <= operand.re * twiddle_sin;
          product_ic <= operand.im * twiddle_cos;
        end

      // Round and saturate
      word_t twiddled;

      always_ff @(posedge clk)
        if (advance) begin
          twiddled.re <= twiddle_round(37'(product_rc) - 37'(product_is));
          twiddled.im <= twiddle_round(37'(product_rs) + 37'(product_ic));
        end

      assign pair_in[pair + 1] = twiddled;
    end else begin : g_last
      assign pair_in[pair + 1] = stage_out;
    end
  end

  // Saturate the output to 16 bits
  word_t last_out;

  assign last_out = pair_in[5];
  assign out_data = {output_saturate(last_out.im), output_saturate(last_out.re)};

endmodule
