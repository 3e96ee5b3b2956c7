#!/usr/bin/env bash
# ============================================================================
# ooc_all.sh : every unit alone, out of context, two seeds each
# ============================================================================
set -uo pipefail

common="rtl/pkg/ie_pkg.sv rtl/common/*.sv"
out=build/ooc
mkdir -p "$out"

# unit, top module, target MHz (a third above its fastest clock), sources
units=(
  "gmac        gmac        167 rtl/gmac/*.sv"
  "pi_lane     pi_lane     100 rtl/pi_lane/*.sv"
  "split_merge split_merge 100 rtl/split_merge/*.sv"
  "xport       xport       100 rtl/xport/*.sv rtl/pi_lane/*.sv"
  "resolver    resolver    100 rtl/resolver/*.sv"
  "ctx_cache   ctx_cache   100 rtl/ctx_cache/*.sv"
  "hostlink    hostlink    167 rtl/hostlink/*.sv"
  "table_ctrl  table_ctrl  133 rtl/table_ctrl/*.sv"
)

for entry in "${units[@]}"; do
  read -r unit top freq sources <<< "$entry"
  for seed in 1 2; do
    scripts/ooc.sh "$top" "$freq" "$out/$unit-seed$seed" "$seed" $common $sources \
      > "$out/$unit-seed$seed.txt" 2>&1 &
  done
done
wait

status=0
for entry in "${units[@]}"; do
  read -r unit top freq sources <<< "$entry"
  for seed in 1 2; do
    echo "== $unit seed $seed (target $freq MHz)"
    if ! grep -q "Max frequency" "$out/$unit-seed$seed.txt"; then
      echo "   no timing result"
      status=1
    fi
    grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/$unit-seed$seed.txt" | sed 's/^/   /'
  done
done
exit $status
