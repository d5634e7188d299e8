// Downlink modulator

module sic_modulator (
  input  logic        clk,
  input  logic        ce,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  slots,
  output logic        busy,
  output logic        done,
  input  logic        tone_valid,
  input  logic [31:0] tone_data,
  output logic        tone_ready,
  output logic        smp_valid,
  output logic [31:0] smp_data
);

  localparam int HALF_TONES = 306;
  localparam int ZERO_BINS = 412;
  localparam int FIFO_DEPTH = 512;

  typedef enum logic [1:0] {
    FEED_HIGH,
    FEED_ZERO,
    FEED_LOW,
    FEED_DRAIN
  } feed_phase_t;

  function automatic logic [9:0] reverse_bits(logic [9:0] value);
    logic [9:0] reversed;
    for (int index = 0; index < 10; index++)
      reversed[index] = value[9 - index];
    return reversed;
  endfunction

  logic [10:0] total_symbols;

  // Latch the burst length
  always_ff @(posedge clk)
    if (ce && start)
      total_symbols <= (11'(slots) << 4) - (11'(slots) << 1);

  // Tone intake
  logic        tone_accepting, tone_low, tone_take, tones_done;
  logic [9:0]  tone_index;
  logic [10:0] tone_symbol;
  logic        fifo_push, fifo_pop, fifo_read, fifo_head_valid;
  logic [8:0]  fifo_write_pointer, fifo_read_pointer;
  logic [9:0]  fifo_count;
  logic [31:0] fifo_head;

  feed_phase_t feed_phase;
  logic [8:0]  feed_count;
  logic [10:0] feed_symbol;
  logic        feed_ready, advance, output_ok;
  logic [31:0] feed_data;

  // Take nothing on a start edge
  // A start while busy restarts the unit, so a word taken or fed on that
  // edge would belong to the aborted burst and shift the new one.
  logic running;
  assign running = busy && !start;

  assign tone_accepting = running && !tones_done;

  // Take low tones into the FIFO, high tones straight into the transform
  // high_turn is decoded from flags only, so the output-side decision is the
  // last term of both the handshake and the feed.
  logic high_turn, symbol_match;

  assign high_turn = tone_accepting && !tone_low && feed_phase == FEED_HIGH && symbol_match;

  always_comb begin
    tone_ready = 1'b0;
    if (tone_accepting) begin
      if (tone_low)
        tone_ready = fifo_count != 10'(FIFO_DEPTH);
      else
        tone_ready = high_turn && output_ok;
    end
  end

  assign tone_take = tone_valid && tone_ready;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        tone_index  <= '0;
        tone_low    <= 1'b1;
        tone_symbol <= '0;
        tones_done  <= 1'b0;
      end else if (tone_take) begin
        if (tone_index == 10'd611) begin
          tone_index  <= '0;
          tone_low    <= 1'b1;
          tone_symbol <= tone_symbol + 1'b1;
          tones_done  <= tone_symbol + 1'b1 == total_symbols;
        end else begin
          tone_index <= tone_index + 1'b1;
          if (tone_index == 10'(HALF_TONES - 1))
            tone_low <= 1'b0;
        end
      end
    end

  // Keep the symbol compare in a flip-flop
  // The tones run at most one symbol ahead of the feed, so a flag that drops
  // when the tones move on and rises when the feed follows equals
  // feed_symbol == tone_symbol.
  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start)
        symbol_match <= 1'b1;
      else if (tone_take && tone_index == 10'd611)
        symbol_match <= 1'b0;
      else if (advance && feed_phase == FEED_LOW && feed_count == 9'(HALF_TONES - 1))
        symbol_match <= 1'b1;
    end

  // Hold the low tones until the zero bins have gone
  // The FIFO never reads and writes one address in a cycle, because a read
  // needs an unread word and a write needs a free one.
  assign fifo_push = tone_take && tone_low;
  assign fifo_pop  = advance && feed_phase == FEED_LOW;
  assign fifo_read = fifo_count != '0 && (!fifo_head_valid || fifo_pop);

  sic_sram_1r1w #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk   (clk),
    .ce    (ce),
    .we    (fifo_push),
    .waddr (fifo_write_pointer),
    .wdata (tone_data),
    .re    (fifo_read),
    .raddr (fifo_read_pointer),
    .rdata (fifo_head)
  );

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        fifo_write_pointer <= '0;
        fifo_read_pointer  <= '0;
        fifo_count         <= '0;
        fifo_head_valid    <= 1'b0;
      end else begin
        if (fifo_push)
          fifo_write_pointer <= fifo_write_pointer + 1'b1;
        if (fifo_read)
          fifo_read_pointer <= fifo_read_pointer + 1'b1;
        fifo_count      <= fifo_count + 10'(fifo_push) - 10'(fifo_read);
        fifo_head_valid <= fifo_read || (fifo_head_valid && !fifo_pop);
      end
    end

  // Transform feed in bin order: high tones, zero bins, low tones
  logic        unused_next_valid, fft_out_valid, fft_step, fft_in_valid;
  logic [9:0]  fft_out_index;
  logic [31:0] fft_out_data, fft_word;
  logic [10:0] written_symbols;
  logic        writes_done, writing_last_symbol;
  logic [1:0]  bank_full, next_bank_full;
  logic        write_bank, next_target_bank, write_last, next_write_last;
  logic        index_before_last, filled;

  always_comb begin
    feed_ready = 1'b0;
    feed_data  = '0;
    case (feed_phase)
      FEED_HIGH: begin
        feed_ready = tone_valid && high_turn;
        feed_data  = tone_data;
      end
      FEED_ZERO:
        feed_ready = 1'b1;
      FEED_LOW: begin
        feed_ready = fifo_head_valid;
        feed_data  = fifo_head;
      end
      FEED_DRAIN:
        feed_ready = !writes_done;
    endcase
  end

  assign advance = running && feed_ready && output_ok;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        feed_phase  <= FEED_HIGH;
        feed_count  <= '0;
        feed_symbol <= '0;
      end else if (advance) begin
        feed_count <= feed_count + 1'b1;
        case (feed_phase)
          FEED_HIGH:
            if (feed_count == 9'(HALF_TONES - 1)) begin
              feed_phase <= FEED_ZERO;
              feed_count <= '0;
            end
          FEED_ZERO:
            if (feed_count == 9'(ZERO_BINS - 1)) begin
              feed_phase <= FEED_LOW;
              feed_count <= '0;
            end
          FEED_LOW:
            if (feed_count == 9'(HALF_TONES - 1)) begin
              feed_phase  <= feed_phase_t'((feed_symbol + 1'b1 == total_symbols) ? FEED_DRAIN : FEED_HIGH);
              feed_count  <= '0;
              feed_symbol <= feed_symbol + 1'b1;
            end
          default:
            feed_count <= '0;
        endcase
      end
    end

  // Register the transform input
  // The feed decides each step one clock ahead, so the enables of the whole
  // pipeline come from a flip-flop and not from the stall decision.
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
    .INVERSE (1'b1)
  ) u_fft (
    .clk        (clk),
    .ce         (ce),
    .rst_n      (rst_n),
    .start      (start),
    .in_valid   (fft_in_valid),
    .in_data    (fft_word),
    .next_valid (unused_next_valid),
    .out_valid  (fft_out_valid),
    .out_index  (fft_out_index),
    .out_data   (fft_out_data)
  );

  // Output buffer, two banks of one symbol in sample order
  logic        write_enable;
  logic [10:0] write_address;
  logic        read_enable, read_active, read_bank, read_last;
  logic [10:0] read_address, read_count, read_length;
  logic [3:0]  read_symbol_in_slot;
  logic [10:0] read_symbols;
  logic [31:0] buffer_data;

  // Track the output position
  // Once the first output is out, out_index moves on by one in every step,
  // so the flag is right whenever filled is set.
  always_ff @(posedge clk)
    if (ce && fft_in_valid)
      index_before_last <= fft_out_index == 10'd1021;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start)
        filled <= 1'b0;
      else if (fft_out_valid)
        filled <= 1'b1;
    end

  assign write_enable = fft_out_valid && !writes_done;

  // Hold the next step while the bank for its output is still being read
  // The step decided now runs in the next clock, so the bank states, the
  // write bank and the last-word flag are taken as they will be then. Before
  // the first output no bank is full, so the transform's fill flag is not
  // needed. A start clears every flag that these terms feed.
  assign next_write_last  = fft_step && filled && !writes_done && index_before_last;
  assign next_target_bank = write_bank ^ write_last ^ next_write_last;

  for (genvar bank = 0; bank < 2; bank++) begin : g_next_full
    assign next_bank_full[bank] = (write_last && write_bank == bank[0]) ||
                                  (bank_full[bank] && !(read_last && read_bank == bank[0]));
  end

  assign output_ok = !next_bank_full[next_target_bank] || writes_done || (write_last && writing_last_symbol) ||
                     (next_write_last && writing_last_symbol);

  // Write each output at its sample position
  assign write_address = {write_bank, reverse_bits(fft_out_index)};

  assign read_length  = (read_symbol_in_slot == 4'd0) ? 11'd1112 : 11'd1096;
  assign read_enable  = read_active;

  // Read the prefix, the last cp(m) samples, then the whole body
  always_comb begin
    if (read_count < read_length - 11'd1024)
      read_address = {read_bank, 10'(read_count + 11'd1024 - (read_length - 11'd1024))};
    else
      read_address = {read_bank, 10'(read_count - (read_length - 11'd1024))};
  end

  sic_sram_1r1w #(
    .WIDTH (32),
    .DEPTH (2048)
  ) u_buffer (
    .clk   (clk),
    .ce    (ce),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (fft_out_data),
    .re    (read_enable),
    .raddr (read_address),
    .rdata (buffer_data)
  );

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n || start) begin
        write_bank      <= 1'b0;
        written_symbols <= '0;
        writes_done     <= 1'b0;
        writing_last_symbol <= 1'b0;
        bank_full       <= '0;
        write_last      <= 1'b0;
        read_active     <= 1'b0;
        read_last       <= 1'b0;
        read_bank       <= 1'b0;
        read_count      <= '0;
        read_symbol_in_slot <= '0;
        read_symbols    <= '0;
      end else begin
        // Flag the last word of a block one clock ahead
        write_last <= next_write_last;

        // Flag the last symbol ahead of time to keep compares off the stall path
        if (write_last) begin
          write_bank          <= !write_bank;
          written_symbols     <= written_symbols + 1'b1;
          writes_done         <= writing_last_symbol;
          writing_last_symbol <= written_symbols + 11'd2 == total_symbols;
        end

        // Start reading a full bank
        if (!read_active && bank_full[read_bank])
          read_active <= 1'b1;

        // Flag the last read one clock ahead
        read_last <= read_active && !read_last && read_count == read_length - 11'd2;

        if (read_active) begin
          read_count <= read_count + 1'b1;
          if (read_last) begin
            read_active         <= bank_full[!read_bank];
            read_count          <= '0;
            read_bank           <= !read_bank;
            read_symbols        <= read_symbols + 1'b1;
            read_symbol_in_slot <= (read_symbol_in_slot == 4'd13) ? 4'd0 : read_symbol_in_slot + 1'b1;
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

  // Samples out and burst control
  logic last_sample;

  always_ff @(posedge clk)
    if (ce) begin
      if (!rst_n) begin
        busy        <= 1'b0;
        done        <= 1'b0;
        smp_valid   <= 1'b0;
        last_sample <= 1'b0;
      end else begin
        smp_valid   <= read_enable && !start;
        last_sample <= read_last && read_symbols + 1'b1 == total_symbols && !start;
        done        <= last_sample && !start;
        if (start)
          busy <= 1'b1;
        else if (last_sample)
          busy <= 1'b0;
      end
    end

  assign smp_data = buffer_data;

endmodule
