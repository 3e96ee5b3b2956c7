#!/usr/bin/env bash
# ============================================================================
# run.sh : protection lane testbench against the model
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/spec/pi_lane
out=$root/build/spec/pi_lane

fail() {
  echo "pi_lane: $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
for file in rtl/pkg/ie_pkg.sv rtl/pi_lane/pi_guard.sv rtl/pi_lane/pi_lane.sv model/ie_model.py; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# Vectors
/usr/bin/python3 "$here/pi_lane_vectors.py" "$out/vectors.txt" --seed 1 \
  || fail "vector generation failed"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 \
  --top-module tb_pi_lane -Mdir "$out/obj" -o tb_pi_lane \
  "$root/rtl/pkg/ie_pkg.sv" "$root/rtl/pi_lane/pi_guard.sv" "$root/rtl/pi_lane/pi_lane.sv" \
  "$here/tb_pi_lane.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed"; }

# Run
timeout 50 "$out/obj/tb_pi_lane" +vectors="$out/vectors.txt" +verilator+seed+5 \
  > "$out/sim.log" 2>&1
status=$?
grep -E "^MISMATCH|^pi_lane:|%Error|%Fatal" "$out/sim.log" | head -40
[ $status -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result line"
echo "$summary"
read -r passed _ failed _ <<< "$summary"
[ "$passed" -gt 0 ] || exit 1
[ "$failed" -eq 0 ] || exit 1
