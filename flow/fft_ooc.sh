#!/usr/bin/env bash
# Out-of-context runs of the transform units
set -euo pipefail

build=${BUILD:-build}/fft/ooc
target_mhz=65
seed=${SEED:-1}
core=rtl/core
sources="$core/generated/sic_twiddle_pkg.sv $core/wrappers/fpga/sic_sram_1r1w.sv $core/sic_fft_delay.sv $core/sic_fft.sv $core/sic_modulator.sv $core/sic_demodulator.sv"
units="sic_fft sic_modulator sic_demodulator"
mkdir -p "$build"

# Synthesize and place each unit on its own core
for unit in $units; do
  (
    echo "synthesize $unit"
    TMPDIR=/tmp yosys -q -l "$build/$unit.yosys.log" \
      -p "read_slang $sources --top $unit; synth_ecp5 -nowidelut -top $unit -json $build/$unit.json"
    echo "place and route $unit at $target_mhz MHz"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed "$seed" \
      --json "$build/$unit.json" --freq "$target_mhz" --log "$build/$unit.nextpnr.log" > /dev/null 2>&1
    echo "$unit finished"
  ) &
done

status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done

# Report clock and resources
passed=0
failed=0
for unit in $units; do
  log="$build/$unit.nextpnr.log"
  line=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1 || true)
  if [ -n "$line" ] && echo "$line" | grep -q "PASS at"; then
    passed=$((passed + 1))
    echo "PASS $unit: ${line#*Info: }"
  else
    failed=$((failed + 1))
    echo "FAIL $unit: ${line:-no timing report in $log}"
  fi
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" "$log" | sed "s/^Info:[[:space:]]*/    /" || true
done

[ "$status" -eq 0 ] || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
