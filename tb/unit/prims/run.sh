#!/bin/bash
# ============================================================================
# run.sh : build and run the primitive model self-check
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tb/unit_prims}
mkdir -p "$build"

verilator --binary --timing -O1 --x-assign fast -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module tb_prims -Mdir "$build" -j ${JOBS:-4} \
  "$root"/tb/prims/*.sv "$root/rtl/common/ram_sdp.sv" "$root/tb/unit/prims/tb_prims.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/Vtb_prims" | tee "$build/run.log"
