#!/usr/bin/env bash
# ============================================================================
# ooc_all.sh : every unit alone, out of context, two seeds each
# ============================================================================
set -uo pipefail

common="rtl/pkg/ie_pkg.sv rtl/common/*.sv"
out=build/ooc
mkdir -p "$out"

# unit, top module, target MHz (a third above its clock), sources. gmac,
# hostlink and table_ctrl hold DDR, delay or I/O-register cells, which
# nextpnr refuses out of context, so they are timed in the whole design.
units=(
  "pi_lane     pi_lane     100 rtl/pi_lane/*.sv"
  "split_merge split_merge 100 rtl/split_merge/*.sv"
  "xport       xport       100 rtl/xport/*.sv rtl/pi_lane/*.sv"
  "resolver    resolver    100 rtl/resolver/*.sv"
  "ctx_cache   ctx_cache   100 rtl/ctx_cache/*.sv rtl/table_ctrl/secded_encode.sv"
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
    log="$out/$unit-seed$seed/pnr.log"
    echo "== $unit seed $seed (target $freq MHz)"
    if ! grep -q "Max frequency" "$log" 2>/dev/null; then
      echo "   no timing result"
      status=1
      continue
    fi
    # the last figure is the routed one
    grep -E "Max frequency" "$log" | tail -1 | sed 's/^/   routed: /'
    grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$log" | head -3 | sed 's/^/   /'
    grep -q "^ERROR" "$log" && status=1
  done
done
exit $status
