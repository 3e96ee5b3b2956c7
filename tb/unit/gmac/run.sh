#!/usr/bin/env bash
# ============================================================================
# run.sh : gmac smoke test, PHY clock at +100 and -100 ppm
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/gmac/sim
mkdir -p "$out"

files="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv) $(ls rtl/gmac/*.sv)
  tb/prims/iddrx1f.sv tb/prims/oddrx1f.sv tb/models/rgmii_phy_model.sv tb/unit/gmac/tb_gmac.sv"

status=0
for ppm in 100.0 -100.0; do
  name=ppm${ppm%.0}
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_gmac -GPHY_PPM=$ppm -Mdir "$out/$name" $files > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; exit 1; }
  if "$out/$name/Vtb_gmac" > "$out/$name.log" 2>&1 && grep -q " 0 failed$" "$out/$name.log"; then
    echo "gmac $name: $(grep -E '^[0-9]+ passed' "$out/$name.log")"
  else
    echo "gmac $name: FAILED"
    grep -E "FAIL|passed|failed" "$out/$name.log" | tail -20
    status=1
  fi
done
exit $status
