#!/bin/sh
# Placement and routing of the FPGA image
set -eu

json=$1
lpf=$2
out=$3
seed=$4
mkdir -p "$out"

# place with the parity window, route and write the per-net sink delays for the crossing check
minutes=${PNR_MINUTES:-50}
status=0
timeout "${minutes}m" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer static --pre-place flow/place_parity.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --log "$out/nextpnr.log" \
  --textcfg "$out/sbfd_top.config" -q || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL seed $seed not routed within $minutes minutes, stopped"
  exit 1
fi

# Read back the routed design for the delays of nets that no clock times, such as the PLL lock. This
# also runs after a timing failure, so that the crossing check can still judge the run.
if [ -f "$out/routed.json" ]; then
  SYNC_DELAYS_CSV="$out/sync_delays.csv" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/routed.json" --lpf "$lpf" --no-pack --no-place --no-route \
    --run flow/sync_delays.py --log "$out/sync_delays.log" -q
fi
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

ecppack --compress "$out/sbfd_top.config" "$out/sbfd_top.bit"
