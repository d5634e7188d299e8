#!/bin/sh
# Top-level port list of the FPGA image, for the constraint checks
set -eu

out=$1
top=$2
defines=$3
shift 3
mkdir -p "$out"

# Elaborate only: the port list needs no synthesis
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l "$out/ports.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang $defines --top $top -v $cells $* rtl/top/$top.sv
  hierarchy -check -top $top
  select -module $top
  write_json -selected $out/$top.ports.json
"
