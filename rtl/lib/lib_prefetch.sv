// Show-ahead stage after a FIFO with read latency

module lib_prefetch #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             src_empty,
  output logic             src_pop,
  input  logic [WIDTH-1:0] src_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  if (DEPTH < 2) begin : g_bad_depth
    $error("lib_prefetch needs DEPTH >= 2");
  end

  // Entry 0 is the head, and the valid bits fill from it upwards
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             arriving;
  logic             leave;

  assign leave = out_pop & valid[0];

  // Fetch only while the words held and the word on its way leave room, so that the decision does
  // not wait for this clock's pop. Three entries then keep up with a pop on every clock.
  assign src_pop = ~src_empty & (arriving ? ~valid[DEPTH-2] : ~valid[DEPTH-1]);

  always_ff @(posedge clk)
    if (!rst_n || clear)
      arriving <= 1'b0;
    else
      arriving <= src_pop;

  // Shift down on a pop and put the arriving word above the last one kept
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             above_valid;
    logic [WIDTH-1:0] above;
    logic             kept;
    logic             below;

    if (i == DEPTH - 1) begin : g_top
      assign above_valid = 1'b0;
      assign above       = '0;
    end else begin : g_lower
      assign above_valid = valid[i+1];
      assign above       = entry[i+1];
    end

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_upper
      assign below = leave ? valid[i] : valid[i-1];
    end

    assign kept = leave ? above_valid : valid[i];

    always_ff @(posedge clk)
      if (!rst_n || clear)
        valid[i] <= 1'b0;
      else
        valid[i] <= kept | (arriving & below);

    always_ff @(posedge clk)
      entry[i] <= kept ? (leave ? above : entry[i]) : src_data;
  end

  assign out_valid = valid[0];
  assign out_data  = entry[0];

endmodule
