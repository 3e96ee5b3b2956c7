#!/usr/bin/env bash
# ============================================================================
# run.sh : hostlink unit tests, two links back to back and the column rate
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

common="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv) $(ls rtl/hostlink/*.sv)"

# Builds one testbench, runs it and prints its results. An assertion of the
# RTL lets the run go on, so that every case still reports, and then fails
# the run.
run_bench() {
  local top=$1 out=$2 files=$3 limit=$4
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j "${JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb/unit/hostlink \
    --top-module "$top" -Mdir "$out/obj" $files > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; return 1; }
  if timeout "$limit" "$out/obj/V$top" +verilator+error+limit+100 > "$out/run.log" 2>&1 \
      && grep -q "^[0-9]* passed, 0 failed$" "$out/run.log" && ! grep -q "%Error" "$out/run.log"; then
    grep -E "^(PASS|FAIL|  )" "$out/run.log"
    grep -E "^[0-9]+ passed" "$out/run.log"
  else
    grep -E "^(PASS|FAIL|  )|passed|failed|timeout|Error|Fatal" "$out/run.log" | tail -40
    echo "$top: FAILED"
    return 1
  fi
}

status=0
run_bench tb_link_rate build/hostlink/rate \
  "$common tb/soc/soc_link_pkg.sv tb/unit/hostlink/tb_link_rate.sv" 600 || status=1
run_bench tb_hostlink build/hostlink/sim \
  "$common $(ls tb/prims/*.sv) tb/unit/hostlink/tb_hostlink.sv" 1200 || status=1
exit "$status"
