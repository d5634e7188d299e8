// Reciprocal unit, silicon view

module sic_recip (
  input  logic        clk,
  input  logic        ce,
  input  logic        valid_in,
  input  logic [17:0] x,
  output logic        valid_out,
  output logic [17:0] y
);

  localparam int PAIRS = 8;
  localparam int DELAY = sic_fusion_pkg::RECIP_LATENCY - PAIRS - 3;

  logic [17:0] remainder    [PAIRS+1];
  logic [17:0] divisor      [PAIRS+1];
  logic [15:0] quotient     [PAIRS+1];
  logic        valid        [PAIRS+1];
  logic [18:0] first        [PAIRS+1];
  logic [18:0] second       [PAIRS+1];
  logic [16:0] result       [DELAY+1];
  logic        result_valid [DELAY+1];

  // Restoring step: quotient bit on top, new remainder below
  function automatic logic [18:0] restore(input logic [17:0] rem, input logic [17:0] div);
    logic [18:0] difference;
    difference = {rem, 1'b0} - {1'b0, div};
    return difference[18] ? {1'b0, rem[16:0], 1'b0} : {1'b1, difference[17:0]};
  endfunction

  always_comb begin
    for (int k = 0; k <= PAIRS; k++) begin
      first[k]  = restore(remainder[k], divisor[k]);
      second[k] = restore(first[k][17:0], divisor[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      // Load the remainder left after quotient bit 17
      remainder[0] <= 18'(19'h40000 - {1'b0, x});
      divisor[0]   <= x;
      quotient[0]  <= '0;
      valid[0]     <= valid_in;

      // Restore two quotient bits per stage
      for (int k = 1; k <= PAIRS; k++) begin
        remainder[k] <= second[k-1][17:0];
        quotient[k]  <= {quotient[k-1][13:0], first[k-1][18], second[k-1][18]};
        divisor[k]   <= divisor[k-1];
        valid[k]     <= valid[k-1];
      end

      // Take the last bit, then retime to the common latency
      result[0]       <= {quotient[PAIRS], first[PAIRS][18]};
      result_valid[0] <= valid[PAIRS];
      for (int k = 1; k <= DELAY; k++) begin
        result[k]       <= result[k-1];
        result_valid[k] <= result_valid[k-1];
      end

      // Hold the result
      valid_out <= result_valid[DELAY];
      if (result_valid[DELAY]) y <= {1'b1, result[DELAY]};
    end
  end

endmodule
