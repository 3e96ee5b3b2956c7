#!/usr/bin/env bash
# ============================================================================
# run.sh : gmac and counter benches at +100 and -100 ppm
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/gmac/sim
mkdir -p "$out"

design="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv) $(ls rtl/gmac/*.sv)"

status=0
for top in tb_gmac tb_gmac_counters; do
  files="$design tb/unit/gmac/$top.sv"
  if [ $top = tb_gmac ]; then
    files="$files tb/prims/iddrx1f.sv tb/prims/oddrx1f.sv tb/models/rgmii_phy_model.sv"
  fi
  for ppm in 100.0 -100.0; do
    name=${top#tb_}_ppm${ppm%.0}
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j 4 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module $top -GPHY_PPM=$ppm -Mdir "$out/$name" $files > "$out/$name.build.log" 2>&1 \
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
  done
done
exit $status
