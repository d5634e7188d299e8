#!/bin/sh
# Synthesis of the FPGA image
set -eu

out=$1
top=$2
defines=$3
shift 3
mkdir -p "$out"

# Load the ECP5 flip-flop and I/O cells as library cells before the sources. The declarations in
# cells_bb.v carry the parameters of the other primitives, so they are read with the sources.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -l "$out/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang $defines --top $top -v $cells $* rtl/top/$top.sv
  hierarchy -check -top $top
  write_json -selected $out/$top.ports.json
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/$top.stat stat
  check -assert
"
