// Toggle pulse synchronizer

module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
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

  // toggle on each accepted pulse
  logic toggle;

  always_ff @(posedge src_clk)
    if (!src_reset_n)
      toggle <= 1'b0;
    else if (src_pulse && src_up)
      toggle <= ~toggle;

  // detect each toggle edge, held clear until the source half is seen released
  logic toggle_sync_meta;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge dst_clk)
    if (!dst_reset_n || !dst_up) begin
      toggle_sync_meta <= 1'b0;
      toggle_sync      <= 1'b0;
      toggle_seen      <= 1'b0;
    end else begin
      toggle_sync_meta <= toggle;
      toggle_sync      <= toggle_sync_meta;
      toggle_seen      <= toggle_sync;
    end

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
