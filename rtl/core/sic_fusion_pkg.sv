// Fusion arithmetic helpers

package sic_fusion_pkg;

  localparam int PILOTS = 153;
  localparam int TONES = 612;
  localparam int TONE_SLOT = 16;
  localparam int RECIP_LATENCY = 18;

  // Split into signed-digit limbs of weight 2^18
  function automatic logic [35:0] split2(input logic signed [63:0] value);
    return {18'((value >>> 18) + 64'(value[17])), value[17:0]};
  endfunction

  function automatic logic [53:0] split3(input logic signed [63:0] value);
    logic signed [45:0] middle;
    middle = 46'((value >>> 18) + 64'(value[17]));
    return {18'((middle >>> 18) + 46'(middle[17])), middle[17:0], value[17:0]};
  endfunction

  // Number of significant bits, zero for zero
  function automatic logic [6:0] bit_length(input logic [65:0] value);
    logic [6:0] length;
    length = '0;
    for (int i = 0; i < 66; i++) begin
      if (value[i]) length = 7'(i + 1);
    end
    return length;
  endfunction

endpackage
