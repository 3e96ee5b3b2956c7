#!/bin/bash
# ============================================================================
# run.sh : build and run the top-level testbench
# ============================================================================
# Usage: run.sh short | long | coverage | netlist | TEST...
# COVERAGE_TESTS narrows the coverage run to the tests it names.
# NETLIST names the synthesized netlist of the netlist mode.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mode=${1:-short}
build=${BUILD_DIR:-$root/build/tb/top}
jobs=${JOBS:-8}
build_jobs=${BUILD_JOBS:-4}
coverage_target=${COVERAGE_TARGET:-90}

short_tests="smoke case:write_single_page case:read_single_page case:write_pi_split \
case:read_app_tag_error reset_port_rx flash read_error_cpl read_poisoned_last completion_drop"

scenarios="smoke reset_core reset_port_rx reset_port_tx reset_link reset_link_tx reset_link_rx \
reset_sdram link_drop soc_reboot lane_delay abort busy last_frame_miss flash read_error_cpl read_poisoned_last \
registers control ring_full"

port_fault_scenarios="retrain_write_load slow_credit_writes ack_loss_writes worst_mix_steady \
overrun_no_pause rx_reset_sweep reset_core_rxc pause_own_address sdram_reset_forwarding"
# Host link, reset and register scenarios. Those of xrandom_tests run on a
# build in which X and a read past an array end take random values.
link_scenarios="board_reset_session posted_burst ack_latency init_gap init_gap_naks read_only_writes \
pll_lock_hold tap_skew reconfig_session completion_drop"
xrandom_tests="tap_skew"
xrandom_binary=""

# ============================================================================
# Sources
# ============================================================================
rtl_files="rtl/pkg/ie_pkg.sv $(ls rtl/common/*.sv 2>/dev/null | sort) \
$(ls rtl/*/*.sv 2>/dev/null | grep -v -e '^rtl/pkg/' -e '^rtl/common/' -e '^rtl/top/' | sort) \
$(ls rtl/top/*.sv 2>/dev/null | sort)"
tb_files="$(ls tb/prims/*.sv | grep -v '/dp16kd.sv$' | sort) tb/models/rgmii_phy_model.sv tb/models/sdram_model.sv \
tb/models/spi_flash_model.sv tb/models/mdio_phy_model.sv tb/soc/soc_link_pkg.sv tb/soc/soc_partner.sv tb/top/tb_case_pkg.sv \
tb/top/tb_top.sv"
design_files=$rtl_files
required="rtl/pkg/ie_pkg.sv rtl/top/ie_top.sv tb/top/tb_runner.svh tb/top/tb_scenarios.svh tb/top/tb_port_faults.svh tb/top/tb_link_faults.svh \
tests/cases/index.txt tb/top/coverage_exclusions.txt scripts/coverage_report.py $tb_files"

missing=0
for file in $required; do
  if [ ! -f "$file" ]; then
    echo "FAIL build: missing $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Synthesized netlist in place of the RTL
# ============================================================================
# The Yosys cells come from its cells_sim.v, whose DP16KD is a black box, so
# the block RAM model is placed ahead of it and is the definition that
# Verilator keeps. The other black boxes are the models of tb/prims, and the
# tristate buffers come from the generic cells of simcells.v.
netlist_flags=()
if [ "$mode" = netlist ]; then
  netlist=${NETLIST:-$root/build/synth/ie_top_netlist.v}
  cells_dir="$(yosys-config --datdir 2> /dev/null)/ecp5"
  for file in "$netlist" "$cells_dir/cells_sim.v" "$cells_dir/../simcells.v" tb/prims/dp16kd.sv; do
    if [ ! -f "$file" ]; then
      echo "FAIL build: missing $file"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  design_files="tb/prims/dp16kd.sv $cells_dir/cells_sim.v $cells_dir/../simcells.v $netlist"
  # The flattened netlist gives 600 MB of C++. At -Os one group of it took
  # over an hour to compile, at -O0 the whole build takes minutes.
  netlist_flags=(-DTB_NETLIST -DNO_INCLUDES "-I$cells_dir" -O3 --inline-mult 0
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi

# ============================================================================
# Build
# ============================================================================
build_bench() {
  local dir=$1
  shift
  mkdir -p "$dir"
  local start=$SECONDS
  if ! verilator --binary --timing -O1 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ps/1ps --top-module tb_top -Mdir "$dir" -j "${BUILD_JOBS:-4}" -Itb/top "$@" \
      lint/verilator.vlt $design_files $tb_files > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -20
    echo "FAIL build: see $dir/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "build: $((SECONDS - start)) s in $dir"
}

# ============================================================================
# Tests, run side by side
# ============================================================================
run_one() {
  local binary=$1 logs=$2 extra=$3 test=$4
  local name=${test//:/_}
  local log="$logs/$name.log"
  local limit=1800 sim_us=6000
  local xrandom=""
  # A scenario that starts from the power-up runs once per start phase
  local phases="-"
  case "$test" in
    line_rate|line_rate_small) limit=2700; sim_us=5000 ;;
    worst_mix_steady) limit=2700; sim_us=24000 ;;
    case:read_fragmented|case:write_fragmented|case:context_rewrite) sim_us=8000 ;;
    reconfig_session) phases="0 1 2" ;;
    sdram_reset_forwarding) sim_us=12000 ;;
  esac
  if [ -n "$xrandom_binary" ] && [[ " $xrandom_tests " == *" $test "* ]]; then
    binary=$xrandom_binary
    xrandom="+verilator+rand+reset+2 +verilator+seed+7"
  fi
  local start=$SECONDS
  local code=0 phase phase_arg runs=0
  : > "$log"
  for phase in $phases; do
    phase_arg=""
    # each phase keeps its own coverage file
    if [ "$phase" != "-" ]; then
      phase_arg="+start_phase=$phase"
      name="${test//:/_}_$phase"
    fi
    timeout "$limit" "$binary" +test="$test" +cases="$root/tests/cases" +timeout_us=$sim_us +verilator+error+limit+100 \
      $xrandom $phase_arg $(eval echo "$extra") >> "$log" 2>&1
    code=$?
    runs=$((runs + 1))
    [ $code -eq 124 ] && break
  done
  local result design_error
  # the first failing phase, or the last one when all passed
  result=$(grep -m1 '^RESULT FAIL' "$log")
  if [ -z "$result" ] && [ "$(grep -c '^RESULT ' "$log")" -eq "$runs" ]; then
    result=$(grep '^RESULT ' "$log" | tail -1)
    [ "$phases" != "-" ] && result="RESULT PASS $test (start phases ${phases// /, })"
  fi
  # An $error of a design check fails the test, even one the testbench missed
  design_error=$(grep -m1 '%Error: .*Assertion failed in tb_top\.dut\.' "$log")
  if [ $code -eq 124 ]; then
    echo "FAIL $test: wall-clock timeout after ${limit} s ($((SECONDS - start)) s)"
  elif [ -n "$design_error" ] && [[ "$result" != "RESULT FAIL"* ]]; then
    echo "FAIL $test: design check: ${design_error#*%Error: } [$((SECONDS - start)) s]"
  elif [ -z "$result" ]; then
    echo "FAIL $test: no result, exit code $code, see $log"
  else
    echo "${result#RESULT } [$((SECONDS - start)) s]"
    grep '^LINE RATE' "$log" | sed 's/^/    /'
  fi
}
export -f run_one
export root xrandom_tests

run_tests() {
  local binary=$1 logs=$2 extra=$3
  shift 3
  mkdir -p "$logs"
  local results="$logs/results.txt"
  printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ "$binary" "$logs" "$extra" {} \
    | tee "$results"
  local passed failed
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  if [ $((passed + failed)) -eq 0 ]; then failed=1; echo "FAIL: no test ran"; fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

all_cases() {
  grep -v '^#' tests/cases/index.txt | sed -e 's/\.case$//' -e 's/^/case:/'
}

case "$mode" in
  short)
    build_bench "$build"
    run_tests "$build/Vtb_top" "$build/logs_short" "" $short_tests
    ;;
  long)
    build_bench "$build"
    build_bench "$build/xrandom" --x-assign unique
    export xrandom_binary="$build/xrandom/Vtb_top"
    run_tests "$build/Vtb_top" "$build/logs_long" "" $(all_cases) $scenarios $port_fault_scenarios $link_scenarios \
      line_rate line_rate_small
    ;;
  coverage)
    cover="$build/coverage"
    build_bench "$cover" --coverage-line
    rm -f "$cover"/logs/*.dat
    run_tests "$cover/Vtb_top" "$cover/logs" '+verilator+coverage+file+$logs/$name.dat' \
      ${COVERAGE_TESTS:-$(all_cases) $scenarios $port_fault_scenarios $link_scenarios}
    status=$?
    if ! ls "$cover"/logs/*.dat > /dev/null 2>&1; then
      echo "FAIL coverage: no coverage data written"
      exit 1
    fi
    if ! verilator_coverage --write-info "$cover/coverage.info" "$cover"/logs/*.dat > /dev/null ||
       ! verilator_coverage --annotate "$cover/annotated" "$cover"/logs/*.dat > /dev/null; then
      echo "FAIL coverage: verilator_coverage failed"
      exit 1
    fi
    python3 scripts/coverage_report.py "$cover/coverage.info" tb/top/coverage_exclusions.txt \
      "$cover/coverage_report.txt" "$coverage_target" || status=1
    exit $status
    ;;
  netlist)
    build_bench "$build/netlist" "${netlist_flags[@]}"
    duplicates=$(sed -n "s/.*Duplicate declaration of module: '\\{0,1\\}\\([A-Za-z0-9_]*\\).*/\\1/p" \
      "$build/netlist/build.log" | sort -u | tr '\n' ' ')
    if [ "$duplicates" != "DP16KD " ]; then
      echo "FAIL build: expected DP16KD alone to be declared twice, found: ${duplicates:-none}"
      echo "0 passed, 1 failed"
      exit 1
    fi
    run_tests "$build/netlist/Vtb_top" "$build/netlist/logs" "" smoke
    ;;
  *)
    build_bench "$build"
    for test in "$@"; do
      if [[ " $xrandom_tests " == *" $test "* ]]; then
        build_bench "$build/xrandom" --x-assign unique
        export xrandom_binary="$build/xrandom/Vtb_top"
        break
      fi
    done
    run_tests "$build/Vtb_top" "$build/logs" "" "$@"
    ;;
esac
