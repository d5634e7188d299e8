// Fusion multiplier lane

module sic_fusion_mul #(
  parameter int YL = 2
) (
  input  logic                       clk,
  input  logic                       ce,
  input  logic signed [17:0]         x,
  input  logic        [18*YL-1:0]    y,
  output logic signed [18*YL+17:0]   p
);

  logic signed [17:0] x_reg;
  logic signed [17:0] y_reg [YL];
  logic signed [35:0] part [YL];

  // Register operands, then multiply
  always_ff @(posedge clk) begin
    if (ce) begin
      x_reg <= x;
      for (int i = 0; i < YL; i++) y_reg[i] <= y[18*i +: 18];
      for (int i = 0; i < YL; i++) part[i] <= x_reg * y_reg[i];
    end
  end

  // Add the limb products
  if (YL == 1) begin : g_single
    assign p = part[0];
  end else begin : g_pair
    always_ff @(posedge clk) begin
      if (ce) p <= 54'(part[0]) + (54'(part[1]) <<< 18);
    end
  end

endmodule
