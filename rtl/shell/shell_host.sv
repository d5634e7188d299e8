// Host packet engine and APB master

module shell_host
  import shell_host_pkg::*;
(
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // word streams of the bridge pins
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        tx_ready,

  // APB master on core_clk
  output logic [15:0] apb_paddr,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic        apb_psel_core,
  output logic        apb_psel_regs,
  output logic        apb_psel_trace,
  output logic        apb_psel_root,
  input  logic [31:0] apb_prdata_core,
  input  logic        apb_pready_core,
  input  logic        apb_pslverr_core,
  input  logic [31:0] apb_prdata_regs,
  input  logic        apb_pready_regs,
  input  logic        apb_pslverr_regs,
  input  logic [31:0] apb_prdata_trace,
  input  logic        apb_pready_trace,
  input  logic        apb_pslverr_trace,
  input  logic [31:0] apb_prdata_root,
  input  logic        apb_pready_root,
  input  logic        apb_pslverr_root,

  // host clients of the SDRAM bridges on usb_clk
  output logic        mem_a_req_valid,
  input  logic        mem_a_req_ready,
  output logic        mem_b_req_valid,
  input  logic        mem_b_req_ready,
  output logic        mem_req_write,
  output logic [22:0] mem_req_address,
  output logic [23:0] mem_req_length,
  output logic        mem_a_wr_valid,
  input  logic        mem_a_wr_ready,
  output logic        mem_b_wr_valid,
  input  logic        mem_b_wr_ready,
  output logic [31:0] mem_wr_data,
  input  logic        mem_a_rd_valid,
  input  logic [31:0] mem_a_rd_data,
  output logic        mem_a_rd_ready,
  input  logic        mem_b_rd_valid,
  input  logic [31:0] mem_b_rd_data,
  output logic        mem_b_rd_ready,
  input  logic        mem_a_up,
  input  logic        mem_b_up,

  // trace buffer read port on usb_clk, four clocks of latency
  input  logic        trace_stopped,
  input  logic [14:0] trace_count,
  output logic        trace_rd_en,
  output logic [13:0] trace_rd_index,
  input  logic [35:0] trace_rd_data
);

  // crossing state
  logic        core_up_usb;
  logic        usb_up_core;
  logic        unused_usb_reset_n;
  logic        unused_core_reset_n;

  cdc_reset_link u_link (
    .a_clk     (usb_clk),
    .a_rst_n   (usb_rst_n),
    .a_reset_n (unused_usb_reset_n),
    .a_up      (core_up_usb),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .b_reset_n (unused_core_reset_n),
    .b_up      (usb_up_core)
  );

  // register request and response crossings
  logic        request_valid;
  logic        request_ready;
  logic [48:0] request_word;
  logic        request_arrived;
  logic [48:0] request_core;
  logic        request_done;
  logic        response_valid;
  logic        response_ready;
  logic [32:0] response_core;
  logic        response_arrived;
  logic [32:0] response_word;

  cdc_handshake #(.WIDTH(49)) u_request (
    .src_clk   (usb_clk),
    .src_rst_n (usb_rst_n),
    .src_valid (request_valid),
    .src_data  (request_word),
    .src_ready (request_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (request_arrived),
    .dst_data  (request_core),
    .dst_ack   (request_done)
  );

  cdc_handshake #(.WIDTH(33)) u_response (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (response_valid),
    .src_data  (response_core),
    .src_ready (response_ready),
    .dst_clk   (usb_clk),
    .dst_rst_n (usb_rst_n),
    .dst_valid (response_arrived),
    .dst_data  (response_word),
    .dst_ack   (1'b1)
  );

  // packet engine on usb_clk
  typedef enum logic [4:0] {
    HOST_HEADER,
    HOST_ECHO,
    HOST_ARG1,
    HOST_ARG2,
    HOST_SUMS,
    HOST_LIMITS,
    HOST_VERDICT,
    HOST_CHECK,
    HOST_DROP,
    HOST_REG_DATA,
    HOST_REG_SEND,
    HOST_REG_WAIT,
    HOST_REG_RETURN,
    HOST_MEM_REQUEST,
    HOST_MEM_WRITE,
    HOST_MEM_READ,
    HOST_TRACE_ISSUE,
    HOST_TRACE_WAIT,
    HOST_TRACE_LOW,
    HOST_TRACE_HIGH,
    HOST_STATUS
  } host_state_t;

  host_state_t host_state;
  logic [31:0] header;
  logic [31:0] argument1;
  logic [31:0] argument2;
  logic [23:0] items_left;
  logic [23:0] items_done;
  logic [7:0]  status;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ok;
  logic        mem_select_b;
  logic        mem_lost;
  logic [13:0] trace_index;
  logic [1:0]  trace_wait;
  logic [35:0] trace_word;
  logic        trace_lost;
  logic        known_opcode;
  logic        fields_bad;
  logic        register_past_end;
  logic        memory_past_end;
  logic        trace_past_depth;
  logic        trace_past_count;
  logic        trace_count_valid;
  logic        arguments_refused;
  logic        is_write;
  logic        op_reg_write;
  logic        op_reg_read;
  logic        op_mem_write;
  logic        op_register;
  logic        op_memory;
  logic        op_trace;
  logic [17:0] reg_last;
  logic [24:0] mem_last;
  logic [16:0] trace_last;
  logic        mem_up;
  logic        mem_flowing;
  logic        mem_select_next;
  logic        mem_lost_next;
  logic        count_zero;
  logic        drop_none;
  logic [23:0] item_count;
  logic        receive_valid;
  logic [31:0] receive_data;
  logic        receive_ready;
  logic        send_valid;
  logic [31:0] send_data;
  logic        send_ready;
  logic        mem_req_ready;
  logic        mem_wr_ready;
  logic        mem_rd_valid;
  logic [31:0] mem_rd_data;

  assign is_write     = op_reg_write || op_mem_write;

  // Check the arguments in three registered steps: the sums of the last item with the reserved fields,
  // then each limit compare on its own, then the verdict. The full image maps a sum and its compare, or a
  // compare and the verdict, into one long LUT chain. The item count is registered here too, so that
  // the counter load in HOST_CHECK needs no opcode decode.
  always_ff @(posedge usb_clk) begin
    reg_last   <= {2'b00, argument1[15:0]} + {header[15:0], 2'b00};
    mem_last   <= {2'b00, argument1[22:0]} + {1'b0, argument2[23:0]};
    trace_last <= {3'b000, argument1[13:0]} + {1'b0, argument2[15:0]};
    fields_bad <= (op_register && (argument1[31:16] != '0 || argument1[1:0] != '0 || count_zero)) ||
                  (op_memory && (!count_zero || argument1[30:23] != '0 || argument2[31:24] != '0 ||
                                 argument2[23:0] == '0)) ||
                  (op_trace && (!count_zero || argument1[31:14] != '0 || argument2[31:16] != '0 ||
                                argument2[15:0] == '0));
    drop_none  <= op_mem_write ? argument2[23:0] == '0 : count_zero;
    item_count <= op_register ? {8'd0, header[15:0]} : op_memory ? argument2[23:0] : {8'd0, argument2[15:0]};

    register_past_end <= reg_last > 18'h10000;
    memory_past_end   <= mem_last > 25'h0800000;
    trace_past_depth  <= trace_last > 17'(TRACE_DEPTH);
    trace_past_count  <= trace_last > {2'b00, trace_count};
    trace_count_valid <= trace_stopped;
  end

  // Take the host_up of the selected bridge through a register, because the flag comes from the far
  // side of the bridge and would lead every memory decision below. The engine sees a crossing open
  // or close one clock after the bridge. The bridge's ports refuse from the edge on which host_up
  // falls, so nothing is taken in the extra clock. mem_flowing holds !mem_lost && mem_up of the same
  // clock, formed a clock ahead from the next values of both.
  assign mem_select_next = host_state == HOST_CHECK ? argument1[31] : mem_select_b;
  assign mem_lost_next   = host_state == HOST_CHECK ? 1'b0 :
                           ((host_state == HOST_MEM_REQUEST || host_state == HOST_MEM_WRITE ||
                             host_state == HOST_MEM_READ) && !mem_up) ? 1'b1 : mem_lost;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      mem_up      <= 1'b0;
      mem_flowing <= 1'b0;
    end else begin
      mem_up      <= mem_select_next ? mem_b_up : mem_a_up;
      mem_flowing <= !mem_lost_next && (mem_select_next ? mem_b_up : mem_a_up);
    end

  // memory selected by the packet
  assign mem_req_ready = mem_select_b ? mem_b_req_ready : mem_a_req_ready;
  assign mem_wr_ready  = mem_select_b ? mem_b_wr_ready  : mem_a_wr_ready;
  assign mem_rd_valid  = mem_select_b ? mem_b_rd_valid  : mem_a_rd_valid;
  assign mem_rd_data   = mem_select_b ? mem_b_rd_data   : mem_a_rd_data;

  assign mem_req_write   = op_mem_write;
  assign mem_req_address = argument1[22:0];
  assign mem_req_length  = argument2[23:0];
  assign mem_wr_data     = receive_data;

  always_comb begin
    mem_a_req_valid = 1'b0;
    mem_b_req_valid = 1'b0;
    if (host_state == HOST_MEM_REQUEST && mem_up) begin
      mem_a_req_valid = !mem_select_b;
      mem_b_req_valid = mem_select_b;
    end
  end

  always_comb begin
    mem_a_wr_valid = 1'b0;
    mem_b_wr_valid = 1'b0;
    if (host_state == HOST_MEM_WRITE && mem_flowing) begin
      mem_a_wr_valid = receive_valid && !mem_select_b;
      mem_b_wr_valid = receive_valid && mem_select_b;
    end
  end

  always_comb begin
    mem_a_rd_ready = 1'b0;
    mem_b_rd_ready = 1'b0;
    if (host_state == HOST_MEM_READ && mem_flowing) begin
      mem_a_rd_ready = send_ready && !mem_select_b;
      mem_b_rd_ready = send_ready && mem_select_b;
    end
  end

  // word streams
  always_comb begin
    receive_ready = 1'b0;
    case (host_state)
      HOST_HEADER, HOST_ARG1, HOST_ARG2, HOST_DROP, HOST_REG_DATA: receive_ready = 1'b1;
      HOST_MEM_WRITE: receive_ready = !mem_flowing || mem_wr_ready;
      default: receive_ready = 1'b0;
    endcase
  end

  always_comb begin
    send_valid = 1'b0;
    send_data  = '0;
    case (host_state)
      HOST_ECHO: begin
        send_valid = 1'b1;
        send_data  = header;
      end
      HOST_REG_RETURN: begin
        send_valid = op_reg_read;
        send_data  = reg_rdata;
      end
      HOST_MEM_READ: begin
        send_valid = !mem_flowing || mem_rd_valid;
        send_data  = mem_flowing ? mem_rd_data : '0;
      end
      HOST_TRACE_LOW: begin
        send_valid = 1'b1;
        send_data  = trace_word[31:0];
      end
      HOST_TRACE_HIGH: begin
        send_valid = 1'b1;
        send_data  = {28'd0, trace_word[35:32]};
      end
      HOST_STATUS: begin
        send_valid = 1'b1;
        send_data  = {items_done, status};
      end
      default: ;
    endcase
  end

  // Receive stage
  // Take the words from the bridge port into two registers, so that rx_ready is a register and the
  // engine's decode of receive_ready stays inside the engine.
  logic        held_valid;
  logic [31:0] held_data;
  logic        receive_take;
  logic        receive_pop;

  assign rx_ready      = !held_valid;
  assign receive_take  = rx_valid && rx_ready;
  assign receive_pop   = receive_valid && receive_ready;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      receive_valid <= 1'b0;
      receive_data  <= '0;
      held_valid    <= 1'b0;
      held_data     <= '0;
    end else if (receive_pop || !receive_valid) begin
      receive_valid <= held_valid || receive_take;
      receive_data  <= held_valid ? held_data : rx_data;
      held_valid    <= 1'b0;
    end else if (receive_take) begin
      held_valid <= 1'b1;
      held_data  <= rx_data;
    end

  // Send stage
  // Hand the words to the bridge port from registers, with a spare entry for the word that arrives
  // while the port refuses. send_ready is then a register too, so the decode of either side never
  // runs into the other's.
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        send_take;
  logic        out_free;

  assign send_ready = !spare_valid;
  assign send_take  = send_valid && send_ready;
  assign out_free   = !tx_valid || tx_ready;

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      tx_valid    <= 1'b0;
      tx_data     <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (out_free) begin
      tx_valid    <= spare_valid || send_take;
      tx_data     <= spare_valid ? spare_data : send_data;
      spare_valid <= 1'b0;
    end else if (send_take) begin
      spare_valid <= 1'b1;
      spare_data  <= send_data;
    end

  assign request_valid = host_state == HOST_REG_SEND && core_up_usb;
  assign request_word  = {op_reg_write, reg_address, reg_wdata};

  assign trace_rd_en    = host_state == HOST_TRACE_ISSUE;
  assign trace_rd_index = trace_index;

  // record the first failure of a packet
  function automatic logic [7:0] first_failure(input logic [7:0] current, input logic [7:0] code);
    return current == ST_OK ? code : current;
  endfunction

  always_ff @(posedge usb_clk)
    if (!usb_rst_n) begin
      host_state   <= HOST_HEADER;
      header       <= '0;
      count_zero   <= 1'b1;
      op_reg_write <= 1'b0;
      op_reg_read  <= 1'b0;
      op_mem_write <= 1'b0;
      op_register  <= 1'b0;
      op_memory    <= 1'b0;
      op_trace     <= 1'b0;
      known_opcode <= 1'b0;
      argument1    <= '0;
      argument2    <= '0;
      items_left   <= '0;
      items_done   <= '0;
      status       <= ST_OK;
      reg_address  <= '0;
      reg_wdata    <= '0;
      reg_rdata    <= '0;
      reg_ok       <= 1'b0;
      mem_select_b <= 1'b0;
      mem_lost     <= 1'b0;
      trace_index  <= '0;
      trace_wait   <= '0;
      trace_word   <= '0;
      trace_lost   <= 1'b0;
      arguments_refused <= 1'b0;
    end else begin
      case (host_state)
        HOST_HEADER:
          if (receive_valid) begin
            header       <= receive_data;
            count_zero   <= receive_data[15:0] == '0;
            op_reg_write <= receive_data[31:24] == OP_REG_WRITE;
            op_reg_read  <= receive_data[31:24] == OP_REG_READ;
            op_mem_write <= receive_data[31:24] == OP_MEM_WRITE;
            op_register  <= receive_data[31:24] == OP_REG_WRITE || receive_data[31:24] == OP_REG_READ;
            op_memory    <= receive_data[31:24] == OP_MEM_WRITE || receive_data[31:24] == OP_MEM_READ;
            op_trace     <= receive_data[31:24] == OP_TRACE_READ;
            known_opcode <= receive_data[31:24] >= OP_REG_WRITE && receive_data[31:24] <= OP_TRACE_READ;
            argument1    <= '0;
            argument2    <= '0;
            items_done   <= '0;
            status       <= ST_OK;
            host_state   <= HOST_ECHO;
          end

        // echo the header, then read the arguments
        HOST_ECHO:
          if (send_ready) begin
            if (!known_opcode) begin
              status     <= ST_BAD_OPCODE;
              host_state <= HOST_STATUS;
            end else begin
              host_state <= HOST_ARG1;
            end
          end

        HOST_ARG1:
          if (receive_valid) begin
            argument1  <= receive_data;
            if (op_register)
              host_state <= HOST_SUMS;
            else
              host_state <= HOST_ARG2;
          end

        HOST_ARG2:
          if (receive_valid) begin
            argument2  <= receive_data;
            host_state <= HOST_SUMS;
          end

        // wait for the sums and the limit compares, then form the verdict
        HOST_SUMS: host_state <= HOST_LIMITS;

        HOST_LIMITS: host_state <= HOST_VERDICT;

        HOST_VERDICT: begin
          arguments_refused <= fields_bad || (op_register && register_past_end) ||
                               (op_memory && memory_past_end) ||
                               (op_trace && (trace_past_depth || (trace_count_valid && trace_past_count)));
          host_state        <= HOST_CHECK;
        end

        // check the arguments and start the transfer
        HOST_CHECK: begin
          reg_address  <= argument1[15:0];
          mem_select_b <= argument1[31];
          mem_lost     <= 1'b0;
          trace_index  <= argument1[13:0];
          trace_lost   <= !trace_stopped;
          items_left   <= item_count;
          if (arguments_refused) begin
            status <= ST_BAD_ARGUMENT;
            if (is_write && !drop_none)
              host_state <= HOST_DROP;
            else
              host_state <= HOST_STATUS;
          end else if (op_reg_write) begin
            host_state <= HOST_REG_DATA;
          end else if (op_reg_read) begin
            host_state <= HOST_REG_SEND;
          end else if (op_memory) begin
            host_state <= HOST_MEM_REQUEST;
          end else begin
            if (!trace_stopped)
              status <= ST_TRACE_BUSY;
            host_state <= HOST_TRACE_ISSUE;
          end
        end

        // drop the data words of a refused write
        HOST_DROP:
          if (receive_valid) begin
            items_left <= items_left - 1'b1;
            if (items_left == 24'd1)
              host_state <= HOST_STATUS;
          end

        // register packets, one access at a time
        HOST_REG_DATA:
          if (receive_valid) begin
            reg_wdata  <= receive_data;
            host_state <= HOST_REG_SEND;
          end

        HOST_REG_SEND:
          if (!core_up_usb) begin
            status     <= first_failure(status, ST_BUS_DOWN);
            reg_ok     <= 1'b0;
            reg_rdata  <= '0;
            host_state <= HOST_REG_RETURN;
          end else if (request_ready) begin
            host_state <= HOST_REG_WAIT;
          end

        HOST_REG_WAIT:
          if (!core_up_usb) begin
            status     <= first_failure(status, ST_BUS_DOWN);
            reg_ok     <= 1'b0;
            reg_rdata  <= '0;
            host_state <= HOST_REG_RETURN;
          end else if (response_arrived) begin
            reg_ok     <= !response_word[32];
            reg_rdata  <= response_word[32] ? '0 : response_word[31:0];
            if (response_word[32])
              status <= first_failure(status, ST_SLAVE_ERROR);
            host_state <= HOST_REG_RETURN;
          end

        // return read data, then move to the next register
        HOST_REG_RETURN:
          if (op_reg_write || send_ready) begin
            items_done  <= items_done + 24'(reg_ok);
            items_left  <= items_left - 1'b1;
            reg_address <= reg_address + 16'd4;
            if (items_left == 24'd1)
              host_state <= HOST_STATUS;
            else if (op_reg_write)
              host_state <= HOST_REG_DATA;
            else
              host_state <= HOST_REG_SEND;
          end

        // memory packets
        HOST_MEM_REQUEST: begin
          if (!mem_up) begin
            status   <= first_failure(status, ST_MEMORY_DOWN);
            mem_lost <= 1'b1;
          end
          if (!mem_up || mem_req_ready) begin
            if (is_write)
              host_state <= HOST_MEM_WRITE;
            else
              host_state <= HOST_MEM_READ;
          end
        end

        HOST_MEM_WRITE: begin
          if (!mem_up && !mem_lost) begin
            status   <= first_failure(status, ST_MEMORY_DOWN);
            mem_lost <= 1'b1;
          end
          if (receive_valid && receive_ready) begin
            items_done <= items_done + 24'(mem_flowing);
            items_left <= items_left - 1'b1;
            if (items_left == 24'd1)
              host_state <= HOST_STATUS;
          end
        end

        HOST_MEM_READ: begin
          if (!mem_up && !mem_lost) begin
            status   <= first_failure(status, ST_MEMORY_DOWN);
            mem_lost <= 1'b1;
          end
          if (send_valid && send_ready) begin
            items_done <= items_done + 24'(mem_flowing);
            items_left <= items_left - 1'b1;
            if (items_left == 24'd1)
              host_state <= HOST_STATUS;
          end
        end

        // trace packets, two words an entry
        HOST_TRACE_ISSUE: begin
          trace_wait <= '0;
          host_state <= HOST_TRACE_WAIT;
        end

        HOST_TRACE_WAIT: begin
          trace_wait <= trace_wait + 1'b1;
          if (trace_wait == 2'd3) begin
            trace_word <= (trace_lost || !trace_stopped) ? '0 : trace_rd_data;
            if (!trace_stopped && !trace_lost) begin
              trace_lost <= 1'b1;
              status     <= first_failure(status, ST_TRACE_BUSY);
            end
            host_state <= HOST_TRACE_LOW;
          end
        end

        HOST_TRACE_LOW:
          if (send_ready)
            host_state <= HOST_TRACE_HIGH;

        HOST_TRACE_HIGH:
          if (send_ready) begin
            items_done  <= items_done + 24'(!trace_lost);
            items_left  <= items_left - 1'b1;
            trace_index <= trace_index + 1'b1;
            if (items_left == 24'd1)
              host_state <= HOST_STATUS;
            else
              host_state <= HOST_TRACE_ISSUE;
          end

        HOST_STATUS:
          if (send_ready)
            host_state <= HOST_HEADER;

        default: host_state <= HOST_HEADER;
      endcase
    end

  // APB master on core_clk
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [32:0] access_result;
  logic        select_core;
  logic        select_regs;
  logic        select_trace;
  logic        select_root;
  logic        selected_ready;
  logic        selected_error;
  logic [31:0] selected_rdata;

  // decode the byte address
  assign select_core  = access_address[15:12] == 4'h0;
  assign select_regs  = access_address[15:12] == 4'h1 && access_address[11:8] < 4'h6;
  assign select_trace = access_address[15:8] == 8'h20;
  assign select_root  = access_address[15:8] == 8'h21;

  assign apb_paddr      = access_address;
  assign apb_pwrite     = access_write;
  assign apb_pwdata     = access_wdata;
  assign apb_penable    = apb_state == APB_ACCESS;
  assign apb_psel_core  = (apb_state == APB_SETUP || apb_state == APB_ACCESS) && select_core;
  assign apb_psel_regs  = (apb_state == APB_SETUP || apb_state == APB_ACCESS) && select_regs;
  assign apb_psel_trace = (apb_state == APB_SETUP || apb_state == APB_ACCESS) && select_trace;
  assign apb_psel_root  = (apb_state == APB_SETUP || apb_state == APB_ACCESS) && select_root;

  always_comb begin
    selected_ready = 1'b1;
    selected_error = 1'b1;
    selected_rdata = '0;
    if (select_core) begin
      selected_ready = apb_pready_core;
      selected_error = apb_pslverr_core;
      selected_rdata = apb_prdata_core;
    end else if (select_regs) begin
      selected_ready = apb_pready_regs;
      selected_error = apb_pslverr_regs;
      selected_rdata = apb_prdata_regs;
    end else if (select_trace) begin
      selected_ready = apb_pready_trace;
      selected_error = apb_pslverr_trace;
      selected_rdata = apb_prdata_trace;
    end else if (select_root) begin
      selected_ready = apb_pready_root;
      selected_error = apb_pslverr_root;
      selected_rdata = apb_prdata_root;
    end
  end

  assign response_valid = apb_state == APB_RESPOND && usb_up_core;
  assign response_core  = access_result;
  assign request_done   = apb_state == APB_RESPOND && (response_ready || !usb_up_core);

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      apb_state      <= APB_IDLE;
      access_address <= '0;
      access_write   <= 1'b0;
      access_wdata   <= '0;
      access_result  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE:
          if (request_arrived) begin
            access_write   <= request_core[48];
            access_address <= request_core[47:32];
            access_wdata   <= request_core[31:0];
            apb_state      <= APB_SETUP;
          end

        APB_SETUP: apb_state <= APB_ACCESS;

        APB_ACCESS:
          if (selected_ready) begin
            access_result <= {selected_error, access_write ? 32'd0 : selected_rdata};
            apb_state     <= APB_RESPOND;
          end

        // Drop the response when the usb side has gone, because a new engine must never see it.
        APB_RESPOND:
          if (response_ready || !usb_up_core)
            apb_state <= APB_IDLE;

        default: apb_state <= APB_IDLE;
      endcase
    end

endmodule
