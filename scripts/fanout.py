#!/usr/bin/env python3
# ============================================================================
# fanout.py : the nets of a synthesized netlist with the most cell inputs
# ============================================================================
"""usage: fanout.py NETLIST_JSON [COUNT] [MIN_FANOUT]

Reads the Yosys JSON netlist of synthesis and lists the COUNT (default 40)
nets with the most cell inputs, each with its fanout by input kind (clock
enable, local set/reset, clock, LUT input, other), its driver cell type and
its name. Then totals the nets of at least MIN_FANOUT (default 200) inputs
by kind. Clock nets (driven by a PLL, a clock divider or a pad buffer into a
clock input) are listed like any other. Fails on a netlist without a top
module or with a cell of unknown port direction.
"""

import collections
import json
import sys

KINDS = {"CE": "ce", "LSR": "lsr", "CLK": "clk", "A": "lut", "B": "lut", "C": "lut", "D": "lut"}


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    least = int(sys.argv[3]) if len(sys.argv) > 3 else 200
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("fanout.py: no single top module in the netlist")
    top = tops[0]
    names = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                hidden = net.get("hide_name", 0)
                if bit not in names or (names[bit][1] and not hidden) or \
                        (names[bit][1] == hidden and len(label) < len(names[bit][0])):
                    names[bit] = (label, hidden)
    sinks = collections.defaultdict(collections.Counter)
    driver = {}
    for cell in top["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"fanout.py: cell type {cell['type']} without port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    driver[bit] = cell["type"]
                else:
                    kind = KINDS.get(port, "other") if cell["type"] in ("TRELLIS_FF", "LUT4") \
                        else "other"
                    sinks[bit][kind] += 1
    ranked = sorted(sinks, key=lambda bit: -sum(sinks[bit].values()))
    print(f"{'fanout':>7} {'ce':>6} {'lsr':>6} {'clk':>6} {'lut':>6} {'other':>6}  driver      net")
    for bit in ranked[:count]:
        kinds = sinks[bit]
        print(f"{sum(kinds.values()):7d} {kinds['ce']:6d} {kinds['lsr']:6d} {kinds['clk']:6d} "
              f"{kinds['lut']:6d} {kinds['other']:6d}  {driver.get(bit, '-'):<11} "
              f"{names.get(bit, ('?', 0))[0]}")
    total = collections.Counter()
    nets = 0
    for bit in ranked:
        if sum(sinks[bit].values()) < least:
            break
        if sinks[bit]["clk"]:
            continue
        nets += 1
        total.update(sinks[bit])
    print(f"nets of {least} or more inputs, clocks left out: {nets}, inputs "
          + ", ".join(f"{kind} {total[kind]}" for kind in ("ce", "lsr", "lut", "other")))


if __name__ == "__main__":
    main()
