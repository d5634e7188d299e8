// Core stand-in for the host testbench

module tb_host_core #(
  parameter int READ_WORDS  = 96,
  parameter int WRITE_WORDS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_ce,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_step,
  input  logic [6:0]  cmd_slots,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [1:0]  step,
  output logic        fusion_idle,
  output logic        in_a_rd,
  input  logic [31:0] in_a_data,
  output logic        in_b_rd,
  input  logic [31:0] in_b_data,
  output logic        out_wr,
  output logic [31:0] out_data,
  output logic [35:0] probe
);

  // registers with random wait states
  logic [31:0] registers [16];
  logic [1:0]  wait_count;
  logic [15:0] lfsr;

  always_ff @(posedge clk)
    if (!rst_n)
      lfsr <= 16'hACE1;
    else
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      wait_count <= '0;
      for (int i = 0; i < 16; i++)
        registers[i] <= 32'h100 + 32'(i);
    end else if (apb_psel && apb_penable) begin
      if (apb_pready) begin
        wait_count <= lfsr[1:0];
        if (apb_pwrite && apb_paddr[11:6] == 6'd0 && apb_paddr[5:2] != 4'd0)
          registers[apb_paddr[5:2]] <= apb_pwdata;
      end else begin
        wait_count <= wait_count - 1'b1;
      end
    end

  assign apb_pready  = wait_count == '0;
  assign apb_pslverr = apb_paddr[11];
  assign apb_prdata  = apb_paddr[11:6] != 6'd0 ? 32'd0 :
                       apb_paddr[5:2] == 4'd0 ? 32'h5C1C_0001 : registers[apb_paddr[5:2]];

  // steps: read, write, then done, or stop on an abort
  int          commands;
  logic [1:0]  last_step;
  logic [6:0]  last_slots;
  int          read_a;
  int          read_b;
  int          written;
  int          abort_countdown;
  int          zero_feed_errors;
  int          aborts_seen;
  int unsigned seen_a [$];
  int unsigned seen_b [$];
  logic [31:0] cycle;

  assign cmd_ready   = !busy;
  assign fusion_idle = !busy;
  assign in_a_rd     = busy && read_a < READ_WORDS && abort_countdown < 0;
  assign in_b_rd     = busy && step == 2'd2 && read_b < READ_WORDS && abort_countdown < 0;
  assign out_wr      = busy && written < WRITE_WORDS && read_a >= WRITE_WORDS / 2 && abort_countdown < 0;
  assign out_data    = (step == 2'd1 ? 32'hC0DE_0000 : 32'hE500_0000) + 32'(written);
  assign probe       = {4'hA, cycle};

  always_ff @(posedge clk)
    if (!rst_n)
      cycle <= '0;
    else
      cycle <= cycle + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      step            <= '0;
      read_a          <= 0;
      read_b          <= 0;
      written         <= 0;
      abort_countdown <= -1;
      commands        <= 0;
      last_step       <= '0;
      last_slots      <= '0;
      zero_feed_errors <= 0;
      aborts_seen     <= 0;
    end else if (root_ce) begin
      done <= 1'b0;
      if (abort && ((in_a_rd && in_a_data != '0) || (in_b_rd && in_b_data != '0)))
        zero_feed_errors <= zero_feed_errors + 1;

      if (!busy) begin
        if (cmd_valid) begin
          busy       <= 1'b1;
          step       <= cmd_step;
          last_step  <= cmd_step;
          last_slots <= cmd_slots;
          commands   <= commands + 1;
          read_a     <= 0;
          read_b     <= 0;
          written    <= 0;
          seen_a.delete();
          seen_b.delete();
        end
      end else if (abort_countdown == 0) begin
        busy            <= 1'b0;
        step            <= '0;
        abort_countdown <= -1;
      end else if (abort_countdown > 0) begin
        abort_countdown <= abort_countdown - 1;
      end else if (abort) begin
        abort_countdown <= 20;
        aborts_seen     <= aborts_seen + 1;
      end else begin
        if (in_a_rd) begin
          read_a <= read_a + 1;
          seen_a.push_back(in_a_data);
        end
        if (in_b_rd) begin
          read_b <= read_b + 1;
          seen_b.push_back(in_b_data);
        end
        if (out_wr)
          written <= written + 1;
        if (read_a >= READ_WORDS && (step != 2'd2 || read_b >= READ_WORDS) && written >= WRITE_WORDS) begin
          busy <= 1'b0;
          done <= 1'b1;
          step <= '0;
        end
      end
    end

endmodule
