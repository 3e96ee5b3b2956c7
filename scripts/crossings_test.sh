#!/usr/bin/env bash
# ============================================================================
# crossings_test.sh : crossing check on a small two-clock design
# ============================================================================
set -euo pipefail

cases=tests/cases/crossings
out=build/crossings
rm -rf "$out"
mkdir -p "$out"

# Place and route, with and without an unsynchronized path
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
for variant in clean unsynchronized; do
  defines=
  [ "$variant" = unsynchronized ] && defines="-D UNSYNCHRONIZED"
  mkdir -p "$out/$variant"
  yosys -q -l "$out/$variant/synth.log" -p "
    read_slang $defines -v $cells rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
      rtl/common/reset_launch.sv rtl/common/reset_handshake.sv rtl/common/async_fifo.sv $cases/crossing_pair.sv
    hierarchy -check -top crossing_pair
    synth_ecp5 -nowidelut -top crossing_pair -json $out/$variant/crossing_pair.json
  "
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
    --json "$out/$variant/crossing_pair.json" --lpf $cases/crossing_pair.lpf \
    --report "$out/$variant/report.json" --detailed-timing-report --write "$out/$variant/routed.json" \
    -l "$out/$variant/pnr.log" > /dev/null 2>&1
done

# Bad inputs, each from the clean run: a bound below the routed delay, a row
# that the design does not have, a log line out of format, a report without
# the endpoint delays, and for the PLL lock net a bound below its pip sum, a
# routing cut in the middle, a database without the span classes, a report
# that disagrees on the next net and a missing routed design
mkdir -p "$out/bound" "$out/extra" "$out/garbled" "$out/short" "$out/lock_bound" "$out/lock_cut" \
  "$out/lock_database" "$out/lock_report" "$out/lock_unrouted"
python3 - "$cases" "$out" <<'PYTHON'
import json, shutil, sys
sys.path.insert(0, "scripts")
from pip_timing import TIMING
cases, out = sys.argv[1:]
document = open(f"{cases}/clocks.rst", encoding="utf-8").read()
strobe = next(line for line in document.splitlines() if line.startswith("strobe "))
open(f"{out}/bound/clocks.rst", "w", encoding="utf-8").write(
    document.replace(strobe, strobe.replace("8.000", "0.500")))
lock = next(line for line in document.splitlines() if line.startswith("PLL lock "))
open(f"{out}/lock_bound/clocks.rst", "w", encoding="utf-8").write(
    document.replace(lock, lock.replace("13.333", " 0.100")))
spare = "spare " + strobe[6:].replace("u_strobe", "u_spares")
open(f"{out}/extra/clocks.rst", "w", encoding="utf-8").write(
    document.replace(strobe, strobe + "\n" + spare))
log = open(f"{out}/clean/pnr.log").read().split("\n")
last = max(number for number, line in enumerate(log) if line.startswith("Info: Max delay posedge"))
log[last] = log[last].replace("Max delay posedge", "Max delay rising")
open(f"{out}/garbled/pnr.log", "w").write("\n".join(log))
report = json.load(open(f"{out}/clean/report.json"))
del report["detailed_net_timings"]
json.dump(report, open(f"{out}/short/report.json", "w"))

routed = json.load(open(f"{out}/clean/routed.json"))
module = next(iter(routed["modules"].values()))
pll = next(cell for cell in module["cells"].values() if cell["type"] == "EHXPLLL")
net = next(net for net in module["netnames"].values()
           if net["bits"] == pll["connections"]["LOCK"] and "ROUTING" in net["attributes"])
fields = net["attributes"]["ROUTING"].split(";")
triples = [fields[index:index + 3] for index in range(0, len(fields) - 2, 3)]
middle = [triple for triple in triples if triple[1] and not triple[0].endswith("_SLICE")]
triples.remove(middle[len(middle) // 2])
net["attributes"]["ROUTING"] = ";".join(";".join(triple) for triple in triples)
json.dump(routed, open(f"{out}/lock_cut/routed.json", "w"))

classes = json.load(open(f"{TIMING}/interconnect.json"))
json.dump({name: entry for name, entry in classes.items() if not name.startswith("span")},
          open(f"{out}/lock_database/interconnect.json", "w"))
shutil.copy(f"{TIMING}/cells.json", f"{out}/lock_database/")

report = json.load(open(f"{out}/clean/report.json"))
entry = next(net for net in report["detailed_net_timings"] if net["net"] == "u_lock.meta")
entry["endpoints"][0]["delay"] = [delay + 1.0 for delay in entry["endpoints"][0]["delay"]]
json.dump(report, open(f"{out}/lock_report/report.json", "w"))
PYTHON
cp "$out/clean/report.json" "$out/clean/routed.json" "$out/garbled/"
cp "$out/clean/pnr.log" "$out/clean/routed.json" "$out/short/"
for folder in bound extra lock_bound lock_database; do
  cp "$out/clean/pnr.log" "$out/clean/report.json" "$out/clean/routed.json" "$out/$folder/"
done
cp "$out/clean/pnr.log" "$out/clean/report.json" "$out/lock_cut/"
cp "$out/clean/pnr.log" "$out/clean/routed.json" "$out/lock_report/"
cp "$out/clean/pnr.log" "$out/clean/report.json" "$out/lock_unrouted/"

# Expected outcome: name, check arguments, exit status, text in the output
status=0
expect() {
  local name=$1 input=$2 document=$3 wanted=$4 text=$5 result=0
  python3 scripts/crossings.py $input "$document" > "$out/$name.txt" 2>&1 || result=$?
  if [ "$result" = "$wanted" ] && grep -q "$text" "$out/$name.txt"; then
    echo "crossings-test: $name: exit $result, '$text' as expected"
  else
    echo "crossings-test: $name: exit $result, expected $wanted with '$text'"
    cat "$out/$name.txt"
    status=1
  fi
}

expect clean          "$out/clean"          $cases/clocks.rst       0 "crossings: PASS"
expect unsynchronized "$out/unsynchronized" $cases/clocks.rst       1 "not listed: clk_fast -> clk_slow at raw_slow"
expect bound          "$out/bound"          "$out/bound/clocks.rst" 1 "over bound: strobe"
expect extra          "$out/extra"          "$out/extra/clocks.rst" 1 "missing: spare"
expect garbled        "$out/garbled"        $cases/clocks.rst       1 "cannot read 'Info: Max delay rising"
expect short          "$out/short"          $cases/clocks.rst       1 "no detailed_net_timings"
expect lock_bound     "$out/lock_bound"     "$out/lock_bound/clocks.rst" 1 "over bound: PLL lock"
expect lock_cut       "$out/lock_cut"       $cases/clocks.rst       1 "routing of pll_lock is cut at"
export TRELLIS_TIMING="$out/lock_database"
expect lock_database  "$out/lock_database"  $cases/clocks.rst       1 "no pip class span"
unset TRELLIS_TIMING
expect lock_report    "$out/lock_report"    $cases/clocks.rst       1 "pip sum disagrees with the report"
expect lock_unrouted  "$out/lock_unrouted"  $cases/clocks.rst       1 "lock_unrouted/routed.json"

# The netlist form on the same designs
expect netlist-clean          "--netlist $out/clean/routed.json"          $cases/clocks.rst 0 \
  "crossings: PASS"
expect netlist-unsynchronized "--netlist $out/unsynchronized/routed.json" $cases/clocks.rst 1 \
  "not listed: clk_fast -> clk_slow at raw_slow"
exit $status
