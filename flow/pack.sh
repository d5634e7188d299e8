#!/bin/sh
# Packing of the FPGA image against the device and the LPF
set -eu

json=$1
lpf=$2
out=$3
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$json" --lpf "$lpf" \
  --pack-only --log "$out/nextpnr.log" -q
