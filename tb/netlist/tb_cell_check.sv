// Block RAM and multiplier cell model check against the RTL
`timescale 1ns / 1ps

module tb_cell_check;

  localparam int CYCLES = 12000;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [10:0] write_address = '0;
  logic [35:0] write_data = '0;
  logic [3:0]  write_bytes = '0;
  logic [10:0] read_address = '0;
  logic [35:0] netlist_write_data;

  wire  [197:0] rtl_out;
  wire  [197:0] netlist_out;

  always #5 clk = ~clk;

  cell_harness u_rtl (
    .clk (clk), .write_enable (write_enable), .write_address (write_address), .write_data (write_data),
    .write_bytes (write_bytes), .read_address (read_address),
    .wide_data (rtl_out[35:0]), .half_data (rtl_out[53:36]), .half_old (rtl_out[71:54]),
    .narrow_data (rtl_out[80:72]), .narrow_old (rtl_out[89:81]), .table_data (rtl_out[125:90]),
    .signed_product (rtl_out[161:126]), .unsigned_product (rtl_out[197:162])
  );

  cell_harness_netlist u_netlist (
    .clk (clk), .write_enable (write_enable), .write_address (write_address), .write_data (netlist_write_data),
    .write_bytes (write_bytes), .read_address (read_address),
    .wide_data (netlist_out[35:0]), .half_data (netlist_out[53:36]), .half_old (netlist_out[71:54]),
    .narrow_data (netlist_out[80:72]), .narrow_old (netlist_out[89:81]), .table_data (netlist_out[125:90]),
    .signed_product (netlist_out[161:126]), .unsigned_product (netlist_out[197:162])
  );

  // +fault=data gives the netlist one write word with a flipped bit, which the comparison must catch
  string fault;
  bit    flip = 1'b0;

  assign netlist_write_data = write_data ^ {35'd0, flip};

  int passed = 0;
  int failed = 0;
  int compared = 0;
  int differ = 0;

  task automatic check(input bit ok, input string text);
    if (ok) passed++;
    else failed++;
    $display("[tb_cell_check] %s %s", ok ? "PASS" : "FAIL", text);
  endtask

  // Compare every output whose RTL value is known, a little after each edge
  always @(posedge clk) begin
    #1;
    for (int field = 0; field < 8; field++) begin
      logic [35:0] rtl_value;
      logic [35:0] netlist_value;
      case (field)
        0: begin rtl_value = rtl_out[35:0];           netlist_value = netlist_out[35:0];           end
        1: begin rtl_value = 36'(rtl_out[53:36]);     netlist_value = 36'(netlist_out[53:36]);     end
        2: begin rtl_value = 36'(rtl_out[71:54]);     netlist_value = 36'(netlist_out[71:54]);     end
        3: begin rtl_value = 36'(rtl_out[80:72]);     netlist_value = 36'(netlist_out[80:72]);     end
        4: begin rtl_value = 36'(rtl_out[89:81]);     netlist_value = 36'(netlist_out[89:81]);     end
        5: begin rtl_value = rtl_out[125:90];         netlist_value = netlist_out[125:90];         end
        6: begin rtl_value = rtl_out[161:126];        netlist_value = netlist_out[161:126];        end
        default: begin rtl_value = rtl_out[197:162];  netlist_value = netlist_out[197:162];        end
      endcase
      if ((^rtl_value) !== 1'bx) begin
        compared++;
        if (netlist_value !== rtl_value) begin
          differ++;
          if (differ <= 5)
            $display("[tb_cell_check] %0t: output %0d netlist %h, RTL %h", $time, field, netlist_value, rtl_value);
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("fault=%s", fault));

    // Fill every word, then random traffic with reads of the words just written
    for (int address = 0; address < 2048; address++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_address = 11'(address);
      write_data    = {$urandom, $urandom};
      write_bytes   = 4'hF;
      read_address  = 11'(address - 3);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      write_enable  = $urandom_range(1);
      write_address = $urandom_range(15) == 0 ? read_address : 11'($urandom);
      write_data    = {$urandom, $urandom};
      write_bytes   = 4'($urandom);
      read_address  = $urandom_range(3) == 0 ? write_address : 11'($urandom);
      flip          = fault == "data" && cycle == CYCLES / 2;
    end
    @(negedge clk);
    write_enable = 1'b0;
    repeat (4) @(negedge clk);

    check(compared > 8 * CYCLES, $sformatf("%0d outputs compared", compared));
    check(differ == 0, $sformatf("netlist with the cell models equals the RTL, %0d outputs differ", differ));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
