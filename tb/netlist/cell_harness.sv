// Block RAM and multiplier shapes of the image for the cell model check

module cell_harness (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [35:0] write_data,
  input  logic [3:0]  write_bytes,
  input  logic [10:0] read_address,
  output logic [35:0] wide_data,
  output logic [17:0] half_data,
  output logic [17:0] half_old,
  output logic [8:0]  narrow_data,
  output logic [8:0]  narrow_old,
  output logic [35:0] table_data,
  output logic [35:0] signed_product,
  output logic [35:0] unsigned_product
);

  // Simple dual port, 512 words of 36 bits with byte enables
  logic [35:0] wide [512];

  always_ff @(posedge clk) begin
    if (write_enable)
      for (int i = 0; i < 4; i++)
        if (write_bytes[i]) wide[write_address[8:0]][i*9 +: 9] <= write_data[i*9 +: 9];
    wide_data <= wide[read_address[8:0]];
  end

  // Read-before-write port and a read port, 1,024 words of 18 bits
  logic [17:0] half [1024];

  always_ff @(posedge clk) begin
    if (write_enable) half[write_address[9:0]] <= write_data[17:0];
    half_old <= half[write_address[9:0]];
  end

  always_ff @(posedge clk)
    half_data <= half[read_address[9:0]];

  // The same at 2,048 words of 9 bits
  logic [8:0] narrow [2048];

  always_ff @(posedge clk) begin
    if (write_enable) narrow[write_address] <= write_data[8:0];
    narrow_old <= narrow[write_address];
  end

  always_ff @(posedge clk)
    narrow_data <= narrow[read_address];

  // Initialised table of 512 words of 36 bits
  logic [35:0] contents [512];

  initial
    for (int i = 0; i < 512; i++)
      contents[i] = {4'(i), 32'(i * 32'h9E37_79B9)};

  always_ff @(posedge clk)
    table_data <= contents[read_address[8:0]];

  // Signed and unsigned 18 by 18 products of the write word's halves
  always_ff @(posedge clk) begin
    signed_product   <= $signed(write_data[17:0]) * $signed(write_data[35:18]);
    unsigned_product <= write_data[17:0] * write_data[35:18];
  end

endmodule
