#!/bin/sh
# Out-of-context timing of one unit
set -eu

out=$1
top=$2
frequency=$3
defines=$4
shift 4
mkdir -p "$out"

# load the ECP5 flip-flop and I/O cells first, as in the full synthesis
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang $defines --top $top -v $cells $*
  hierarchy -check -top $top
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/$top.stat stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$out/$top.json" --out-of-context --freq "$frequency" \
  --report "$out/report.json" --log "$out/nextpnr.log" -q
