// Toggle handshake for one word

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ack
);

  // reset handshake
  logic src_reset_n;
  logic src_up;
  logic dst_reset_n;
  logic dst_up;

  cdc_reset_link u_link (
    .a_clk     (src_clk),
    .a_rst_n   (src_rst_n),
    .a_reset_n (src_reset_n),
    .a_up      (src_up),
    .b_clk     (dst_clk),
    .b_rst_n   (dst_rst_n),
    .b_reset_n (dst_reset_n),
    .b_up      (dst_up)
  );

  // source: hold the word and toggle the request
  logic             request;
  logic [WIDTH-1:0] hold_data;
  logic             acknowledge;
  logic             ack_sync_meta;
  logic             ack_sync;

  always_ff @(posedge src_clk)
    if (!src_reset_n) begin
      request   <= 1'b0;
      hold_data <= '0;
    end else if (src_valid && src_ready) begin
      request   <= ~request;
      hold_data <= src_data;
    end

  // Hold each synchronizer clear until the far half is seen released, because a far half without
  // a clock keeps its old state.
  always_ff @(posedge src_clk)
    if (!src_reset_n || !src_up) begin
      ack_sync_meta <= 1'b0;
      ack_sync      <= 1'b0;
    end else begin
      ack_sync_meta <= acknowledge;
      ack_sync      <= ack_sync_meta;
    end

  assign src_ready = src_up & (ack_sync == request);

  // destination: capture on a new request, acknowledge on dst_ack
  logic             req_sync_meta;
  logic             req_sync;
  logic             valid_q;
  logic [WIDTH-1:0] dst_data_sync;

  always_ff @(posedge dst_clk)
    if (!dst_reset_n || !dst_up) begin
      req_sync_meta <= 1'b0;
      req_sync      <= 1'b0;
    end else begin
      req_sync_meta <= request;
      req_sync      <= req_sync_meta;
    end

  always_ff @(posedge dst_clk)
    if (!dst_reset_n) begin
      acknowledge   <= 1'b0;
      valid_q       <= 1'b0;
      dst_data_sync <= '0;
    end else if (valid_q) begin
      if (dst_ack) begin
        valid_q     <= 1'b0;
        acknowledge <= ~acknowledge;
      end
    end else if (req_sync != acknowledge) begin
      // hold_data has been stable since the request toggled
      valid_q       <= 1'b1;
      dst_data_sync <= hold_data;
    end

  assign dst_valid = valid_q;
  assign dst_data  = dst_data_sync;

endmodule
