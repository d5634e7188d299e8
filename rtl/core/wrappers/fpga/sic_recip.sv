// Reciprocal unit, FPGA view

module sic_recip (
  input  logic        clk,
  input  logic        ce,
  input  logic        valid_in,
  input  logic [17:0] x,
  output logic        valid_out,
  output logic [17:0] y
);

  localparam int STAGES = 17;

  logic [17:0] remainder [STAGES];
  logic [17:0] divisor   [STAGES];
  logic [16:0] quotient  [STAGES];
  logic        valid     [STAGES];
  logic [18:0] next      [STAGES];

  // Restoring step: quotient bit on top, new remainder below
  function automatic logic [18:0] restore(input logic [17:0] rem, input logic [17:0] div);
    logic [18:0] difference;
    difference = {rem, 1'b0} - {1'b0, div};
    return difference[18] ? {1'b0, rem[16:0], 1'b0} : {1'b1, difference[17:0]};
  endfunction

  always_comb begin
    for (int k = 0; k < STAGES; k++) next[k] = restore(remainder[k], divisor[k]);
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      // Load the remainder left after quotient bit 17
      remainder[0] <= 18'(19'h40000 - {1'b0, x});
      divisor[0]   <= x;
      quotient[0]  <= '0;
      valid[0]     <= valid_in;

      // Restore one quotient bit per stage
      for (int k = 1; k < STAGES; k++) begin
        remainder[k] <= next[k-1][17:0];
        quotient[k]  <= {quotient[k-1][15:0], next[k-1][18]};
        divisor[k]   <= divisor[k-1];
        valid[k]     <= valid[k-1];
      end

      // Take the last bit and hold the result
      valid_out <= valid[STAGES-1];
      if (valid[STAGES-1]) y <= {1'b1, quotient[STAGES-1][15:0], next[STAGES-1][18]};
    end
  end

endmodule
