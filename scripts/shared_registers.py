#!/usr/bin/env python3
# ============================================================================
# shared_registers.py : flip-flops of the synthesized netlist read by several ports
# ============================================================================
# Synthesis merges registers that have the same inputs. A register that each
# port keeps for itself but loads from a bus common to all ports can thus end
# as one flip-flop whose output reaches the units of every port across the die.
# This report lists every flip-flop whose output is read by cells of more
# than one port (g_port[n] or g_link_port[n]), grouped by the register name,
# so that a merge that was not intended shows up after synthesis.
#
# Usage: shared_registers.py NETLIST.json [TOP]
# Exits 1 when the netlist has no such module or no flip-flop, so that a
# wrong file is never reported as an empty list.

import collections
import json
import re
import sys

PORT = re.compile(r"g_(?:link_)?port\[(\d+)\]")


def port_of(name):
    match = PORT.search(name)
    return match.group(1) if match else None


def group_of(name):
    # The register's own name: the flip-flop suffixes that synthesis adds are
    # dropped, and so is a bit index at the end
    name = re.sub(r"_TRELLIS_FF.*$", "", name)
    name = re.sub(r"_DI[AB]\d+$|_DO[AB]\d+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: shared_registers.py NETLIST.json [TOP]")
    top = sys.argv[2] if len(sys.argv) == 3 else "ie_top"
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    if top not in netlist.get("modules", {}):
        print(f"shared_registers: no module {top} in {sys.argv[1]}")
        sys.exit(1)
    cells = netlist["modules"][top]["cells"]

    readers = collections.defaultdict(set)
    flip_flops = []
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                continue
            for bit in bits:
                if not isinstance(bit, str):
                    readers[bit].add(name)
        if cell["type"] == "TRELLIS_FF":
            flip_flops.append(name)
    if not flip_flops:
        print(f"shared_registers: no TRELLIS_FF in {top}")
        sys.exit(1)

    groups = collections.Counter()
    spans = collections.defaultdict(set)
    for name in flip_flops:
        q = cells[name]["connections"]["Q"][0]
        ports = {port_of(reader) for reader in readers[q]} - {None}
        if len(ports) > 1:
            group = group_of(name)
            groups[group] += 1
            spans[group] |= ports

    print(f"{len(flip_flops)} flip-flops, {sum(groups.values())} read by more than one port")
    print(f"{'FFs':>5}  ports    register")
    for group, count in groups.most_common():
        print(f"{count:5d}  {','.join(sorted(spans[group])):7s}  {group}")


if __name__ == "__main__":
    main()
