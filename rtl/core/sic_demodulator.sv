// Receive demodulator

module sic_demodulator (
  input  logic        clk,
  input  logic        ce,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  slots,
  input  logic [6:0]  wo,
  output logic        busy,
  output logic        done,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_drain,
  output logic        tone_valid,
  output logic [9:0]  tone_index,
  output logic [31:0] tone_y,
  output logic        tone_last,
  output logic [3:0]  sym_index,
  output logic [6:0]  slot_index
);

  localparam int TONES = 612;
  localparam int HALF_TONES = 306;

  function automatic logic [9:0] reverse_bits(logic [9:0] value);
    logic [9:0] reversed;
    for (int index = 0; index < 10; index++)
      reversed[index] = value[9 - index];
    return reversed;
  endfunction

  logic [10:0] total_symbols;
  logic [6:0]  window_offset;

  // Latch the burst parameters
  always_ff @(posedge clk)
    if (ce && start) begin
      total_symbols <= (11'(slots) << 4) - (11'(slots) << 1);
      window_offset <= wo;
    end

  // Track the capture position
  logic [10:0] symbol_sample, symbol_length, window_first;
  logic [3:0]  in_symbol_in_slot;
  logic [10:0] in_symbols;
  logic        input_done, in_window, advance, draining;
  logic [31:0] feed_data;
  logic [10:0] written_symbols;

  assign input_done    = in_symbols == total_symbols;
  assign symbol_length = (in_symbol_in_slot == 4'd0) ? 11'd1112 : 11'd1096;
  assign window_first  = symbol_length - 11'd1024 - 11'(window_offset);
  assign in_window     = symbol_sample >= window_first && symbol_sample < window_first + 11'd1024;

  // Feed nothing on a start edge
  // A start while busy restarts the unit, so a sample fed on that edge
  // would belong to the aborted burst and shift the new one.
  logic running;
  assign running = busy && !start;

  // Push window samples, then internal zeros until the last symbol is out
  // Drain samples only step the pipeline. Their data are replaced by zero,
  // so nothing from the stream after the burst can reach an output.
  assign draining  = input_done && written_symbols != total_symbols;
  assign advance   = running && smp_valid && (input_done ? draining : in_window);
  assign feed_data = input_done ? 32'd0 : smp_data;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        symbol_sample     <= '0;
        in_symbol_in_slot <= '0;
        in_symbols        <= '0;
      end else if (busy && smp_valid && !input_done) begin
        symbol_sample <= symbol_sample + 1'b1;
        if (symbol_sample == symbol_length - 1'b1) begin
          symbol_sample     <= '0;
          in_symbols        <= in_symbols + 1'b1;
          in_symbol_in_slot <= (in_symbol_in_slot == 4'd13) ? 4'd0 : in_symbol_in_slot + 1'b1;
        end
      end
    end

  logic        fft_next_valid, fft_out_valid, fft_step, fft_in_valid;
  logic [9:0]  fft_out_index;
  logic [31:0] fft_out_data, fft_word;

  // Register the transform input
  // The window decision then ends at a few flip-flops, and the enables of the
  // whole pipeline come from one.
  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start)
        fft_step <= 1'b0;
      else
        fft_step <= advance;
      if (advance)
        fft_word <= feed_data;
    end

  assign fft_in_valid = fft_step && !start;

  sic_fft #(
    .INVERSE (1'b0)
  ) u_fft (
    .clk        (clk),
    .ce         (ce),
    .rst_n      (rst_n),
    .start      (start),
    .in_valid   (fft_in_valid),
    .in_data    (fft_word),
    .next_valid (fft_next_valid),
    .out_valid  (fft_out_valid),
    .out_index  (fft_out_index),
    .out_data   (fft_out_data)
  );

  // Keep the tone bins, two banks in tone order
  logic [9:0]  out_bin, out_tone;
  logic        write_enable, write_last, write_bank;
  logic [1:0]  bank_full;
  logic        read_active, read_bank, read_last;
  logic [9:0]  read_tone;
  logic [10:0] read_symbols;
  logic [3:0]  read_symbol_in_slot;
  logic [6:0]  read_slot;
  logic [31:0] buffer_data;

  assign out_bin      = reverse_bits(fft_out_index);
  assign out_tone     = out_bin + 10'(HALF_TONES);
  assign write_enable = fft_out_valid && written_symbols != total_symbols && out_tone < 10'(TONES);
  assign write_last   = fft_out_valid && written_symbols != total_symbols && fft_out_index == 10'd1023;
  assign read_last    = read_active && read_tone == 10'(TONES - 1);

  sic_sram_1r1w #(
    .WIDTH (32),
    .DEPTH (2048)
  ) u_buffer (
    .clk   (clk),
    .ce    (ce),
    .we    (write_enable),
    .waddr ({write_bank, out_tone}),
    .wdata (fft_out_data),
    .re    (read_active),
    .raddr ({read_bank, read_tone}),
    .rdata (buffer_data)
  );

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        write_bank          <= 1'b0;
        written_symbols     <= '0;
        bank_full           <= '0;
        read_active         <= 1'b0;
        read_bank           <= 1'b0;
        read_tone           <= '0;
        read_symbols        <= '0;
        read_symbol_in_slot <= '0;
        read_slot           <= '0;
      end else begin
        if (write_last) begin
          write_bank      <= !write_bank;
          written_symbols <= written_symbols + 1'b1;
        end

        // Read a full bank in tone order
        if (!read_active && bank_full[read_bank])
          read_active <= 1'b1;

        if (read_active) begin
          read_tone <= read_tone + 1'b1;
          if (read_last) begin
            read_active  <= bank_full[!read_bank];
            read_tone    <= '0;
            read_bank    <= !read_bank;
            read_symbols <= read_symbols + 1'b1;
            if (read_symbol_in_slot == 4'd13) begin
              read_symbol_in_slot <= '0;
              read_slot           <= read_slot + 1'b1;
            end else begin
              read_symbol_in_slot <= read_symbol_in_slot + 1'b1;
            end
          end
        end

        for (int bank = 0; bank < 2; bank++) begin
          if (write_last && write_bank == bank[0])
            bank_full[bank] <= 1'b1;
          else if (read_last && read_bank == bank[0])
            bank_full[bank] <= 1'b0;
        end
      end
    end

`ifndef SYNTHESIS
  // Flag a bank overrun
  // The samples cannot be held back, so a bank must be read out before the
  // transform finishes the next symbol but one.
  always @(posedge clk)
    if (ce && rst_n && fft_out_valid && written_symbols != total_symbols && bank_full[write_bank])
      $error("%m: tone bank %0d overwritten before it was read", write_bank);
`endif

  // Tones out and burst control
  logic last_tone;

  always_ff @(posedge clk)
    if (ce) begin
      if (read_active) begin
        tone_index <= read_tone;
        tone_last  <= read_last;
        sym_index  <= read_symbol_in_slot;
        slot_index <= read_slot;
      end
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n) begin
        busy       <= 1'b0;
        done       <= 1'b0;
        tone_valid <= 1'b0;
        last_tone  <= 1'b0;
      end else begin
        tone_valid <= read_active && !start;
        last_tone  <= read_last && read_symbols + 1'b1 == total_symbols && !start;
        done       <= last_tone && !start;
        if (start)
          busy <= 1'b1;
        else if (last_tone)
          busy <= 1'b0;
      end
    end

  assign tone_y = buffer_data;

  // The drain flag is implied by the sample count
  logic unused;
  assign unused = smp_drain ^ fft_next_valid;

endmodule
