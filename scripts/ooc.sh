#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: scripts/ooc.sh TOP FREQ_MHZ OUTDIR SEED FILE...
set -euo pipefail

top=$1
freq=$2
outdir=$3
seed=$4
shift 4
mkdir -p "$outdir"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

TMPDIR=/tmp yosys -q -l "$outdir/synth.log" -p "
  read_slang -D SYNTHESIS -v $cells $*
  hierarchy -top $top
  synth_ecp5 -nowidelut -top $top -json $outdir/$top.json
  tee -o $outdir/stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --placer static --seed "$seed" --freq "$freq" \
  --json "$outdir/$top.json" --report "$outdir/report.json" \
  > "$outdir/pnr.log" 2>&1 || { tail -20 "$outdir/pnr.log"; exit 1; }

grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$outdir/pnr.log" | tail -8
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" "$outdir/pnr.log" | tail -4
