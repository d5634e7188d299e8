#!/bin/sh
# Placement and routing of the FPGA image
set -eu

json=$1
lpf=$2
out=$3
seed=$4
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer static \
  --report "$out/report.json" --log "$out/nextpnr.log" \
  --textcfg "$out/sbfd_top.config" -q
ecppack --compress "$out/sbfd_top.config" "$out/sbfd_top.bit"
