#!/usr/bin/env bash
# ============================================================================
# run.sh : link 8b/10b coder, lane checks and CRC blocks against the model
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/spec/link_codes
out=$root/build/spec/link_codes

fail() {
  echo "link_codes: $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
codes=(rtl/hostlink/link_encoder.sv rtl/hostlink/link_decoder.sv rtl/hostlink/link_crc32.sv
       rtl/hostlink/link_crc16.sv)
lane=(rtl/hostlink/link_rx_lane.sv tb/prims/delayf.sv tb/prims/iddrx2f.sv)
for file in "${codes[@]}" "${lane[@]}" tests/cases/code_8b10b.txt model/ie_model.py; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# Vectors
/usr/bin/python3 "$here/link_codes_vectors.py" "$out/vectors.txt" --seed 1 \
  || fail "vector generation failed"
/usr/bin/python3 "$here/lane_stream.py" "$out/stream.txt" --seed 1 \
  || fail "lane stream generation failed"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 \
  --top-module tb_link_codes -Mdir "$out/codes" -o tb_link_codes \
  "${codes[@]/#/$root/}" "$here/tb_link_codes.sv" > "$out/codes_build.log" 2>&1 \
  || { tail -20 "$out/codes_build.log"; fail "build of tb_link_codes failed"; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 --timescale 1ps/1ps \
  --top-module tb_link_rx_lane -Mdir "$out/lane" -o tb_link_rx_lane \
  "${lane[@]/#/$root/}" "$here/tb_link_rx_lane.sv" > "$out/lane_build.log" 2>&1 \
  || { tail -20 "$out/lane_build.log"; fail "build of tb_link_rx_lane failed"; }

# Run
timeout 40 "$out/codes/tb_link_codes" +cases="$root/tests/cases/code_8b10b.txt" \
  +vectors="$out/vectors.txt" > "$out/codes.log" 2>&1
codes_status=$?
timeout 15 "$out/lane/tb_link_rx_lane" +stream="$out/stream.txt" > "$out/lane.log" 2>&1
lane_status=$?

passed=0
failed=0
for name in codes lane; do
  grep -E "^MISMATCH" "$out/$name.log" | head -20
  grep -E "^link_|%Error|%Fatal" "$out/$name.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -1)
  [ -n "$summary" ] || fail "no result line from $name"
  echo "$name: $summary"
  read -r part_passed _ part_failed _ <<< "$summary"
  passed=$((passed + part_passed))
  failed=$((failed + part_failed))
done
[ $codes_status -eq 0 ] || fail "tb_link_codes ended with status $codes_status"
[ $lane_status -eq 0 ] || fail "tb_link_rx_lane ended with status $lane_status"

echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] || exit 1
[ "$failed" -eq 0 ] || exit 1
