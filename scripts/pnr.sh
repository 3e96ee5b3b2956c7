#!/usr/bin/env bash
# ============================================================================
# pnr.sh : full-size place and route on one seed
# ============================================================================
set -euo pipefail

seed=${1:-1}
out=${PNR_DIR:-build/pnr/seed$seed}
mkdir -p "$out"

# The floorplan (FLOORPLAN=1) needs the heap placer, because the static placer does not converge
# with region constraints. It is off by default: its runs routed worse (runs/pnr/rows.rst).
# FLOORPLAN_SET=hub holds only the transaction layer at the middle (runs/pnr/entries.rst).
# Block RAM sites of constraints/ebr_sites.csv are fixed before placement unless EBR_ROWS=0;
# the floorplan script fixes them itself.
# The static placer is the default since commit d56e860: its placements used 9 % less wire than
# the heap placer's, and all six routed, with the best clk_core (runs/pnr/static.rst).
place_options=(--placer "${PLACER:-static}")
if [ "${EBR_ROWS:-1}" = 1 ]; then
  place_options+=(--pre-place scripts/ebr_place.py)
fi
if [ "${FLOORPLAN:-0}" = 1 ]; then
  place_options=(--placer heap --pre-place scripts/floorplan.py)
fi
# SPARSE=1 leaves out part of the logic sites where the hub meets port 1 (scripts/sparse_region.py)
if [ "${SPARSE:-0}" = 1 ]; then
  place_options=(--placer heap --pre-place scripts/sparse_region.py)
fi

mkdir -p "$out/heat"
rm -f "$out"/heat/*.csv

# Worst paths at placement, written before routing starts
export PNR_OUT=$out
rm -f "$out/placed_paths.txt"

status=0
# Placement and routing run as two nextpnr calls, so that one placement can be routed again
# with other router settings. The heap placer left a third less overuse than the static one.
# The present-congestion weight of router2 rises by 0.05 per iteration instead of 2, and an arc
# may leave its net's box by 16 tiles instead of 3. With a rise of 0.25 and a margin of 8 every
# curve of this netlist fell to a least of a few hundred wires and turned up again. A rise of 0.1
# routed seed 9 only, and 0.05 routed seeds 19 and 21 as well (runs/pnr/compact.rst). With the
# 16 KiB RX FIFOs every route at 0.05 fell to a least of a few hundred wires at the hub and turned
# up again, so the rise is 0.025 (runs/pnr/sites.rst). Routing is
# timing-driven unless ROUTE_TMDRIV=0: on the netlist of commit fa4b95c the route with timing of
# seed 7's placement met every clock, where its route without timing left clk_core at 71.30 MHz
# (runs/pnr/globals.rst, section 5).
export ROUTER2_SETTINGS=${ROUTER2_SETTINGS-currCongWeightMult=0.025,bbMargin/x=16,bbMargin/y=16}
# ROUTE_FROM=folder routes the placement of another run again, and ROUTE_SEED gives the router
# its own seed, which orders the nets of each iteration.
rm -f "$out/routed.json" "$out/report.json" "$out/ie_top.config" "$out/ie_top.bit"
if [ -n "${ROUTE_FROM:-}" ]; then
  if [ "$ROUTE_FROM" != "$out" ]; then
    cp "$ROUTE_FROM/placed.json" "$ROUTE_FROM/place.log" "$out/" || status=$?
  fi
  # REROUTE_NETS=file frees the routes of the listed nets of the routed design of ROUTE_FROM
  # (scripts/route_settings.py) and routes it again. router2 of nextpnr 0.11.1 then routes every
  # arc again, the remaining routes serving only as its start (runs/pnr/launch.rst).
  if [ -n "${REROUTE_NETS:-}" ]; then
    cp "$ROUTE_FROM/routed.json" "$out/placed.json" || status=$?
  fi
  : > "$out/stdout.txt"
else
  rm -f "$out/placed.json"
  timeout "${PLACE_TIMEOUT:-60m}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "${SYNTH_JSON:-build/synth/ie_top.json}" --lpf constraints/ie_top.lpf \
    "${place_options[@]}" ${PLACE_EXTRA:-} --seed "$seed" --no-route --write "$out/placed.json" \
    -l "$out/place.log" > "$out/stdout.txt" 2>&1 || status=$?
fi
if [ $status = 0 ]; then
  /usr/bin/python3 scripts/route_settings.py "$out/placed.json" "$out/place.log" \
    "$out/placed_route.json" "$out/derived.lpf" "${ROUTE_TMDRIV:-1}" || status=$?
fi
rm -f "$out"/repair*.log "$out/repair.txt"
if [ $status = 0 ]; then
  # A router that stops converging is ended after PNR_TIMEOUT and reported as a failed run.
  timeout "${PNR_TIMEOUT:-240m}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/placed_route.json" --lpf constraints/ie_top.lpf --lpf "$out/derived.lpf" --no-pack --no-place \
    --seed "${ROUTE_SEED:-$seed}" --pre-route scripts/placed_paths.py --router2-heatmap "$out/heat/" \
    --write "$out/routed.json" --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/ie_top.config" \
    -l "$out/route.log" >> "$out/stdout.txt" 2>&1 || status=$?
  # nextpnr writes the routed design only for a finished route, and then fails only on its
  # clock checks, which the summary below reads again after the repair
  if [ -f "$out/routed.json" ] && [ -f "$out/report.json" ]; then
    status=0
    # A finished route that misses a clock is routed again with router1 from its own routes,
    # the nets of the failing paths freed (scripts/pnr_repair.py). On the routes of commit
    # 04ed22e that missed clk_core, one such pass met clk_core at 82.45 and 82.53 MHz
    # (runs/pnr/repair.rst). REPAIR=0 leaves the route of router2 as it is.
    if [ "${REPAIR:-1}" = 1 ]; then
      /usr/bin/python3 scripts/pnr_repair.py "$out" "${ROUTE_SEED:-$seed}" | tee "$out/repair.txt" || status=1
    fi
  fi
fi
cat "$out/place.log" "$out/route.log" $(ls "$out"/repair*.log 2>/dev/null | sort -V) > "$out/pnr.log" 2>/dev/null || true

# A failed summary still leaves the picture and the bitstream of a routed run
/usr/bin/python3 scripts/pnr_summary.py "$out" | tee "$out/summary.txt" || status=1
[ -f "$out/placed_paths.txt" ] && cat "$out/placed_paths.txt"
if [ -f "$out/routed.json" ]; then
  /usr/bin/python3 scripts/place_png.py "$out/routed.json" "$out/placement.png"
elif [ -f "$out/placed_cells.csv" ]; then
  /usr/bin/python3 scripts/place_png.py "$out/placed_cells.csv" "$out/placement.png"
fi
if [ -f "$out/ie_top.config" ]; then
  ecppack "$out/ie_top.config" "$out/ie_top.bit" && echo "ecppack: bitstream written"
fi
exit $status
