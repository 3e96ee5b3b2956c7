#!/usr/bin/env python3
# ============================================================================
# route_settings.py : router settings of a placed design
# ============================================================================
"""usage: route_settings.py PLACED_JSON PLACE_LOG OUTPUT_JSON OUTPUT_LPF TIMING_DRIVEN

nextpnr-ecp5 0.11.1 stores its settings in the design it writes, and on reading
a placed design the stored settings win over the command line, so the router is
chosen here: router2 (or ROUTER from the environment), and timing-driven or not
as TIMING_DRIVEN (1 or 0) says.
The placement itself is left as it is.

The clock constraints that the packer derives for PLL and divider outputs,
and the copies it makes on the global nets that it inserts, are not stored in
the design, so every constraint of the place log is written to OUTPUT_LPF for
the clock net, its input buffer net and their global copies where they exist.
A place log without derived constraints is an error.
"""

import json
import os
import re
import sys

DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
GIVEN = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")


# Sinks that nextpnr-ecp5 0.11.1 reaches from any of the 16 primary clock nets. A net with
# any other sink (block RAM clocks, LSR, PLL inputs) needs one of the eight nets that also reach
# the fabric.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("TRELLIS_RAMW", "WCK"),
              ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}


def global_order(top):
    """Renames the DCCA buffers so that nextpnr routes the fabric-reaching nets first.

    nextpnr 0.11.1 gives the global nets out in falling order of their buffers' names and takes
    the lowest free index for each, so clock-only nets use up the eight fabric-reaching indices
    and a later net that needs one (clk_core, whose sinks include block RAM clocks) is left to
    general routing without a warning. Buffers whose nets reach the fabric are renamed to sort
    first, clocks before resets and larger nets first.
    """
    sinks = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            for bit in bits:
                sinks.setdefault(bit, []).append((cell["type"], port))
    buffers = []
    for name, cell in top["cells"].items():
        if cell["type"] != "DCCA":
            continue
        bit = cell["connections"]["CLKO"][0]
        users = sinks.get(bit, [])
        fabric = sum(1 for user in users if user not in CLOCK_PINS)
        clocks = len(users) - fabric
        buffers.append((name, fabric, clocks, len(users)))
    reaching = sorted((b for b in buffers if b[1]), key=lambda b: (b[2] == 0, -b[3], b[0]))
    if len(reaching) > 8:
        sys.exit(f"route_settings: {len(reaching)} global nets reach the fabric, only 8 can: "
                 f"{', '.join(b[0] for b in reaching)}")
    cells = top["cells"]
    lines = []
    for rank, (name, fabric, clocks, total) in enumerate(reaching):
        new_name = f"~global_{99 - rank:02d}_{name}"
        cells[new_name] = cells.pop(name)
        lines.append(f"global {rank}: {name} ({clocks} clock sinks, {fabric} other)")
    for name, fabric, clocks, total in buffers:
        if not fabric:
            lines.append(f"global, clock sinks only: {name} ({clocks})")
    return lines


def main():
    if len(sys.argv) != 6 or sys.argv[5] not in ("0", "1"):
        sys.exit(__doc__)
    placed, place_log, output, output_lpf, timing_driven = sys.argv[1:]
    with open(placed) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if "settings" in module]
    if len(tops) != 1:
        sys.exit(f"route_settings: {len(tops)} modules carry settings, expected one")
    settings = tops[0]["settings"]
    if settings.get("place", "").lstrip("0") != "1":
        sys.exit("route_settings: the design is not placed")
    settings["router"] = os.environ.get("ROUTER", "router2")
    settings["timing_driven"] = timing_driven.rjust(32, "0")
    # ROUTER2_SETTINGS="name=value,..." sets router2's own settings (router2/name)
    for item in filter(None, os.environ.get("ROUTER2_SETTINGS", "").split(",")):
        name, _, value = item.partition("=")
        settings[f"router2/{name}"] = value

    derived = {}
    given = {}
    with open(place_log) as handle:
        for line in handle:
            match = DERIVED.search(line)
            if match:
                derived[match.group(2)] = float(match.group(1))
            match = GIVEN.search(line)
            if match:
                given[match.group(1)] = float(match.group(2))
    if not derived or not given:
        sys.exit(f"route_settings: no given or derived clock constraint in {place_log}")
    nets = tops[0]["netnames"]
    # REROUTE_NETS=file takes a routed design and frees the routes of the nets it lists and of
    # the global nets, which the global router lays again. router2 of nextpnr 0.11.1 routes every
    # arc again, starting from the routes that are left (runs/pnr/launch.rst).
    reroute = os.environ.get("REROUTE_NETS")
    if reroute:
        if settings.get("route", "").lstrip("0") != "1":
            sys.exit("route_settings: REROUTE_NETS needs a routed design")
        with open(reroute) as handle:
            wanted = {line.strip() for line in handle if line.strip()}
        unknown = sorted(name for name in wanted if name not in nets)
        if unknown:
            sys.exit(f"route_settings: {len(unknown)} nets of {reroute} are not in the design, "
                     f"first {unknown[0]}")
        freed = 0
        for name, net in nets.items():
            attributes = net.get("attributes", {})
            if "ROUTING" in attributes and (name in wanted or name.startswith("$glbnet$")):
                del attributes["ROUTING"]
                freed += 1
        print(f"route_settings: routes of {freed} nets freed ({len(wanted)} listed)")
        # The stored heat map folder is that of the earlier run
        settings["router2/heatmap"] = os.path.join(os.path.dirname(output), "heat", "")
    lines = ["# Generated by scripts/route_settings.py from the place log: clock constraints"]
    global_copies = 0
    for net, mhz in sorted({**given, **derived}.items()):
        for name in (net, net + "$TRELLIS_IO_IN"):
            for copy in (name, "$glbnet$" + name):
                if copy in nets:
                    lines.append(f'FREQUENCY NET "{copy}" {mhz:.3f} MHz;')
                    global_copies += copy.startswith("$glbnet$")
    if global_copies == 0:
        sys.exit("route_settings: no global clock net found for any constraint")
    with open(output_lpf, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # A routed design has its buffers in order already
    order = [] if reroute else global_order(tops[0])
    with open(output, "w") as handle:
        json.dump(design, handle)
    for line in order:
        print(f"route_settings: {line}")
    print(f"route_settings: {settings['router']}, timing-driven routing {timing_driven}, "
          f"{len(lines) - 1} clock constraints ({global_copies} on global nets) in {output_lpf}")


if __name__ == "__main__":
    main()
