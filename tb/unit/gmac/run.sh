#!/usr/bin/env bash
# ============================================================================
# run.sh : gmac, counter and transmit buffer benches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/gmac/sim
mkdir -p "$out"

design="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv) $(ls rtl/gmac/*.sv)"

status=0

# Build one bench and check its log
bench() {
  local name=$1 top=$2 files=$3
  shift 3
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module $top "$@" -Mdir "$out/$name" $files > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; exit 1; }
  # An RTL check reports through $error, which a passing count must not hide
  if "$out/$name/V$top" > "$out/$name.log" 2>&1 && grep -q " 0 failed$" "$out/$name.log" \
     && ! grep -q "^%Error" "$out/$name.log"; then
    echo "$name: $(grep -E '^[0-9]+ passed' "$out/$name.log")"
  else
    echo "$name: FAILED"
    grep -E "FAIL|Error|passed|failed" "$out/$name.log" | tail -20
    status=1
  fi
}

# MAC and counters at +100 and -100 ppm
for top in tb_gmac tb_gmac_counters; do
  files="$design tb/unit/gmac/$top.sv"
  if [ $top = tb_gmac ]; then
    files="$files tb/prims/iddrx1f.sv tb/prims/oddrx1f.sv tb/models/rgmii_phy_model.sv"
  fi
  for ppm in 100.0 -100.0; do
    bench ${top#tb_}_ppm${ppm%.0} $top "$files" -GPHY_PPM=$ppm
  done
done

# Transmit buffer, small and at the MAC's own size
files="$design tb/unit/gmac/tb_gmac_tx_buffer.sv"
bench tx_buffer_depth64 tb_gmac_tx_buffer "$files" -GDEPTH=64 -GSTART_LEVEL=16
bench tx_buffer_depth2048 tb_gmac_tx_buffer "$files" -GDEPTH=2048 -GSTART_LEVEL=128

exit $status
