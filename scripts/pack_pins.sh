#!/bin/sh
# ============================================================================
# pack_pins.sh : pin fixture synthesis, pack and clock routing check
# ============================================================================
set -eu
cd "$(dirname "$0")/.."

# plan and generated files
/usr/bin/python3 scripts/gen_pins.py --check

# synthesis
out=build/pins
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" \
  -p "read_slang -v $cells tests/pins/pin_check_top.sv; synth_ecp5 -top ie_top -json $out/pin_check_top.json"

# pack with the committed LPF
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only \
  --json "$out/pin_check_top.json" --lpf constraints/ie_top.lpf \
  --log "$out/pack.log" > /dev/null 2>&1 || { tail -5 "$out/pack.log"; exit 1; }

# Pack-only accepts a BEL name, an edge clock route or a buffer setting that
# placement, routing or the bitstream later rejects, so the fixture is routed too.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
  --json "$out/pin_check_top.json" --lpf constraints/ie_top.lpf \
  --textcfg "$out/pin_check_top.config" \
  --log "$out/route.log" > /dev/null 2>&1 || { tail -5 "$out/route.log"; exit 1; }
ecppack "$out/pin_check_top.config" "$out/pin_check_top.bit"

# every warning fails, a missing clock net among them
for log in "$out/pack.log" "$out/route.log"; do
  if grep -q "^Warning" "$log"; then
    grep "^Warning" "$log"
    echo "pack_pins: warnings in $log" >&2
    exit 1
  fi
done
grep -E "^Info:[[:space:]]+(TRELLIS_IO|IOLOGIC|SIOLOGIC|EHXPLLL|ECLKSYNCB|CLKDIVF|DCCA):" "$out/pack.log"
echo "pack_pins: pack and fixture route clean, logs in $out"
