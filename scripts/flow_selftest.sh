#!/usr/bin/env bash
# ============================================================================
# flow_selftest.sh : flow checks against good and planted inputs
# ============================================================================
set -uo pipefail

out=build/flow_selftest
cases=tests/cases/flow
mkdir -p "$out"
failures=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "pass  $name (expected $want): $(tail -1 "$out/$name.txt")"
  else
    echo "FAIL  $name (expected $want, exit $status): $(tail -1 "$out/$name.txt")"
    failures=$((failures + 1))
  fi
}

# ============================================================================
# PLL B reference path: clock network, and a planted fabric reference
# ============================================================================
for variant in clock fabric; do
  define=""
  [ $variant = fabric ] && define="-DFABRIC_REFERENCE"
  if ! yosys -q -l "$out/synth_$variant.log" -p "read_verilog $define $cases/pll_ref.v;
       synth_ecp5 -top pll_ref -json $out/pll_ref_$variant.json" > /dev/null; then
    echo "FAIL  synthesis of pll_ref ($variant)"
    failures=$((failures + 1))
    continue
  fi
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/pll_ref_$variant.json" \
       --lpf $cases/pll_ref.lpf --write "$out/routed_$variant.json" \
       --textcfg "$out/pll_ref_$variant.config" -l "$out/pnr_$variant.log" > /dev/null 2>&1; then
    echo "FAIL  place and route of pll_ref ($variant)"
    failures=$((failures + 1))
  fi
done
expect pass pll_arc_clock /usr/bin/python3 scripts/pll_arc.py "$out/routed_clock.json" pll_b
expect fail pll_arc_fabric /usr/bin/python3 scripts/pll_arc.py "$out/routed_fabric.json" pll_b

# ============================================================================
# Flash image: built from a small bitstream, and a planted jump address
# ============================================================================
if ecppack "$out/pll_ref_clock.config" "$out/pll_ref.bit" > "$out/ecppack.log" 2>&1; then
  expect pass flash_image /usr/bin/python3 scripts/flash_image.py build "$out/pll_ref.bit" "$out/image.bin"
  /usr/bin/python3 - "$out/image.bin" "$out/image_bad.bin" <<'EOF'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
# Golden address in the jump table's read command moved by 64 KiB
jump = data.find(bytes([0x7E, 0x00, 0x00, 0x00, 0x03]), 0xFFFF00)
data[jump + 6] ^= 0x01
open(sys.argv[2], "wb").write(data)
EOF
  expect fail flash_image_planted /usr/bin/python3 scripts/flash_image.py check "$out/image_bad.bin"
else
  echo "FAIL  ecppack of pll_ref"
  failures=$((failures + 1))
fi

# ============================================================================
# Hold check: capture clock on the global network, and delayed through LUTs
# ============================================================================
for variant in global fabric; do
  define=""
  [ $variant = fabric ] && define="-DFABRIC_CLOCK"
  if ! yosys -q -l "$out/synth_hold_$variant.log" -p "read_verilog $define $cases/hold_skew.v;
       synth_ecp5 -top hold_skew -json $out/hold_skew_$variant.json" > /dev/null; then
    echo "FAIL  synthesis of hold_skew ($variant)"
    failures=$((failures + 1))
    continue
  fi
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --router router2 --seed 1 \
       --json "$out/hold_skew_$variant.json" --lpf $cases/hold_skew.lpf \
       --write "$out/hold_routed_$variant.json" --report "$out/hold_report_$variant.json" \
       --detailed-timing-report -l "$out/pnr_hold_$variant.log" > /dev/null 2>&1; then
    echo "FAIL  place and route of hold_skew ($variant)"
    failures=$((failures + 1))
  fi
done
expect pass hold_global /usr/bin/python3 scripts/hold_check.py "$out/hold_routed_global.json" \
  "$out/hold_report_global.json"
expect fail hold_fabric /usr/bin/python3 scripts/hold_check.py "$out/hold_routed_fabric.json" \
  "$out/hold_report_fabric.json"
if ! grep -q "hold violations" "$out/hold_fabric.txt"; then
  echo "FAIL  hold_fabric failed without a hold violation"
  failures=$((failures + 1))
fi

# Report without the detailed net timings
/usr/bin/python3 - "$out/hold_report_global.json" "$out/hold_report_short.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report.pop("detailed_net_timings", None)
json.dump(report, open(sys.argv[2], "w"))
EOF
expect fail hold_short_report /usr/bin/python3 scripts/hold_check.py "$out/hold_routed_global.json" \
  "$out/hold_report_short.json"

echo "flow self-test: $failures failures"
[ $failures -eq 0 ]
