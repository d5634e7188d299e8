// Transform delay line

module sic_fft_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             advance,
  input  logic [9:0]       position,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Only the low position bits address the memory
  logic unused_position;
  assign unused_position = ^position;

  if (DEPTH >= 32) begin : g_memory
    localparam int ADDRESS_BITS = $clog2(DEPTH);

    logic [ADDRESS_BITS-1:0] write_address, read_address;

    // Read the word written DEPTH - 1 steps ago
    // It is the word that this step's write will replace one step later, so
    // the read and write addresses always differ.
    assign write_address = position[ADDRESS_BITS-1:0];
    assign read_address  = write_address + 1'b1;

    sic_sram_1r1w #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_memory (
      .clk   (clk),
      .ce    (ce),
      .we    (advance),
      .waddr (write_address),
      .wdata (in_data),
      .re    (advance),
      .raddr (read_address),
      .rdata (out_data)
    );
  end else begin : g_shift
    logic [WIDTH-1:0] stages [DEPTH];

    // Shift on every step
    always_ff @(posedge clk)
      if (ce && advance) begin
        stages[0] <= in_data;
        for (int index = 1; index < DEPTH; index++)
          stages[index] <= stages[index - 1];
      end

    assign out_data = stages[DEPTH - 1];
  end

endmodule
