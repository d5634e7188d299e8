// Gray-pointer asynchronous FIFO

module cdc_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_full,
  output logic [ADDR_BITS:0]   wr_level,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty,
  output logic [ADDR_BITS:0]   rd_level
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  if (ADDR_BITS < 1) begin : g_bad_depth
    $error("cdc_fifo needs ADDR_BITS >= 1");
  end

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // reset handshake
  logic wr_reset_n;
  logic wr_up;
  logic rd_reset_n;
  logic rd_up;

  cdc_reset_link u_link (
    .a_clk     (wr_clk),
    .a_rst_n   (wr_rst_n),
    .a_reset_n (wr_reset_n),
    .a_up      (wr_up),
    .b_clk     (rd_clk),
    .b_rst_n   (rd_rst_n),
    .b_reset_n (rd_reset_n),
    .b_up      (rd_up)
  );

  // The read port never needs a word written in the same clock, so no collision logic is built.
  (* no_rw_check *)
  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_ptr_plus;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync_meta;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_seen;
  logic [ADDR_BITS:0] wr_level_q;
  logic               wr_push;

  assign wr_push = wr_en & ~wr_full;

  always_ff @(posedge wr_clk)
    if (wr_push)
      storage[wr_ptr[ADDR_BITS-1:0]] <= wr_data;

  // Keep the pointer and its successor in registers, so that wr_en only selects between results
  // worked out from registers.
  always_ff @(posedge wr_clk)
    if (!wr_reset_n) begin
      wr_ptr      <= '0;
      wr_ptr_plus <= {{ADDR_BITS{1'b0}}, 1'b1};
      wr_gray     <= '0;
      wr_level_q  <= '0;
    end else if (wr_push) begin
      wr_ptr      <= wr_ptr_plus;
      wr_ptr_plus <= wr_ptr_plus + 1'b1;
      wr_gray     <= to_gray(wr_ptr_plus);
      wr_level_q  <= wr_ptr_plus - rd_seen;
    end else begin
      wr_level_q  <= wr_ptr - rd_seen;
    end

  // Hold the pointer synchronizer clear until the read half is seen released. Its pointer is stale
  // until then when the read clock has stopped.
  always_ff @(posedge wr_clk)
    if (!wr_reset_n || !wr_up) begin
      rd_gray_sync_meta <= '0;
      rd_gray_sync      <= '0;
      rd_seen           <= '0;
    end else begin
      rd_gray_sync_meta <= rd_gray;
      rd_gray_sync      <= rd_gray_sync_meta;
      rd_seen           <= to_binary(rd_gray_sync);
    end

  assign wr_level = wr_level_q;
  assign wr_full  = ~wr_up | wr_level_q[ADDR_BITS];

  // read side, show-ahead
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_ptr_plus;
  logic [ADDR_BITS:0] wr_gray_sync_meta;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] wr_seen;
  logic [ADDR_BITS:0] rd_level_q;
  logic [ADDR_BITS:0] rd_held;
  logic [ADDR_BITS:0] rd_held_after_pop;
  logic               rd_none_q;
  logic [WIDTH-1:0]   rd_head;
  logic               rd_pop;

  assign rd_pop            = rd_en & ~rd_empty;
  assign rd_held           = wr_seen - rd_ptr;
  assign rd_held_after_pop = wr_seen - rd_ptr_plus;

  // Read the next head on every edge. A word is visible only three edges after its pointer arrives,
  // so the head has been read again after the write by then.
  always_ff @(posedge rd_clk)
    rd_head <= storage[rd_pop ? rd_ptr_plus[ADDR_BITS-1:0] : rd_ptr[ADDR_BITS-1:0]];

  // Keep the empty flag in its own register, so that rd_en sees it straight from a flip-flop
  always_ff @(posedge rd_clk)
    if (!rd_reset_n) begin
      rd_ptr      <= '0;
      rd_ptr_plus <= {{ADDR_BITS{1'b0}}, 1'b1};
      rd_gray     <= '0;
      rd_level_q  <= '0;
      rd_none_q   <= 1'b1;
    end else if (rd_pop) begin
      rd_ptr      <= rd_ptr_plus;
      rd_ptr_plus <= rd_ptr_plus + 1'b1;
      rd_gray     <= to_gray(rd_ptr_plus);
      rd_level_q  <= rd_held_after_pop;
      rd_none_q   <= rd_held_after_pop == '0;
    end else begin
      rd_level_q  <= rd_held;
      rd_none_q   <= rd_held == '0;
    end

  always_ff @(posedge rd_clk)
    if (!rd_reset_n || !rd_up) begin
      wr_gray_sync_meta <= '0;
      wr_gray_sync      <= '0;
      wr_seen           <= '0;
    end else begin
      wr_gray_sync_meta <= wr_gray;
      wr_gray_sync      <= wr_gray_sync_meta;
      wr_seen           <= to_binary(wr_gray_sync);
    end

  assign rd_data  = rd_head;
  assign rd_level = rd_level_q;
  assign rd_empty = ~rd_up | rd_none_q;

endmodule
