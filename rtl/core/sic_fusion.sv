// Fusion and interpolation unit

module sic_fusion
  import sic_fusion_pkg::*;
#(
  parameter int OVERRUN_CYCLES = 4384
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         rst_n,
  input  logic         slow_strobe,

  input  logic         snap_ready,
  input  logic [31:0]  snap_q,
  input  logic [5:0]   snap_gd,
  output logic         snap_taken,
  output logic         snap_re,
  output logic [7:0]   snap_addr,
  input  logic [95:0]  snap_c0,
  input  logic [95:0]  snap_c1,
  input  logic [13:0]  snap_g01,

  input  logic         slot_start,
  input  logic [31:0]  slot_q,
  input  logic         coef_re,
  input  logic [9:0]   coef_addr,
  output logic [143:0] coef_data,

  input  logic         clear_req,
  output logic         clear_busy,
  input  logic [17:0]  lambda_inv,
  input  logic [15:0]  noise_inv,
  input  logic [30:0]  p_min,
  input  logic [30:0]  p_max,
  input  logic [30:0]  p_init,
  input  logic [30:0]  clear_p_min,
  input  logic [30:0]  clear_p_max,

  output logic         idle,
  output logic         overrun,
  output logic [4:0]   coef_state,
  output logic [31:0]  pass_cycles,
  output logic [31:0]  windows_done
);

  localparam int COEF_WORDS = 3 * TONES;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_PASS,
    ST_CLEAR
  } state_t;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_USE,
    BANK_PENDING,
    BANK_WRITE
  } bank_t;

  state_t state;

  // Accept a snapshot only on an estimator edge
  logic take_snapshot;
  logic take_clear;
  logic update_done;
  logic update_snap_done;

  assign take_snapshot = state == ST_IDLE && slow_strobe && snap_ready && !snap_taken;
  assign take_clear    = state == ST_IDLE && !take_snapshot && clear_req && !clear_busy;

  //--------------------------------------------------------------------------
  // Pass and clear control
  //--------------------------------------------------------------------------
  logic [16:0] li_low;
  logic [15:0] ni;
  logic [5:0]  gd;
  logic [30:0] pmin;
  logic [30:0] pmax;
  logic [10:0] clear_addr;
  logic [31:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_CLEAR;
      clear_busy   <= 1'b1;
      clear_addr   <= '0;
      snap_taken   <= 1'b0;
      overrun      <= 1'b0;
      cycle_count  <= '0;
      pass_cycles  <= '0;
      windows_done <= '0;
    end else if (ce) begin
      unique case (state)
        ST_IDLE: begin
          if (take_snapshot) begin
            state       <= ST_PASS;
            cycle_count <= 32'd1;
          end else if (take_clear) begin
            state      <= ST_CLEAR;
            clear_busy <= 1'b1;
            clear_addr <= '0;
          end
        end
        ST_PASS: begin
          cycle_count <= cycle_count + 32'd1;
          if (cycle_count == 32'(OVERRUN_CYCLES)) overrun <= 1'b1;
          if (update_done) begin
            state        <= ST_IDLE;
            pass_cycles  <= {cycle_count[30:0], 1'b0};
            windows_done <= windows_done + 32'd1;
          end
        end
        default: begin
          clear_addr <= clear_addr + 11'd1;
          if (clear_addr == 11'(COEF_WORDS - 1)) begin
            state      <= ST_IDLE;
            clear_busy <= 1'b0;
            overrun    <= 1'b0;
          end
        end
      endcase

      // Hold snap_taken until the estimator drops snap_ready
      if (update_snap_done) snap_taken <= 1'b1;
      else if (slow_strobe && !snap_ready) snap_taken <= 1'b0;
    end
  end

  // Latch the pass settings with the snapshot
  always_ff @(posedge clk) begin
    if (ce && take_snapshot) begin
      li_low    <= lambda_inv[17] ? lambda_inv[16:0] : 17'd0;
      ni        <= noise_inv;
      gd        <= snap_gd;
      pmin      <= (p_min == '0) ? 31'd1 : p_min;
      pmax      <= p_max;
    end
  end

  // Clamp the start value to P_MIN and P_MAX as written, not to their shadow
  // copy, because a host writes new limits and clears before a step loads them.
  logic [30:0] clear_pmin;
  logic [30:0] clear_p;
  logic [30:0] clear_value;

  assign clear_pmin  = (clear_p_min == '0) ? 31'd1 : clear_p_min;
  assign clear_p     = (p_init > clear_p_max) ? clear_p_max : p_init;
  assign clear_value = (clear_p < clear_pmin) ? clear_pmin : clear_p;

  assign idle = state == ST_IDLE && !clear_busy;

`ifndef SYNTHESIS
  // Flag a pass that runs past the shortest window spacing
  always_ff @(posedge clk) begin
    if (ce && state == ST_PASS && cycle_count == 32'(OVERRUN_CYCLES))
      $error("%m: fusion pass still running after %0d cycles", OVERRUN_CYCLES);
  end
`endif

  //--------------------------------------------------------------------------
  // Update pipeline and state memories
  //--------------------------------------------------------------------------
  logic         p_re;
  logic [7:0]   p_raddr;
  logic [125:0] p_rdata;
  logic         p_we;
  logic [7:0]   p_waddr;
  logic [125:0] p_wdata;
  logic         h_re;
  logic [7:0]   h_raddr;
  logic [143:0] h_rdata;
  logic         h_we;
  logic [7:0]   h_waddr;
  logic [143:0] h_wdata;
  logic         new_we;
  logic [9:0]   new_tone;
  logic [143:0] new_data;

  sic_fusion_update u_update (
    .clk,
    .ce,
    .rst_n,
    .start      (take_snapshot),
    .done       (update_done),
    .snap_done  (update_snap_done),
    .li_low,
    .ni,
    .gd,
    .pmin,
    .pmax,
    .p_re,
    .p_raddr,
    .p_rdata,
    .p_we,
    .p_waddr,
    .p_wdata,
    .h_re,
    .h_raddr,
    .h_rdata,
    .h_we,
    .h_waddr,
    .h_wdata,
    .snap_re,
    .snap_addr,
    .snap_c0,
    .snap_c1,
    .snap_g01,
    .coef_we    (new_we),
    .coef_tone  (new_tone),
    .coef_wdata (new_data)
  );

  // Clear writes P = p0 I and h = 0 on every pilot tone. The state words are
  // written one cycle behind the coefficient words, so the clamp of p0 gets
  // a register stage of its own.
  logic        clearing;
  logic        clear_state;
  logic [7:0]  clear_state_addr;
  logic [30:0] clear_state_value;

  assign clearing = state == ST_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clear_state <= 1'b0;
    else if (ce) clear_state <= clearing && clear_addr < 11'(PILOTS);
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      clear_state_addr  <= clear_addr[7:0];
      clear_state_value <= clear_value;
    end
  end

  sic_sram_1r1w #(.WIDTH(126), .DEPTH(PILOTS)) u_p_store (
    .clk,
    .ce,
    .we    (clear_state || p_we),
    .waddr (clear_state ? clear_state_addr : p_waddr),
    .wdata (clear_state ? {64'd0, clear_state_value, clear_state_value} : p_wdata),
    .re    (p_re),
    .raddr (p_raddr),
    .rdata (p_rdata)
  );

  sic_sram_1r1w #(.WIDTH(144), .DEPTH(PILOTS)) u_h_store (
    .clk,
    .ce,
    .we    (clear_state || h_we),
    .waddr (clear_state ? clear_state_addr : h_waddr),
    .wdata (clear_state ? 144'd0 : h_wdata),
    .re    (h_re),
    .raddr (h_raddr),
    .rdata (h_rdata)
  );

  //--------------------------------------------------------------------------
  // Coefficient banks
  //--------------------------------------------------------------------------
  bank_t       bank_status [3];
  logic [31:0] bank_count  [3];
  logic [1:0]  use_bank;
  logic [1:0]  write_bank;
  logic        applied;

  function automatic logic [10:0] bank_base(input logic [1:0] bank);
    return (bank == 2'd0) ? 11'd0 : (bank == 2'd1) ? 11'(TONES) : 11'(2 * TONES);
  endfunction

  // Register the count compares, so that a decision two cycles after a slot
  // start or a pass start takes only flags. The first coefficient write of a
  // pass comes more than 100 cycles after its start.
  logic [31:0] slot_count;
  logic [31:0] effective;
  logic [1:0]  promote_delay;
  logic [1:0]  choose_delay;
  logic        choose_wait;
  logic        choose_now;
  logic        due   [3];
  logic        same  [3];
  logic        newer [3][3];

  always_ff @(posedge clk) begin
    if (ce) begin
      if (slot_start) slot_count <= slot_q;
      if (take_snapshot) effective <= snap_q + 32'd2;
      for (int b = 0; b < 3; b++) begin
        due[b]  <= $signed(bank_count[b] - slot_count) <= 0;
        same[b] <= bank_count[b] == effective;
        for (int c = 0; c < 3; c++) newer[b][c] <= $signed(bank_count[b] - bank_count[c]) > 0;
      end
    end
  end

  // Hold the choice of the write bank while a promotion takes effect, so the
  // choice works from registered states only. It then sees the promotion as
  // if both had taken effect in one cycle, promotion first.
  assign choose_now = (choose_delay[1] || choose_wait) && !promote_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promote_delay <= '0;
      choose_delay  <= '0;
      choose_wait   <= 1'b0;
    end else if (ce) begin
      promote_delay <= {promote_delay[0], slot_start};
      choose_delay  <= {choose_delay[0], take_snapshot};
      choose_wait   <= (choose_delay[1] || choose_wait) && promote_delay[1] && !clearing;
    end
  end

  bank_t      next_status [3];
  logic [1:0] next_use;
  logic       promote;
  logic [1:0] chosen;
  logic       found;

  // Apply pass end, then slot start
  always_comb begin
    for (int b = 0; b < 3; b++) next_status[b] = bank_status[b];
    next_use = use_bank;

    if (state == ST_PASS && update_done) next_status[write_bank] = BANK_PENDING;

    // Promote the newest due set and drop older due sets
    promote = 1'b0;
    if (promote_delay[1]) begin
      for (int b = 0; b < 3; b++) begin
        if (next_status[b] == BANK_PENDING && due[b] && (!promote || newer[b][next_use])) begin
          next_use = 2'(b);
          promote  = 1'b1;
        end
      end
      if (promote) begin
        for (int b = 0; b < 3; b++) begin
          if (next_status[b] == BANK_PENDING && due[b]) next_status[b] = BANK_FREE;
        end
        next_status[use_bank] = BANK_FREE;
        next_status[next_use] = BANK_USE;
      end
    end
  end

  // A new set replaces a pending set of the same count, else takes a free
  // bank. Only after an overrun is neither left, and then the oldest pending
  // set is overwritten.
  always_comb begin
    chosen = write_bank;
    found  = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (!found && bank_status[b] == BANK_PENDING && same[b]) begin
        chosen = 2'(b);
        found  = 1'b1;
      end
    end
    for (int b = 0; b < 3; b++) begin
      if (!found && bank_status[b] == BANK_FREE) begin
        chosen = 2'(b);
        found  = 1'b1;
      end
    end
    if (!found) begin
      for (int b = 0; b < 3; b++) begin
        if (bank_status[b] == BANK_PENDING && (!found || newer[chosen][b])) begin
          chosen = 2'(b);
          found  = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) bank_status[b] <= (b == 0) ? BANK_USE : BANK_FREE;
      use_bank    <= 2'd0;
      write_bank  <= 2'd1;
      applied     <= 1'b0;
    end else if (ce) begin
      if (clearing) begin
        for (int b = 0; b < 3; b++) bank_status[b] <= (b == 0) ? BANK_USE : BANK_FREE;
        use_bank    <= 2'd0;
        write_bank  <= 2'd1;
        applied     <= 1'b0;
      end else begin
        for (int b = 0; b < 3; b++) bank_status[b] <= next_status[b];
        use_bank <= next_use;
        if (promote) applied <= 1'b1;
        if (choose_now) begin
          bank_status[chosen] <= BANK_WRITE;
          bank_count[chosen]  <= effective;
          write_bank          <= chosen;
        end
      end
    end
  end

  // Report the bank in use and the pending sets
  logic [1:0] pending_count;

  always_comb begin
    pending_count = '0;
    for (int b = 0; b < 3; b++) begin
      if (bank_status[b] == BANK_PENDING) pending_count = pending_count + 2'd1;
    end
  end

  assign coef_state = {applied, pending_count >= 2'd2, pending_count != 2'd0, use_bank};

  // Address the coefficient memory by bank
  logic [10:0] use_base;
  logic [10:0] write_base;

  assign use_base   = bank_base(use_bank);
  assign write_base = bank_base(write_bank);

  sic_sram_1r1w #(.WIDTH(144), .DEPTH(COEF_WORDS)) u_coef_store (
    .clk,
    .ce,
    .we    (clearing || new_we),
    .waddr (clearing ? clear_addr : write_base + 11'(new_tone)),
    .wdata (clearing ? 144'd0 : new_data),
    .re    (coef_re && !clearing),
    .raddr (use_base + 11'(coef_addr)),
    .rdata (coef_data)
  );

  // Never write the bank that is being read
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (ce && new_we && !clearing && write_bank == use_bank)
      $error("%m: coefficient write into the bank in use");
  end
`endif

endmodule
