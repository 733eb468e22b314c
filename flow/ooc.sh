#!/usr/bin/env bash
# usage: flow/ooc.sh TOP MHZ OUTDIR SEED FILE...
set -euo pipefail
top=$1; mhz=$2; out=$3; seed=$4; shift 4
mkdir -p "$out"

# the cell declarations are read as for the whole design, because fp_mul18 instantiates MULT18X18D
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS --empty-blackboxes -v $cells $*; synth_ecp5 -top $top -nowidelut -cmp2softlogic -json $out/$top.json; tee -o $out/stat.txt stat"

# out of context the ports get no I/O cells, so the unit is timed register to register.
# a timing miss must still leave a report, so the pass or fail is decided by fmax_check.py
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
  --out-of-context --placer static --seed "$seed" --freq "$mhz" \
  --report "$out/report.json" --log "$out/pnr.log" --placed-svg "$out/placement.svg" \
  --timing-allow-fail
