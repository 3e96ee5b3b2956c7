#!/usr/bin/env bash
# ============================================================================
# run.sh : MAC CRC-32 against the model
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/spec/gmac_crc
out=$root/build/spec/gmac_crc

fail() {
  echo "gmac_crc: $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
for file in rtl/gmac/gmac_crc.sv model/ie_model.py; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# Vectors
/usr/bin/python3 "$here/gmac_crc_vectors.py" "$out/vectors.txt" --seed 1 \
  || fail "vector generation failed"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 \
  --top-module tb_gmac_crc -Mdir "$out/obj" -o tb_gmac_crc \
  "$root/rtl/gmac/gmac_crc.sv" "$here/tb_gmac_crc.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed"; }

# Run
timeout 50 "$out/obj/tb_gmac_crc" +vectors="$out/vectors.txt" > "$out/sim.log" 2>&1
status=$?
grep -E "^MISMATCH|^gmac_crc:|%Error|%Fatal" "$out/sim.log" | head -40
[ $status -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result line"
echo "$summary"
read -r passed _ failed _ <<< "$summary"
[ "$passed" -gt 0 ] || exit 1
[ "$failed" -eq 0 ] || exit 1
