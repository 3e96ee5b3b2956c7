#!/usr/bin/env bash
# ============================================================================
# run.sh : reset controller, FIFO reset and value crossing benches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/resets/sim
mkdir -p "$out"

status=0

# Build one bench and check its log
bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --quiet -j 4 \
    --top-module $top -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { tail -20 "$out/$top.build.log"; exit 1; }
  # An RTL check reports through $error, which a passing count must not hide
  if "$out/$top/V$top" > "$out/$top.log" 2>&1 && grep -q " 0 failed$" "$out/$top.log" \
     && ! grep -q "^%Error" "$out/$top.log"; then
    echo "$top: $(grep -E '^[0-9]+ passed' "$out/$top.log")"
  else
    echo "$top: FAILED"
    grep -E "FAIL|Error|passed|failed" "$out/$top.log" | tail -20
    status=1
  fi
}

common="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv"

bench tb_fifo_reset $common rtl/common/reset_handshake.sv rtl/common/async_fifo.sv \
  rtl/common/ram_sdp.sv rtl/gmac/gmac_rx_fifo.sv tb/unit/resets/tb_fifo_reset.sv
bench tb_reset_ctrl $common rtl/top/reset_ctrl.sv tb/unit/resets/tb_reset_ctrl.sv
bench tb_value_sync $common rtl/common/value_sync.sv tb/unit/resets/tb_value_sync.sv

exit $status
