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
  (* syn_useioff *) logic [31:0] data_in_q;
  (* syn_useioff *) logic        rxf_n_q;
  (* syn_useioff *) logic        txe_n_q;
  (* syn_useioff *) logic [31:0] data_out_q;
  (* syn_useioff *) logic [3:0]  be_out_q;
  (* syn_useioff *) logic        rd_n_q;
  (* syn_useioff *) logic        wr_n_q;
  (* syn_useioff *) logic        oe_n_q;
  logic [35:0] drive_q;

  always_ff @(posedge usb_clk)
    data_in_q <= usb_data;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      rxf_n_q <= 1'b1;
      txe_n_q <= 1'b1;
    end else begin
      rxf_n_q <= usb_rxf_n;
      txe_n_q <= usb_txe_n;
    end

  for (genvar i = 0; i < 32; i++) begin : g_data_pin
    assign usb_data[i] = drive_q[i] ? data_out_q[i] : 1'bz;
  end

  for (genvar i = 0; i < 4; i++) begin : g_be_pin
    assign usb_be[i] = drive_q[32 + i] ? be_out_q[i] : 1'bz;
  end

  assign usb_rd_n   = rd_n_q;
  assign usb_wr_n   = wr_n_q;
  assign usb_oe_n   = oe_n_q;
  assign usb_siwu_n = 1'b1;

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

  logic [31:0]      rx_store [2**RX_BITS];
  logic [RX_BITS:0] rx_wr_ptr;
  logic [RX_BITS:0] rx_rd_ptr;
  logic [RX_BITS:0] rx_level;
  logic             rd_n_delayed;
  logic             rx_word;
  logic             rx_room;

  assign rx_level = rx_wr_ptr - rx_rd_ptr;

  // Keep four entries free, because up to three words are on their way when rd_n is driven.
  assign rx_room  = rx_level <= (RX_BITS + 1)'(2**RX_BITS - 4);

  // take a word when the bridge offered it and the strobe was low at that edge
  assign rx_word  = !rxf_n_q && !rd_n_delayed;

  always_ff @(posedge usb_clk)
    if (rx_word)
      rx_store[rx_wr_ptr[RX_BITS-1:0]] <= data_in_q;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      rx_wr_ptr    <= '0;
      rx_rd_ptr    <= '0;
      rd_n_delayed <= 1'b1;
    end else begin
      rd_n_delayed <= rd_n_q;
      if (rx_word)
        rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_valid && rx_ready)
        rx_rd_ptr <= rx_rd_ptr + 1'b1;
    end

  assign rx_valid = rx_level != '0;
  assign rx_data  = rx_store[rx_rd_ptr[RX_BITS-1:0]];

  // transmit buffer with replay of refused words
  localparam int TX_BITS = 4;

  logic [31:0]      tx_store [2**TX_BITS];
  logic [TX_BITS:0] tx_wr_ptr;
  logic [TX_BITS:0] tx_send_ptr;
  logic [TX_BITS:0] tx_commit_ptr;
  logic             offer_q;
  logic             offer_judged;
  logic             tx_accepted;
  logic             tx_refused;
  logic             tx_pending;
  logic             tx_offer;
  logic             write_leave;

  assign tx_ready    = (tx_wr_ptr - tx_commit_ptr) != (TX_BITS + 1)'(2**TX_BITS);
  assign tx_pending  = tx_send_ptr != tx_wr_ptr;
  assign tx_accepted = offer_judged && !txe_n_q;
  assign tx_refused  = offer_judged && txe_n_q;

  // offer a word only while the bridge had room at the last edge
  assign tx_offer    = bus_state == BUS_WRITE && tx_pending && !txe_n_q && !write_leave;

  always_ff @(posedge usb_clk)
    if (tx_valid && tx_ready)
      tx_store[tx_wr_ptr[TX_BITS-1:0]] <= tx_data;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      tx_wr_ptr     <= '0;
      tx_send_ptr   <= '0;
      tx_commit_ptr <= '0;
      offer_q       <= 1'b0;
      offer_judged  <= 1'b0;
    end else begin
      if (tx_valid && tx_ready)
        tx_wr_ptr <= tx_wr_ptr + 1'b1;

      if (tx_accepted)
        tx_commit_ptr <= tx_commit_ptr + 1'b1;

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

  assign rx_waiting   = !rxf_n_q && rx_room;
  assign tx_waiting   = tx_pending && !txe_n_q;
  assign tx_in_flight = offer_q || offer_judged;
  assign write_leave  = !tx_pending || (rx_waiting && (txe_n_q || stretch_count >= 8'(STRETCH_WORDS)));

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      bus_state     <= BUS_IDLE;
      stretch_count <= '0;
      settle_count  <= '0;
      rd_n_q        <= 1'b1;
      wr_n_q        <= 1'b1;
      oe_n_q        <= 1'b1;
      drive_q       <= '0;
      data_out_q    <= '0;
      be_out_q      <= '0;
    end else begin
      rd_n_q <= 1'b1;
      wr_n_q <= 1'b1;

      case (bus_state)
        BUS_IDLE: begin
          stretch_count <= '0;
          if (rx_waiting) begin
            oe_n_q    <= 1'b0;
            bus_state <= BUS_READ_OE;
          end else if (tx_waiting) begin
            bus_state <= BUS_WRITE_ON;
          end
        end

        BUS_READ_OE: begin
          bus_state <= BUS_READ;
          rd_n_q    <= !rx_waiting;
        end

        // stay while words come, leave early if responses wait
        BUS_READ: begin
          if (rx_waiting && !(tx_waiting && stretch_count >= 8'(STRETCH_WORDS))) begin
            rd_n_q        <= 1'b0;
            stretch_count <= stretch_count + 8'(!rd_n_q);
          end else begin
            oe_n_q       <= 1'b1;
            settle_count <= '0;
            bus_state    <= BUS_READ_END;
          end
        end

        // one idle clock before the FPGA drives the bus
        BUS_READ_END: begin
          stretch_count <= '0;
          settle_count  <= settle_count + 1'b1;
          if (settle_count == 2'd1 && tx_waiting)
            bus_state <= BUS_WRITE_ON;
          else if (settle_count == 2'd1)
            bus_state <= BUS_IDLE;
        end

        BUS_WRITE_ON: begin
          drive_q   <= '1;
          be_out_q  <= '1;
          bus_state <= BUS_WRITE;
        end

        BUS_WRITE: begin
          if (tx_offer) begin
            wr_n_q        <= 1'b0;
            data_out_q    <= tx_store[tx_send_ptr[TX_BITS-1:0]];
            stretch_count <= stretch_count + 1'b1;
          end
          if (write_leave)
            bus_state <= BUS_WRITE_END;
        end

        // wait for the last offers to be judged, then release the bus
        BUS_WRITE_END: begin
          if (!tx_in_flight) begin
            drive_q   <= '0;
            bus_state <= BUS_IDLE;
          end
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end

endmodule
