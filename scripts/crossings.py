#!/usr/bin/env python3
# ============================================================================
# crossings.py : clock crossings against the listed table and bounds
# ============================================================================
"""usage: crossings.py RUN_FOLDER [CLOCK_DOCUMENT]
       crossings.py --netlist PACKED_JSON [CLOCK_DOCUMENT]

Reads pnr.log, report.json and routed.json of a routed run (scripts/pnr.sh)
and the clock table and crossing table of the clock document (doc/clocks.rst
by default). Fails when a crossing of the routed design is not listed, when a
listed crossing is not found, when a routed delay is over its bound, when a
bound is looser than the smaller period of its two clocks, or when a line of
the log, the report or the tables cannot be read.

The timer has no arc from a PLL's LOCK output, so the net on each EHXPLLL
LOCK pin is timed from its pips in routed.json and the Trellis timing
database, to every flip-flop that it drives. That fails when the net drives
anything but a flip-flop, when its routing cannot be read or does not reach
a flip-flop, when a pip class is not in the database, or when the same sum
on the net after each flip-flop disagrees with the report.

With --netlist it reads a packed netlist (nextpnr --pack-only --write)
instead, traces every register input back through logic to the clocks that
launch it, and checks only that every crossing is listed and found.

A flip-flop is named by the net on its output, because Yosys names cells
after any neighbouring net. Other cells keep their own names.
"""

import json
import re
import sys
from collections import Counter

from pip_timing import TIMING, UNCLASSED_PS, Failure, PipTiming, owner, pip_class, routing_steps

CLOCK_EVENT = r"(?:posedge|negedge) \S+|<async>"
MAX_DELAY = re.compile(rf"^Info: Max delay ({CLOCK_EVENT})\s+-> ({CLOCK_EVENT})\s*: (-?[0-9.]+) ns$")
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
LITERAL = re.compile(r"``([^`]+)``")
ARROWS = {"→": False, "↔": True}
COPIES = re.compile(r"×\s*(\d+)\s*$")
BEL = re.compile(r"^(X\d+/Y\d+)/(SLICE[A-D])\.")

# Largest difference between the summed pips of a timed net and the
# report, in ps. nextpnr keeps each pip figure in whole picoseconds.
AGREEMENT_PS = 20


# ============================================================================
# Clock document
# ============================================================================
def sections(lines):
    """Section title -> its lines, for titles underlined with '='."""
    found = {}
    title = None
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"=+", lines[number + 1].rstrip()) \
                and line.strip() and not re.fullmatch(r"[= ]+", line.rstrip()):
            title = line.strip()
            found[title] = []
        elif title is not None:
            found[title].append(line.rstrip("\n"))
    return found


def simple_tables(lines):
    """Every reStructuredText simple table: (header, rows), cells joined over
    continuation lines."""
    border = re.compile(r"^=+( +=+)+$")
    tables = []
    number = 0
    while number < len(lines):
        if not border.match(lines[number]):
            number += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[number])]
        number += 1
        rows = []
        header = None
        while number < len(lines):
            line = lines[number]
            if border.match(line):
                if header is None:
                    header = rows
                    rows = []
                    number += 1
                    continue
                number += 1
                break
            if line.strip():
                cells = []
                for index, (start, _) in enumerate(spans):
                    end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                    cells.append(line[start:end].strip())
                if cells[0] or not rows:
                    rows.append(cells)
                else:
                    rows[-1] = [" ".join(filter(None, (old, new)))
                                for old, new in zip(rows[-1], cells)]
            number += 1
        if header is None:
            raise Failure(f"table without a closing border near line {number}")
        tables.append((header[0] if header else [], rows))
    return tables


def clock_table(section):
    for header, rows in simple_tables(section):
        if header[:2] == ["Net", "Frequency"]:
            clocks = {}
            for row in rows:
                names = LITERAL.findall(row[0])
                frequency = re.match(r"([0-9.]+) MHz", row[1])
                if len(names) != 1 or not frequency:
                    raise Failure(f"clock table: cannot read row {row[:2]}")
                clocks[names[0]] = 1000.0 / float(frequency.group(1))
            return clocks
    raise Failure("clock document: no clock table (Net, Frequency)")


def crossing_table(section, clocks):
    wanted = ["Crossing", "Clocks", "Synchronizer", "First flip-flops", "Bound (ns)"]
    for header, rows in simple_tables(section):
        if header != wanted:
            continue
        crossings = []
        for row in rows:
            crossings.append(crossing_row(row, clocks))
        if not crossings:
            raise Failure("crossing table is empty")
        return crossings
    raise Failure(f"clock document: no crossing table with the columns {', '.join(wanted)}")


def crossing_row(row, clocks):
    name, pair, synchronizer, endpoints, bound = row
    copies = COPIES.search(name)
    arrow = [symbol for symbol in ARROWS if symbol in pair]
    ends = [part.strip() for part in re.split("→|↔", pair)]
    patterns = LITERAL.findall(endpoints)
    try:
        limit = float(bound)
    except ValueError:
        limit = None
    if len(arrow) != 1 or len(ends) != 2 or not patterns or limit is None or not synchronizer:
        raise Failure(f"crossing table: cannot read row '{name}'")
    sides = []
    for end in ends:
        literal = LITERAL.fullmatch(end)
        clock = literal.group(1) if literal else None
        sides.append(clock if clock in clocks else None)
    if sides[1] is None and not ARROWS[arrow[0]]:
        raise Failure(f"crossing table: row '{name}' captures in '{ends[1]}', not a listed clock")
    if sides == [None, None]:
        raise Failure(f"crossing table: row '{name}' names no listed clock")
    directions = [(sides[0], sides[1])]
    if ARROWS[arrow[0]]:
        directions.append((sides[1], sides[0]))
    periods = [clocks[side] for side in sides if side is not None]
    if limit > min(periods) + 1e-9:
        raise Failure(f"crossing table: row '{name}' bound {limit} ns is above the smaller period "
                      f"{min(periods):.3f} ns")
    return {
        "name": name,
        "copies": int(copies.group(1)) if copies else 1,
        "directions": directions,
        "patterns": [pattern_regex(pattern) for pattern in patterns],
        "bound": limit,
        "seen": {direction: set() for direction in directions},
        "worst": 0.0,
        "count": 0,
    }


def pattern_regex(pattern):
    text = ""
    for piece in re.split(r"(\[p\]|\*|\?)", pattern):
        if piece == "[p]":
            text += r"\[(?P<p>\d+)\]" if "(?P<p>" not in text else r"\[(?P=p)\]"
        elif piece == "*":
            text += ".*"
        elif piece == "?":
            text += "."
        else:
            text += re.escape(piece)
    return re.compile(text)


# ============================================================================
# Routed run
# ============================================================================
def clock_name(event, clocks):
    """Timer event -> (listed clock or None for <async>, index or None)."""
    if event == "<async>":
        return None, None
    match = EVENT.match(event)
    if not match:
        raise Failure(f"cannot read clock event '{event}'")
    net = match.group(2)
    net = re.sub(r"^\$glbnet\$", "", net)
    net = re.sub(r"\$TRELLIS_IO_IN$", "", net)
    net = net.rsplit(".", 1)[-1]
    if net in clocks:
        return net, None
    indexed = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if indexed and f"{indexed.group(1)}[p]" in clocks:
        return f"{indexed.group(1)}[p]", int(indexed.group(2))
    raise Failure(f"routed clock '{event}' is not in the clock table")


def final_timing(log_lines):
    """Max delay lines of the report after routing."""
    routed = [number for number, line in enumerate(log_lines) if "Routing complete" in line]
    if not routed:
        raise Failure("pnr.log: no 'Routing complete', the run did not route")
    pairs = []
    for line in log_lines[routed[-1]:]:
        line = line.rstrip("\n")
        if not line.startswith("Info: Max delay"):
            continue
        match = MAX_DELAY.match(line)
        if not match:
            raise Failure(f"pnr.log: cannot read '{line}'")
        pairs.append((match.group(1), match.group(2), float(match.group(3))))
    if not pairs:
        raise Failure("pnr.log: no Max delay lines after routing")
    return pairs


def register_names(routed):
    """Flip-flop cell -> name of the net on its Q output."""
    try:
        module = next(iter(routed["modules"].values()))
        nets = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                nets.setdefault(bit, name)
        names = {}
        for cell, info in module["cells"].items():
            if info["type"] == "TRELLIS_FF" and info["connections"].get("Q"):
                names[cell] = nets.get(info["connections"]["Q"][0], cell)
    except (KeyError, StopIteration, TypeError, AttributeError):
        raise Failure("routed.json: cannot read its cells and nets")
    if not names:
        raise Failure("routed.json: no flip-flops")
    return names


def cell_stem(cell):
    """The net name that a flip-flop cell was named after, when its Q net
    carries only an alias from further logic after synthesis."""
    return [re.sub(r"_TRELLIS_FF_(Q|DI)(_\d+)?$", "", cell)]


def routed_endpoints(report, clocks, names):
    """Every endpoint whose arrival comes from another clock."""
    nets = report.get("detailed_net_timings")
    if not nets:
        raise Failure("report.json: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    found = []
    for net in nets:
        try:
            launch = net["event"]
            endpoints = net["endpoints"]
        except (KeyError, TypeError):
            raise Failure(f"report.json: cannot read net entry {str(net)[:80]}")
        repeated = {}
        for endpoint in endpoints:
            key = (endpoint["cell"], endpoint["port"], endpoint["event"])
            repeated[key] = repeated.get(key, 0) + 1
        for endpoint in endpoints:
            capture = endpoint["event"]
            if capture == "<async>":
                continue
            key = (endpoint["cell"], endpoint["port"], capture)
            source = clock_name(launch, clocks)
            sink = clock_name(capture, clocks)
            # Arrivals from several clocks share one entry per clock, and the
            # report names only the net's first launch clock
            mixed = repeated[key] > 1
            if source == sink and not mixed:
                continue
            delay = endpoint["delay"]
            delay = max(delay) if isinstance(delay, list) else float(delay)
            found.append({
                "launch": None if mixed and source == sink else source,
                "capture": sink,
                "cell": names.get(endpoint["cell"], endpoint["cell"]),
                "alternates": cell_stem(endpoint["cell"]),
                "port": endpoint["port"],
                "delay": delay,
            })
    return found


def path_endpoints(report, clocks, names):
    """Cross-domain critical paths of the report, one per clock pair."""
    paths = report.get("critical_paths")
    if paths is None:
        raise Failure("report.json: no critical_paths")
    found = []
    for path in paths:
        if path["from"] == path["to"] or path["to"] == "<async>":
            continue
        steps = path["path"]
        if not steps:
            raise Failure(f"report.json: empty path {path['from']} -> {path['to']}")
        found.append({
            "launch": clock_name(path["from"], clocks),
            "capture": clock_name(path["to"], clocks),
            "cell": names.get(steps[-1]["to"]["cell"], steps[-1]["to"]["cell"]),
            "alternates": cell_stem(steps[-1]["to"]["cell"]),
            "port": steps[-1]["to"]["port"],
            "delay": sum(step["delay"] for step in steps),
        })
    return found


# ============================================================================
# PLL lock nets
# ============================================================================
def clock_to_q():
    """Greatest flip-flop clock-to-Q in ps, as nextpnr takes it."""
    try:
        with open(f"{TIMING}/cells.json") as handle:
            entries = json.load(handle)["SLOGICB"]
        found = [min(entry["rising"][2], entry["falling"][2]) for entry in entries
                 if entry["type"] == "IOPath" and entry["from_pin"] == "CLK"
                 and re.fullmatch(r"Q[01]", entry["to_pin"])]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"timing database: {error}")
    if not found:
        raise Failure("timing database: no clock-to-Q of SLOGICB")
    return max(found)


def routed_delay(steps, net, cell, info, timing):
    """Greatest routed delay in ps from the driver of a net to a slice cell,
    over the net's leaf wires in that slice, with the pips counted, those of
    them without a class, and the wire that the walk ends on."""
    bel = BEL.match(info.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not bel:
        raise Failure(f"routed.json: {cell} is not placed in a slice")
    fanout = Counter(step[0] for step in steps.values() if step)
    leaves = [wire for wire in steps if wire not in fanout and wire.rsplit("/", 1)[0] == bel.group(1)
              and owner(wire.rsplit("/", 1)[1]) == bel.group(2)]
    if not leaves:
        raise Failure(f"routed.json: routing of {net} does not reach {cell} "
                      f"({bel.group(1)}/{bel.group(2)})")
    worst = None
    for leaf in leaves:
        delay, pips, unclassed, wire = 0.0, 0, 0, leaf
        while steps[wire] is not None:
            source_wire, source, sink = steps[wire]
            if f"X{sink[0]}/Y{sink[1]}/{sink[2]}" != wire:
                raise Failure(f"routed.json: the pip of {net} into {wire} drives another wire")
            if source_wire not in steps:
                raise Failure(f"routed.json: routing of {net} is cut at {source_wire}")
            delay += timing.most(source, sink, fanout[source_wire])
            pips += 1
            unclassed += pip_class(*source, *sink) is None
            wire = source_wire
            if pips > len(steps):
                raise Failure(f"routed.json: routing loop in {net}")
        if worst is None or delay > worst[0]:
            worst = (delay, pips, unclassed, wire)
    return worst


def lock_endpoints(routed, report, clocks, names):
    """Every flip-flop on the LOCK net of a PLL, with the routed delay to it,
    and the errors of the comparison with the report."""
    timing = PipTiming()
    try:
        module = next(iter(routed["modules"].values()))
        cells = module["cells"]
        nets = {}
        for name, net in module["netnames"].items():
            routing = net.get("attributes", {}).get("ROUTING")
            for bit in net["bits"]:
                if routing is not None or bit not in nets:
                    nets[bit] = (name, routing)
        sinks = {}
        for cell, info in cells.items():
            for port, bits in info["connections"].items():
                if info["port_directions"].get(port) == "input":
                    for bit in bits:
                        sinks.setdefault(bit, []).append((cell, port))
    except (KeyError, StopIteration, TypeError, AttributeError):
        raise Failure("routed.json: cannot read its cells and nets")
    timed = {(net.get("driver"), net.get("port")): net for net in report["detailed_net_timings"]}

    found = []
    errors = []
    for pll, info in sorted(cells.items()):
        if info["type"] != "EHXPLLL":
            continue
        bits = info["connections"].get("LOCK") or []
        if not bits or isinstance(bits[0], str) or not sinks.get(bits[0]):
            continue
        net, routing = nets[bits[0]]
        if routing is None:
            raise Failure(f"routed.json: LOCK net {net} of {pll} has no routing")
        steps = routing_steps(routing, net)
        for cell, port in sinks[bits[0]]:
            kind = cells[cell]["type"]
            if kind != "TRELLIS_FF":
                raise Failure(f"LOCK net {net} of {pll} drives {cell}.{port}, a {kind}, "
                              "which the routed check cannot bound")
            delay, pips, unclassed, start = routed_delay(steps, net, cell, cells[cell], timing)
            if "LOCK" not in start.rsplit("/", 1)[1]:
                raise Failure(f"routed.json: routing of {net} starts at {start}, not at a LOCK pin")
            clock = cells[cell]["connections"].get("CLK") or [None]
            if clock[0] not in nets:
                raise Failure(f"routed.json: {cell} has no clock net")
            found.append({
                "launch": (None, None),
                "capture": clock_name(f"posedge {nets[clock[0]][0]}", clocks),
                "cell": names.get(cell, cell),
                "alternates": cell_stem(cell),
                "port": port,
                "delay": delay / 1000,
                "untimed": True,
                "pll": pll,
                "pips": pips,
                "unclassed": unclassed,
                "next": next_stage(cell, cells, nets, timed, timing, errors),
            })
    return found, errors


def next_stage(cell, cells, nets, timed, timing, errors):
    """The same sum on the net from a lock flip-flop's output, against the
    report's arrival less clock-to-Q, in ns."""
    output = cells[cell]["connections"].get("Q") or [None]
    entry = timed.get((cell, "Q"))
    if output[0] not in nets or nets[output[0]][1] is None or entry is None:
        raise Failure(f"no timed, routed net on {cell}.Q to check the pip sum against the report")
    net, routing = nets[output[0]]
    steps = routing_steps(routing, net)
    compared = []
    for endpoint in entry["endpoints"]:
        delay = endpoint["delay"]
        reported = (max(delay) if isinstance(delay, list) else float(delay)) * 1000 - clock_to_q()
        summed = routed_delay(steps, net, endpoint["cell"], cells[endpoint["cell"]], timing)[0]
        if abs(summed - reported) > AGREEMENT_PS:
            errors.append(f"pip sum disagrees with the report on {net} to {endpoint['cell']}."
                          f"{endpoint['port']}: {summed / 1000:.3f} ns, report {reported / 1000:.3f} ns")
        compared.append((summed / 1000, reported / 1000))
    if not compared:
        raise Failure(f"report.json: net {net} has no endpoint to check the pip sum against")
    return max(compared)


# ============================================================================
# Packed netlist
# ============================================================================
def netlist_endpoints(netlist, clocks):
    """Every register input that a flip-flop of another clock, a pin or a
    PLL output reaches through logic. The write port of distributed RAM is
    left out, as nextpnr leaves it out of timing."""
    try:
        module = next(iter(netlist["modules"].values()))
        cells = module["cells"]
        nets = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                nets.setdefault(bit, name)
        drivers = {}
        for cell, info in cells.items():
            for port, bits in info["connections"].items():
                if info["port_directions"].get(port) == "output":
                    for bit in bits:
                        drivers[bit] = (cell, port)
    except (KeyError, StopIteration, TypeError, AttributeError):
        raise Failure("netlist: cannot read its cells and nets")

    def clock_of(info, port):
        bits = info["connections"].get(port) or []
        if not bits or isinstance(bits[0], str):
            return None
        return clock_name(f"posedge {nets.get(bits[0], bits[0])}", clocks)

    def port_clock(info, port):
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return clock_of(info, "CLK")
        if kind == "DP16KD":
            side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA|DOA)", port) else "B"
            return clock_of(info, "CLK" + side)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return clock_of(info, "CLK") or clock_of(info, "SCLK")
        return None

    memo = {}

    def sources(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit not in drivers:
            return memo[bit]
        cell, port = drivers[bit]
        info = cells[cell]
        kind = info["type"]
        if kind in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
            found = frozenset([port_clock(info, port)])
        elif kind == "TRELLIS_COMB":
            found = frozenset()
            for other, bits in info["connections"].items():
                if info["port_directions"].get(other) == "input" and not other.startswith("W"):
                    for each in bits:
                        found |= sources(each)
        elif kind == "DCCA" and cells.get(drivers.get(info["connections"]["CLKI"][0], ("",))[0],
                                          {}).get("type") == "TRELLIS_FF":
            # a register put onto the primary network (the core reset) is traced through
            found = sources(info["connections"]["CLKI"][0])
        elif kind == "TRELLIS_IO" or (kind == "EHXPLLL" and port == "LOCK"):
            found = frozenset([(None, None)])
        elif kind in ("TRELLIS_RAMW", "DCCA", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF",
                      "EHXPLLL", "USRMCLK"):
            found = frozenset()
        else:
            raise Failure(f"netlist: no rule for a {kind} ({cell}) driving a register input")
        memo[bit] = found
        return found

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))
    names = register_names(netlist)
    found = []
    for cell, info in cells.items():
        if info["type"] not in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
            continue
        for port, bits in info["connections"].items():
            # Pad inputs of I/O registers are interface paths, budgeted on their own
            if info["port_directions"].get(port) != "input" or port in ("CLK", "CLKA", "CLKB",
                                                                           "SCLK", "ECLK", "PADDI"):
                continue
            capture = port_clock(info, port)
            if capture is None:
                continue
            for launch in set().union(*(sources(bit) for bit in bits)) if bits else ():
                if launch != capture:
                    found.append({"launch": launch, "capture": capture,
                                  "cell": names.get(cell, cell), "alternates": cell_stem(cell),
                                  "port": port, "delay": 0.0})
    return found


# ============================================================================
# Matching
# ============================================================================
def side_matches(side, routed, bound_index):
    """A row side against a routed clock; returns (matches, index bound)."""
    name, index = routed
    if side is None:
        return name is None, bound_index
    if name != side:
        return False, bound_index
    if index is None:
        return True, bound_index
    if bound_index is not None and bound_index != index:
        return False, bound_index
    return True, index


def match(crossings, endpoint):
    for crossing in crossings:
        for direction in crossing["directions"]:
            index = None
            if endpoint["launch"] is not None:
                ok, index = side_matches(direction[0], endpoint["launch"], index)
                if not ok:
                    continue
            ok, index = side_matches(direction[1], endpoint["capture"], index)
            if not ok:
                continue
            for regex, name in ((regex, name) for regex in crossing["patterns"]
                                for name in [endpoint["cell"]] + endpoint.get("alternates", [])):
                found = regex.fullmatch(name)
                if not found:
                    continue
                cell_index = int(found.group("p")) if "p" in regex.groupindex else None
                if index is not None and cell_index is not None and index != cell_index:
                    continue
                return crossing, direction, cell_index if cell_index is not None else index
    return None, None, None


def label(routed):
    name, index = routed if routed else (None, None)
    if name is None:
        return "<async>"
    return name.replace("[p]", f"[{index}]") if index is not None else name


def missing(crossings):
    """Listed crossings that the design does not have, in every direction
    and on every port that the row names."""
    errors = []
    for crossing in crossings:
        for direction, indices in crossing["seen"].items():
            wanted = crossing["copies"]
            have = len(indices) if wanted > 1 else min(len(indices), 1)
            if have < wanted:
                errors.append(f"missing: {crossing['name']}, {label((direction[0], None))} -> "
                              f"{label((direction[1], None))}: {have} of {wanted} found")
    return errors


def read_json(path):
    with open(path) as handle:
        try:
            return json.load(handle)
        except ValueError as error:
            raise Failure(f"{path}: {error}")


def check(run, document):
    errors = []
    with open(document) as handle:
        found = sections(handle.readlines())
    if "Clocks" not in found or "Clock-Domain Crossings" not in found:
        raise Failure(f"{document}: sections Clocks and Clock-Domain Crossings are needed")
    clocks = clock_table(found["Clocks"])
    crossings = crossing_table(found["Clock-Domain Crossings"], clocks)

    with open(f"{run}/pnr.log") as handle:
        pairs = final_timing(handle.readlines())
    report = read_json(f"{run}/report.json")
    routed = read_json(f"{run}/routed.json")
    names = register_names(routed)

    # Endpoints of every cross-clock arrival, and of the PLL lock nets
    endpoints = routed_endpoints(report, clocks, names)
    locks, lock_errors = lock_endpoints(routed, report, clocks, names)
    errors += lock_errors
    endpoint_pairs = set()
    unlisted = {}
    for endpoint in endpoints + locks:
        crossing, direction, index = match(crossings, endpoint)
        where = f"{endpoint['cell']}.{endpoint['port']}"
        pair = f"{label(endpoint['launch']) if endpoint['launch'] else 'several clocks'} -> " \
               f"{label(endpoint['capture'])}"
        if endpoint["launch"] is not None and not endpoint.get("untimed"):
            endpoint_pairs.add((label(endpoint["launch"]), label(endpoint["capture"])))
        if crossing is None:
            group = (pair, re.sub(r"\[\d+\]", "[*]", where))
            count, worst = unlisted.get(group, (0, 0.0))
            unlisted[group] = (count + 1, max(worst, endpoint["delay"]))
            continue
        crossing["seen"][direction].add(index)
        crossing["count"] += 1
        crossing["worst"] = max(crossing["worst"], endpoint["delay"])
        if endpoint["delay"] > crossing["bound"]:
            errors.append(f"over bound: {crossing['name']}, {pair} at {where}: "
                          f"{endpoint['delay']:.2f} ns > {crossing['bound']:.2f} ns")

    for (pair, where), (count, worst) in sorted(unlisted.items()):
        several = f", {count} endpoints" if count > 1 else ""
        errors.append(f"not listed: {pair} at {where} ({worst:.2f} ns{several})")

    # Worst path of each clock pair, setup time included
    for path in path_endpoints(report, clocks, names):
        crossing, _, _ = match(crossings, path)
        pair = f"{label(path['launch'])} -> {label(path['capture'])}"
        if crossing is None:
            errors.append(f"not listed: worst path {pair} ending at {path['cell']}.{path['port']}")
        elif path["delay"] > crossing["bound"]:
            errors.append(f"over bound: worst path {pair} ending at {path['cell']}: "
                          f"{path['delay']:.2f} ns > {crossing['bound']:.2f} ns")

    # Max delay lines of the log
    log_pairs = set()
    outputs = 0
    for launch, capture, delay in pairs:
        if capture == "<async>":
            outputs += 1
            continue
        source = clock_name(launch, clocks)
        sink = clock_name(capture, clocks)
        if source == sink:
            continue
        log_pairs.add((label(source), label(sink)))
        bounds = [crossing["bound"] for crossing in crossings
                  for direction in crossing["directions"]
                  if side_matches(direction[0], source, None)[0]
                  and side_matches(direction[1], sink, None)[0]]
        if not bounds:
            errors.append(f"not listed: clock pair {launch} -> {capture} ({delay:.2f} ns)")
        elif delay > max(bounds):
            errors.append(f"over bound: clock pair {launch} -> {capture}: {delay:.2f} ns > "
                          f"{max(bounds):.2f} ns")
    if log_pairs != endpoint_pairs:
        errors.append("log and report disagree on the clock pairs: log only "
                      f"{sorted(log_pairs - endpoint_pairs)}, report only "
                      f"{sorted(endpoint_pairs - log_pairs)}")

    errors += missing(crossings)

    print(f"{'Crossing':44s} {'Endpoints':>9s} {'Worst ns':>9s} {'Bound ns':>9s}")
    for crossing in crossings:
        print(f"{crossing['name'][:44]:44s} {crossing['count']:9d} {crossing['worst']:9.2f} "
              f"{crossing['bound']:9.2f}")
    print(f"{len(endpoints)} cross-clock endpoints, {len(log_pairs)} clock pairs, "
          f"{outputs} output pairs not checked")
    for lock in locks:
        print(f"{lock['pll']}.LOCK -> {lock['cell']}.{lock['port']}: {lock['delay']:.3f} ns over "
              f"{lock['pips']} pips, {lock['unclassed']} of them unclassed at {UNCLASSED_PS:.0f} ps "
              f"(next net {lock['next'][0]:.3f} ns, report {lock['next'][1]:.3f} ns)")
    return errors


def check_netlist(path, document):
    errors = []
    with open(document) as handle:
        found = sections(handle.readlines())
    if "Clocks" not in found or "Clock-Domain Crossings" not in found:
        raise Failure(f"{document}: sections Clocks and Clock-Domain Crossings are needed")
    clocks = clock_table(found["Clocks"])
    crossings = crossing_table(found["Clock-Domain Crossings"], clocks)
    endpoints = netlist_endpoints(read_json(path), clocks)

    unlisted = {}
    for endpoint in endpoints:
        crossing, direction, index = match(crossings, endpoint)
        if crossing is None:
            pair = f"{label(endpoint['launch'])} -> {label(endpoint['capture'])}"
            group = (pair, re.sub(r"\[\d+\]", "[*]", f"{endpoint['cell']}.{endpoint['port']}"))
            unlisted[group] = unlisted.get(group, 0) + 1
            continue
        crossing["seen"][direction].add(index)
        crossing["count"] += 1
    for (pair, where), count in sorted(unlisted.items()):
        several = f" ({count} endpoints)" if count > 1 else ""
        errors.append(f"not listed: {pair} at {where}{several}")
    errors += missing(crossings)

    print(f"{'Crossing':44s} {'Endpoints':>9s}")
    for crossing in crossings:
        print(f"{crossing['name'][:44]:44s} {crossing['count']:9d}")
    print(f"{len(endpoints)} cross-clock register inputs in the netlist")
    return errors


def main():
    arguments = sys.argv[1:]
    netlist = arguments[:1] == ["--netlist"]
    if netlist:
        arguments = arguments[1:]
    if len(arguments) not in (1, 2):
        print(__doc__, file=sys.stderr)
        return 2
    document = arguments[1] if len(arguments) == 2 else "doc/clocks.rst"
    try:
        errors = check_netlist(arguments[0], document) if netlist else check(arguments[0], document)
    except (Failure, OSError, KeyError, TypeError) as error:
        print(f"crossings: FAIL: {error}")
        return 1
    for error in errors:
        print(f"crossings: {error}")
    if errors:
        print(f"crossings: FAIL, {len(errors)} errors")
        return 1
    print("crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
