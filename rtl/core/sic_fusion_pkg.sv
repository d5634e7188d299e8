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

  // Find the leading one in two register stages, per 16-bit group and then across groups
  localparam int LEAD_GROUPS = 5;

  function automatic logic [4:0] lead_group(input logic [15:0] bits);
    logic [7:1] half;
    logic [3:1] quarter;
    logic [3:0] position;
    position[3] = |bits[15:8];
    half        = position[3] ? bits[15:9] : bits[7:1];
    position[2] = |half[7:4];
    quarter     = position[2] ? half[7:5] : half[3:1];
    position[1] = |quarter[3:2];
    position[0] = position[1] ? quarter[3] : quarter[1];
    return {|bits, position};
  endfunction

  function automatic logic [5*LEAD_GROUPS-1:0] lead_groups(input logic [16*LEAD_GROUPS-1:0] value);
    logic [5*LEAD_GROUPS-1:0] groups;
    for (int g = 0; g < LEAD_GROUPS; g++) groups[5*g +: 5] = lead_group(value[16*g +: 16]);
    return groups;
  endfunction

  // Position of the leading one, zero for zero
  function automatic logic [6:0] lead_position(input logic [5*LEAD_GROUPS-1:0] groups);
    logic [6:0] position;
    position = '0;
    for (int g = 0; g < LEAD_GROUPS; g++) begin
      if (groups[5*g + 4]) position = {3'(g), groups[5*g +: 4]};
    end
    return position;
  endfunction

  // Number of significant bits, zero for zero
  function automatic logic [6:0] lead_length(input logic [5*LEAD_GROUPS-1:0] groups);
    logic nonzero;
    nonzero = 1'b0;
    for (int g = 0; g < LEAD_GROUPS; g++) nonzero |= groups[5*g + 4];
    return nonzero ? lead_position(groups) + 7'd1 : 7'd0;
  endfunction

endpackage
