#!/bin/sh
# Proofs of the rewritten bridge port decodes
set -eu

out=$1
mkdir -p "$out"
passed=0
failed=0

# Add an output that compares two forms, then prove it stays high. A combinational proof takes every
# register as a free input, an induction proof starts from the reset state.
prove() {
  name=$1 mode=$2 expect=$3 check=$4
  sed -e 's/^  output logic        tx_ready$/  output logic        tx_ready,\n  output logic        check/' \
      -e "s/^endmodule\$/  assign check = $check;\nendmodule/" rtl/shell/shell_usb_fifo.sv > "$out/$name.sv"
  if [ "$mode" = comb ]; then
    steps='dffunmap; delete t:$dff t:OFS* t:IFS* t:BB; sat -prove check 1'
  else
    steps='delete t:OFS* t:IFS* t:BB; async2sync; dffunmap; sat -tempinduct -prove check 1 -set-init-zero -seq 1'
  fi
  TMPDIR=/tmp yosys -l "$out/$name.log" -q -p "read_verilog -lib +/ecp5/cells_sim.v
    read_slang --top shell_usb_fifo $out/$name.sv; hierarchy -top shell_usb_fifo
    proc; flatten; opt; memory_map; opt; $steps" > /dev/null 2>&1 || true
  if grep -Eq 'SAT proof finished - no model found: SUCCESS|Induction step proven: SUCCESS' "$out/$name.log"; then
    result=holds
  elif grep -Eq 'model found.*FAIL' "$out/$name.log"; then
    result=fails
  else
    result=undecided
  fi
  if [ "$result" = "$expect" ]; then
    echo "pass  $name: $result"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: $result, expected $expect"
    failed=$((failed + 1))
  fi
}

# release and oe_n against the next-state decode
prove release comb holds \
  'release_next == !(bus_state_next == BUS_WRITE || bus_state_next == BUS_WRITE_END)'
prove oe_n comb holds \
  'oe_n_next == !(bus_state_next == BUS_READ_OE || bus_state_next == BUS_READ)'

# receive level against the pointers
prove rx_level induction holds 'rx_level == rx_wr_ptr - rx_rd_ptr'

# registered flags against the counts and pointers they stand for (the sed replacement needs \& for &)
flags='tx_pending == (tx_send_ptr != tx_wr_ptr) \&\& tx_level == tx_wr_ptr - tx_commit_ptr
  \&\& tx_unsent == tx_wr_ptr - tx_send_ptr \&\& tx_ready == (tx_wr_ptr - tx_commit_ptr != 5'"'"'d16)
  \&\& rx_level == rx_wr_ptr - rx_rd_ptr \&\& rx_valid == (rx_level != 5'"'"'d0)
  \&\& stretch_full == (stretch_count >= 8'"'"'(STRETCH_WORDS))
  \&\& offer_open == (bus_state == BUS_WRITE \&\& tx_pending) \&\& room_and_full == (rx_room \&\& stretch_full)'
prove flags induction holds "$(echo "$flags" | tr '\n' ' ') \&\& rx_room == (rx_level <= 5'd12)"

# wrong forms that the proofs must refute
prove release-wrong comb fails \
  'release_next == !(bus_state_next == BUS_WRITE_ON || bus_state_next == BUS_WRITE || bus_state_next == BUS_WRITE_END)'
prove oe_n-wrong comb fails \
  'oe_n_next == !(bus_state_next == BUS_READ_OE || bus_state_next == BUS_READ || bus_state_next == BUS_READ_END)'
prove rx_level-wrong induction fails 'rx_level == rx_wr_ptr - rx_rd_ptr + 1'"'"'b1'

prove flags-wrong induction fails "$(echo "$flags" | tr '\n' ' ') \&\& rx_room == (rx_level <= 5'd13)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
