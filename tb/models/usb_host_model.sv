// USB FIFO bridge and host model

module usb_host_model
  import shell_host_pkg::*;
#(
  parameter int          HALF_PERIOD_PS = 5000,
  parameter int unsigned SEED           = 1,
  parameter int          TIMEOUT_CLOCKS = 400000
) (
  output logic       usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  timeunit 1ps;
  timeprecision 1ps;

  // bridge FIFOs
  int unsigned to_fpga [$];
  int unsigned from_fpga [$];
  int          protocol_errors;
  int unsigned random_state;
  bit          throttle_tx;
  bit          throttle_rx;
  int          txe_hold;
  int          rxf_hold;
  int          words_sent;
  int          words_received;
  int          txe_high_clocks;
  bit          checking;

  initial begin
    usb_clk         = 1'b0;
    protocol_errors = 0;
    random_state    = SEED;
    throttle_tx     = 1'b0;
    throttle_rx     = 1'b0;
    txe_hold        = 0;
    rxf_hold        = 0;
    words_sent      = 0;
    words_received  = 0;
    txe_high_clocks = 0;
    checking        = 1'b0;
  end

  always #(HALF_PERIOD_PS * 1ps) usb_clk = ~usb_clk;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  // drive the head word while the FPGA lets the bridge drive the bus
  logic [31:0] head_word;

  initial head_word = '0;

  assign usb_data  = !usb_oe_n ? head_word : 32'hz;
  assign usb_be    = !usb_oe_n ? 4'hF : 4'hz;

  // flags, words and rule checks at every edge
  always @(posedge usb_clk) begin
    if (checking && !usb_rd_n && usb_oe_n) begin
      protocol_errors++;
      $display("[usb model] %0t: rd_n low while oe_n high", $time);
    end
    if (checking && !usb_wr_n && !usb_oe_n) begin
      protocol_errors++;
      $display("[usb model] %0t: wr_n low while oe_n low", $time);
    end
    if (checking && !usb_siwu_n) begin
      protocol_errors++;
      $display("[usb model] %0t: siwu_n driven low", $time);
    end

    if (!usb_rd_n && !usb_rxf_n && to_fpga.size() != 0) begin
      void'(to_fpga.pop_front());
      words_sent++;
    end

    if (!usb_wr_n && !usb_txe_n) begin
      if (usb_be !== 4'hF) begin
        protocol_errors++;
        $display("[usb model] %0t: byte enables %b on a write", $time, usb_be);
      end
      from_fpga.push_back(usb_data);
      words_received++;
    end

    // Keep txe_n high for at least two edges once it rises, as the bridge does.
    if (txe_hold > 0)
      txe_hold--;
    else if (throttle_tx && next_random() % 16 == 0)
      txe_hold = 2 + next_random() % 24;
    usb_txe_n <= txe_hold > 0;

    if (rxf_hold > 0)
      rxf_hold--;
    else if (throttle_rx && next_random() % 12 == 0)
      rxf_hold = 1 + next_random() % 12;
    usb_rxf_n <= to_fpga.size() == 0 || rxf_hold > 0;
    head_word <= to_fpga.size() != 0 ? to_fpga[0] : 32'h0;
  end

  initial begin
    usb_txe_n = 1'b1;
    usb_rxf_n = 1'b1;
  end

  // host side
  task automatic flush();
    to_fpga.delete();
    from_fpga.delete();
  endtask

  task automatic send(input int unsigned word);
    to_fpga.push_back(word);
  endtask

  task automatic receive(output int unsigned word, output bit ok);
    int waited = 0;
    while (from_fpga.size() == 0 && waited < TIMEOUT_CLOCKS) begin
      @(posedge usb_clk);
      waited++;
    end
    ok = from_fpga.size() != 0;
    word = ok ? from_fpga.pop_front() : 32'hDEAD_DEAD;
    if (!ok) begin
      protocol_errors++;
      $display("[usb model] %0t: no response word after %0d clocks", $time, TIMEOUT_CLOCKS);
    end
  endtask

  // read the echo and check it
  task automatic expect_header(input int unsigned header, output bit ok);
    int unsigned word;
    receive(word, ok);
    if (ok && word != header) begin
      protocol_errors++;
      ok = 1'b0;
      $display("[usb model] %0t: header echo %08h, sent %08h", $time, word, header);
    end
  endtask

  task automatic finish_status(output int unsigned status, output int unsigned items);
    int unsigned word;
    bit ok;
    receive(word, ok);
    status = word & 32'hFF;
    items  = word >> 8;
  endtask

  // One-word register accesses
  task automatic reg_write_word(input int unsigned address, input int unsigned word, input int unsigned tag,
                                output int unsigned status);
    int unsigned header = {OP_REG_WRITE, 8'(tag), 16'd1};
    int unsigned items;
    bit ok;
    send(header);
    send(address);
    send(word);
    expect_header(header, ok);
    finish_status(status, items);
  endtask

  task automatic reg_read_word(input int unsigned address, input int unsigned tag, output int unsigned word,
                               output int unsigned status);
    int unsigned header = {OP_REG_READ, 8'(tag), 16'd1};
    int unsigned items;
    bit ok;
    send(header);
    send(address);
    expect_header(header, ok);
    word = 32'hDEAD_BEEF;
    if (address[1:0] == 0 && address < 32'h10000)
      receive(word, ok);
    finish_status(status, items);
  endtask

  // Leave out the tasks with queue arguments in Icarus Verilog, which crashes on them even uncalled
`ifndef __ICARUS__
  task automatic reg_write(input int unsigned address, input int unsigned data [$], input int unsigned tag,
                           output int unsigned status, output int unsigned items);
    int unsigned header = {OP_REG_WRITE, 8'(tag), 16'(data.size())};
    bit ok;
    send(header);
    send(address);
    foreach (data[i]) send(data[i]);
    expect_header(header, ok);
    finish_status(status, items);
  endtask

  task automatic reg_read(input int unsigned address, input int count, input int unsigned tag,
                          output int unsigned data [$], output int unsigned status, output int unsigned items);
    int unsigned header = {OP_REG_READ, 8'(tag), 16'(count)};
    int unsigned word;
    bit ok;
    send(header);
    send(address);
    expect_header(header, ok);
    data.delete();
    if (count > 0 && header[15:0] != 0 && address[1:0] == 0 && address < 32'h10000 &&
        address + 4 * (count - 1) <= 32'hFFFC)
      for (int i = 0; i < count; i++) begin
        receive(word, ok);
        data.push_back(word);
      end
    finish_status(status, items);
  endtask

  task automatic mem_write(input bit memory_b, input int unsigned address, input int unsigned data [$],
                           input int unsigned tag, output int unsigned status, output int unsigned items);
    int unsigned header = {OP_MEM_WRITE, 8'(tag), 16'd0};
    bit ok;
    send(header);
    send({memory_b, 8'd0, 23'(address)});
    send(data.size());
    foreach (data[i]) send(data[i]);
    expect_header(header, ok);
    finish_status(status, items);
  endtask

  task automatic mem_read(input bit memory_b, input int unsigned address, input int length,
                          input int unsigned tag, output int unsigned data [$], output int unsigned status,
                          output int unsigned items);
    int unsigned header = {OP_MEM_READ, 8'(tag), 16'd0};
    int unsigned word;
    bit ok;
    send(header);
    send({memory_b, 8'd0, 23'(address)});
    send(length);
    expect_header(header, ok);
    data.delete();
    if (length > 0 && address + length <= 32'h800000)
      for (int i = 0; i < length; i++) begin
        receive(word, ok);
        data.push_back(word);
      end
    finish_status(status, items);
  endtask

  // a trace entry comes back as two words
  task automatic trace_read(input int first, input int count, input int expect_payload, input int unsigned tag,
                            output logic [35:0] entries [$], output int unsigned status,
                            output int unsigned items);
    int unsigned header = {OP_TRACE_READ, 8'(tag), 16'd0};
    int unsigned low;
    int unsigned high;
    bit ok;
    send(header);
    send(first);
    send(count);
    expect_header(header, ok);
    entries.delete();
    if (expect_payload != 0)
      for (int i = 0; i < count; i++) begin
        receive(low, ok);
        receive(high, ok);
        if (high > 15) begin
          protocol_errors++;
          $display("[usb model] %0t: trace entry upper word %08h", $time, high);
        end
        entries.push_back({high[3:0], low});
      end
    finish_status(status, items);
  endtask
`endif

  // a raw word that is not a packet header
  task automatic bad_header(input int unsigned word, output int unsigned status);
    int unsigned items;
    bit ok;
    send(word);
    expect_header(word, ok);
    finish_status(status, items);
  endtask

endmodule
