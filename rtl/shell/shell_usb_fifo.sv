// USB FIFO bridge pins

module shell_usb_fifo #(
  parameter int STRETCH_WORDS = 64
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        rx_ready,

  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_ready
);

  // pin registers
  logic        pin_reset;
  logic [31:0] data_in_q;
  logic        rxf_n_q;
  logic        txe_n_q;
  logic [31:0] data_out_next;
  logic        release_next;
  logic        rd_n_next;
  logic        wr_n_next;
  logic        oe_n_next;
  logic        rd_n_q;

  assign pin_reset = !usb_rst_n;

  // Reset every register of a pin from pin_reset and give none an enable, because the IOLOGIC of a pin
  // has one LSR and one CE for its input, output and tristate registers. Instantiate the registers with
  // GSR enabled, so that the tristate registers hold the bus released from configuration onwards.
  IFS1P3JX u_rxf_n (.PD(pin_reset), .D(usb_rxf_n), .SP(1'b1), .SCLK(usb_clk), .Q(rxf_n_q));
  IFS1P3JX u_txe_n (.PD(pin_reset), .D(usb_txe_n), .SP(1'b1), .SCLK(usb_clk), .Q(txe_n_q));

  for (genvar i = 0; i < 32; i++) begin : g_data_pin
    logic data_out;
    logic data_release;
    logic data_pad;

    OFS1P3IX u_out     (.CD(pin_reset), .D(data_out_next[i]), .SP(1'b1), .SCLK(usb_clk), .Q(data_out));
    OFS1P3JX u_release (.PD(pin_reset), .D(release_next),     .SP(1'b1), .SCLK(usb_clk), .Q(data_release));
    IFS1P3IX u_in      (.CD(pin_reset), .D(data_pad),         .SP(1'b1), .SCLK(usb_clk), .Q(data_in_q[i]));
    BB       u_pad     (.I(data_out), .T(data_release), .O(data_pad), .B(usb_data[i]));
  end

  // drive byte enables all ones, never read them
  for (genvar i = 0; i < 4; i++) begin : g_be_pin
    logic be_out;
    logic be_release;
    logic unused_pad;

    OFS1P3JX u_out     (.PD(pin_reset), .D(1'b1),         .SP(1'b1), .SCLK(usb_clk), .Q(be_out));
    OFS1P3JX u_release (.PD(pin_reset), .D(release_next), .SP(1'b1), .SCLK(usb_clk), .Q(be_release));
    BB       u_pad     (.I(be_out), .T(be_release), .O(unused_pad), .B(usb_be[i]));
  end

  // Drive rd_n from its own pin register and keep rd_n_q for the logic, because a register packed in
  // the IOLOGIC can feed nothing but its pin.
  OFS1P3JX u_rd_n   (.PD(pin_reset), .D(rd_n_next), .SP(1'b1), .SCLK(usb_clk), .Q(usb_rd_n));
  OFS1P3JX u_wr_n   (.PD(pin_reset), .D(wr_n_next), .SP(1'b1), .SCLK(usb_clk), .Q(usb_wr_n));
  OFS1P3JX u_oe_n   (.PD(pin_reset), .D(oe_n_next), .SP(1'b1), .SCLK(usb_clk), .Q(usb_oe_n));
  OFS1P3JX u_siwu_n (.PD(pin_reset), .D(1'b1),      .SP(1'b1), .SCLK(usb_clk), .Q(usb_siwu_n));

  always_ff @(posedge usb_clk)
    if (pin_reset) rd_n_q <= 1'b1;
    else           rd_n_q <= rd_n_next;

  // bus direction
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_OE,
    BUS_READ,
    BUS_READ_END,
    BUS_WRITE_ON,
    BUS_WRITE,
    BUS_WRITE_END
  } bus_state_t;

  bus_state_t  bus_state;
  logic [7:0]  stretch_count;
  logic [1:0]  settle_count;

  // receive buffer
  localparam int RX_BITS = 4;
  localparam int RX_ROOM_LEVEL = 2**RX_BITS - 4;

  logic [31:0]      rx_store [2**RX_BITS];
  logic [RX_BITS:0] rx_wr_ptr;
  logic [RX_BITS:0] rx_rd_ptr;
  logic [RX_BITS:0] rx_level;
  logic [RX_BITS:0] rx_level_next;
  logic             rd_n_delayed;
  logic             rx_word;
  logic             rx_pop;
  logic             rx_room;
  logic             rx_crowded;

  // next receive and stretch flags, worked out below
  typedef struct packed {
    logic crowded;
    logic stretch_full;
    logic room_and_full;
  } flags_t;

  (* keep *) flags_t flags_if_empty;
  (* keep *) flags_t flags_if_ready;
  flags_t            flags_next;

  // take a word when the bridge offered it and the strobe was low at that edge
  assign rx_word = !rxf_n_q && !rd_n_delayed;
  assign rx_pop  = rx_valid && rx_ready;

  always_ff @(posedge usb_clk)
    if (rx_word)
      rx_store[rx_wr_ptr[RX_BITS-1:0]] <= data_in_q;

  // Keep the level, rx_valid and the room flag in registers, so that the strobe and direction decisions
  // start at flip-flops. The level always equals rx_wr_ptr - rx_rd_ptr. Each flag picks its next value
  // from decodes of the present level, one per step, to keep the adder out of its path. The room flag
  // keeps four entries free, because up to three words are on their way when rd_n is driven.
  logic rx_up;
  logic rx_down;
  logic rx_valid_next;

  assign rx_up   = rx_word && !rx_pop;
  assign rx_down = rx_pop && !rx_word;

  always_comb
    if (rx_up) begin
      rx_level_next = rx_level + 1'b1;
      rx_valid_next = rx_level != '1;
    end else if (rx_down) begin
      rx_level_next = rx_level - 1'b1;
      rx_valid_next = rx_level != (RX_BITS + 1)'(1);
    end else begin
      rx_level_next = rx_level;
      rx_valid_next = rx_valid;
    end

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      rx_wr_ptr    <= '0;
      rx_rd_ptr    <= '0;
      rx_level     <= '0;
      rx_valid     <= 1'b0;
      rx_crowded   <= 1'b0;
      rd_n_delayed <= 1'b1;
    end else begin
      rd_n_delayed <= rd_n_q;
      if (rx_word)
        rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_pop)
        rx_rd_ptr <= rx_rd_ptr + 1'b1;
      rx_level <= rx_level_next;
      rx_valid <= rx_valid_next;
      rx_crowded <= flags_next.crowded;
    end

  // Store the room flag inverted, so that every flag clears at reset.
  assign rx_room = !rx_crowded;
  assign rx_data = rx_store[rx_rd_ptr[RX_BITS-1:0]];

  // transmit buffer with replay of refused words
  localparam int TX_BITS = 4;

  logic [31:0]      tx_store [2**TX_BITS];
  logic [TX_BITS:0] tx_wr_ptr;
  logic [TX_BITS:0] tx_send_ptr;
  logic [TX_BITS:0] tx_commit_ptr;
  logic [TX_BITS:0] tx_level;
  logic [TX_BITS:0] tx_level_next;
  logic [TX_BITS:0] tx_unsent;
  logic [TX_BITS:0] tx_unsent_next;
  logic             tx_pending;
  logic             tx_full;
  logic             offer_q;
  logic             offer_judged;
  logic             offer_open;
  logic             tx_push;
  logic             tx_accepted;
  logic             tx_refused;
  logic             tx_offer;

  assign tx_ready    = !tx_full;
  assign tx_push     = tx_valid && tx_ready;
  assign tx_accepted = offer_judged && !txe_n_q;
  assign tx_refused  = offer_judged && txe_n_q;

  always_ff @(posedge usb_clk)
    if (tx_push)
      tx_store[tx_wr_ptr[TX_BITS-1:0]] <= tx_data;

  // Count the stored words (tx_wr_ptr - tx_commit_ptr) and the words not yet offered
  // (tx_wr_ptr - tx_send_ptr) in their own registers, so that tx_ready and the pending flag come
  // from flip-flops and the offer needs no pointer compare. A refusal rewinds the send pointer to the
  // commit pointer, so the unsent count restarts from the stored count.
  // pick the next flags from decodes of the present counts
  localparam logic [TX_BITS:0] TX_FULL = (TX_BITS + 1)'(2**TX_BITS);

  logic tx_ready_next;

  always_comb
    if (tx_push && !tx_accepted) begin
      tx_level_next = tx_level + 1'b1;
      tx_ready_next = tx_level != TX_FULL - 1'b1;
    end else if (tx_accepted && !tx_push) begin
      tx_level_next = tx_level - 1'b1;
      tx_ready_next = tx_level != TX_FULL + 1'b1;
    end else begin
      tx_level_next = tx_level;
      tx_ready_next = tx_ready;
    end

  always_comb
    if (tx_refused && tx_push)
      tx_unsent_next = tx_level + 1'b1;
    else if (tx_refused)
      tx_unsent_next = tx_level;
    else if (tx_push && !tx_offer)
      tx_unsent_next = tx_unsent + 1'b1;
    else if (tx_offer && !tx_push)
      tx_unsent_next = tx_unsent - 1'b1;
    else
      tx_unsent_next = tx_unsent;

  // Work out the next pending flag for both values of tx_push and let the push pick one in the last LUT,
  // because tx_valid comes from a register in the packet engine on the far side of the die. The two
  // candidates are kept as nets, so synthesis cannot fold the select back into the decodes.
  (* keep *) logic pending_if_push;
  (* keep *) logic pending_if_held;

  always_comb begin
    if (tx_refused)
      pending_if_push = tx_level != '1;
    else if (tx_offer)
      pending_if_push = tx_pending;
    else
      pending_if_push = tx_unsent != '1;

    if (tx_refused)
      pending_if_held = tx_level != '0;
    else if (tx_offer)
      pending_if_held = tx_unsent != (TX_BITS + 1)'(1);
    else
      pending_if_held = tx_pending;
  end

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      tx_wr_ptr     <= '0;
      tx_send_ptr   <= '0;
      tx_commit_ptr <= '0;
      tx_level      <= '0;
      tx_unsent     <= '0;
      tx_full       <= 1'b0;
      tx_pending    <= 1'b0;
      offer_q       <= 1'b0;
      offer_judged  <= 1'b0;
    end else begin
      if (tx_push)
        tx_wr_ptr <= tx_wr_ptr + 1'b1;

      if (tx_accepted)
        tx_commit_ptr <= tx_commit_ptr + 1'b1;

      tx_level   <= tx_level_next;
      tx_unsent  <= tx_unsent_next;
      tx_full    <= !tx_ready_next;
      tx_pending <= tx_push ? pending_if_push : pending_if_held;

      // Rewind to the refused word and forget the word now on the pins. The bridge refuses that one
      // too, because txe_n stays high for at least two edges.
      if (tx_refused) begin
        tx_send_ptr  <= tx_commit_ptr;
        offer_q      <= 1'b0;
        offer_judged <= 1'b0;
      end else begin
        offer_judged <= offer_q;
        offer_q      <= tx_offer;
        if (tx_offer)
          tx_send_ptr <= tx_send_ptr + 1'b1;
      end
    end

  // direction control
  logic rx_waiting;
  logic tx_waiting;
  logic tx_in_flight;
  logic stretch_full;
  logic room_and_full;
  logic write_leave;

  assign rx_waiting   = !rxf_n_q && rx_room;
  assign tx_waiting   = tx_pending && !txe_n_q;
  assign tx_in_flight = offer_q || offer_judged;
  assign write_leave  = !tx_pending || (rx_waiting && (txe_n_q || stretch_full));

  // Offer a word only while the bridge had room at the last edge. offer_open is bus_state == BUS_WRITE
  // with a word pending, and room_and_full is rx_room with stretch_full, both kept one edge ahead, so
  // the offer is one LUT from flip-flops. It equals the write state with a word pending and no
  // reason to leave.
  assign tx_offer = offer_open && !txe_n_q && !(!rxf_n_q && room_and_full);

  // decide next state and strobes
  bus_state_t bus_state_next;
  logic       read_stay;

  assign read_stay = rx_waiting && !(tx_waiting && stretch_full);

  always_comb begin
    bus_state_next = bus_state;
    rd_n_next      = 1'b1;
    wr_n_next      = 1'b1;

    case (bus_state)
      BUS_IDLE:
        if (rx_waiting)
          bus_state_next = BUS_READ_OE;
        else if (tx_waiting)
          bus_state_next = BUS_WRITE_ON;

      BUS_READ_OE: begin
        bus_state_next = BUS_READ;
        rd_n_next      = !rx_waiting;
      end

      // stay while words come, leave early if responses wait
      BUS_READ:
        if (read_stay)
          rd_n_next = 1'b0;
        else
          bus_state_next = BUS_READ_END;

      // one idle clock before the FPGA drives the bus
      BUS_READ_END:
        if (settle_count == 2'd1 && tx_waiting)
          bus_state_next = BUS_WRITE_ON;
        else if (settle_count == 2'd1)
          bus_state_next = BUS_IDLE;

      BUS_WRITE_ON:
        bus_state_next = BUS_WRITE;

      BUS_WRITE: begin
        wr_n_next = !tx_offer;
        if (write_leave)
          bus_state_next = BUS_WRITE_END;
      end

      // wait for the last offers to be judged, then release the bus
      BUS_WRITE_END:
        if (!tx_in_flight)
          bus_state_next = BUS_IDLE;

      default:
        bus_state_next = BUS_IDLE;
    endcase
  end

  // Decode oe_n and the bus release from the next state, so that their pin registers need no hold path.
  // Both are written out from the present state, which gives the same result, to keep the long nets to
  // the pins a few LUTs from their source registers.
  assign oe_n_next     = !(bus_state == BUS_READ_OE
                           || (rx_waiting && (bus_state == BUS_IDLE
                                              || (bus_state == BUS_READ && !(tx_waiting && stretch_full)))));
  assign release_next  = !(bus_state == BUS_WRITE_ON || bus_state == BUS_WRITE
                           || (bus_state == BUS_WRITE_END && tx_in_flight));
  assign data_out_next = tx_store[tx_send_ptr[TX_BITS-1:0]];

  // count stretch and settle clocks
  logic [7:0] stretch_count_next;
  logic       stretch_step;

  assign stretch_step = (bus_state == BUS_READ && read_stay && !rd_n_q) || tx_offer;

  always_comb
    if (bus_state == BUS_IDLE || bus_state == BUS_READ_END)
      stretch_count_next = '0;
    else if (stretch_step)
      stretch_count_next = stretch_count + 1'b1;
    else
      stretch_count_next = stretch_count;

  // Work out the next room and stretch flags for both values of rxf_n_q and pick one in the last LUT.
  // rxf_n_q leaves an IOLOGIC on the die edge, and its route alone takes about half the clock, so it
  // must not lead the level and stretch decodes. The candidates are kept as nets, so synthesis
  // cannot fold the select back into the decodes.
  function automatic flags_t flags_after(input logic rxf_n);
    logic   word;
    logic   waiting;
    logic   offer;
    logic   step;
    logic   room;
    flags_t flags;

    word    = !rxf_n && !rd_n_delayed;
    waiting = !rxf_n && rx_room;
    offer   = offer_open && !txe_n_q && !(!rxf_n && room_and_full);
    step    = (bus_state == BUS_READ && waiting && !(tx_waiting && stretch_full) && !rd_n_q) || offer;

    if (word && !rx_pop)
      room = rx_level < (RX_BITS + 1)'(RX_ROOM_LEVEL) || rx_level == '1;
    else if (rx_pop && !word)
      room = rx_level <= (RX_BITS + 1)'(RX_ROOM_LEVEL + 1) && rx_level != '0;
    else
      room = rx_room;

    if (bus_state == BUS_IDLE || bus_state == BUS_READ_END)
      flags.stretch_full = 1'b0;
    else if (step)
      flags.stretch_full = stretch_count >= 8'(STRETCH_WORDS - 1) && stretch_count != '1;
    else
      flags.stretch_full = stretch_full;

    flags.crowded       = !room;
    flags.room_and_full = room && flags.stretch_full;
    return flags;
  endfunction

  // Call the function from always_comb, which is sensitive to the signals that the function reads.
  // A continuous assignment would see only the constant argument and never evaluate again.
  always_comb begin
    flags_if_empty = flags_after(1'b1);
    flags_if_ready = flags_after(1'b0);
  end
  assign flags_next     = rxf_n_q ? flags_if_empty : flags_if_ready;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      bus_state     <= BUS_IDLE;
      stretch_count <= '0;
      stretch_full  <= 1'b0;
      settle_count  <= '0;
      offer_open    <= 1'b0;
      room_and_full <= 1'b0;
    end else begin
      bus_state     <= bus_state_next;
      stretch_count <= stretch_count_next;
      stretch_full  <= flags_next.stretch_full;
      offer_open    <= bus_state_next == BUS_WRITE && (tx_push ? pending_if_push : pending_if_held);
      room_and_full <= flags_next.room_and_full;

      case (bus_state)
        BUS_READ:
          if (!read_stay)
            settle_count <= '0;

        BUS_READ_END:
          settle_count <= settle_count + 1'b1;

        default: ;
      endcase
    end

endmodule
