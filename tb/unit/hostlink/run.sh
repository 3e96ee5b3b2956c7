#!/usr/bin/env bash
# ============================================================================
# run.sh : hostlink smoke test, two links back to back
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/hostlink/sim
mkdir -p "$out"

files="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv) $(ls rtl/hostlink/*.sv) $(ls tb/prims/*.sv)
  tb/unit/hostlink/tb_hostlink.sv"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j "${JOBS:-4}" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb/unit/hostlink \
  --top-module tb_hostlink -Mdir "$out/obj" $files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# An assertion of the RTL lets the run go on, so that every case still
# reports, and then fails the run
if timeout 1200 "$out/obj/Vtb_hostlink" +verilator+error+limit+100 > "$out/run.log" 2>&1 \
    && grep -q "^[0-9]* passed, 0 failed$" "$out/run.log" && ! grep -q "%Error" "$out/run.log"; then
  grep -E "^(PASS|FAIL|  )" "$out/run.log"
  grep -E "^[0-9]+ passed" "$out/run.log"
else
  grep -E "^(PASS|FAIL|  )|passed|failed|timeout|Error|Fatal" "$out/run.log" | tail -40
  echo "hostlink: FAILED"
  exit 1
fi
