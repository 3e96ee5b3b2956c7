#!/usr/bin/env python3
# ============================================================================
# hold_check.py : hold slack of same-clock paths from routed delays
# ============================================================================
"""usage: hold_check.py ROUTED_JSON REPORT_JSON

Reads the routed design and the timing report that nextpnr-ecp5 writes with
--write, --report and --detailed-timing-report (scripts/pnr.sh), and the
speed grade 7 timing database of Trellis. For every register input that a
register or RAM output of the same clock reaches through logic, it takes the
least arrival time (minimum clock-to-output and cell delays, and the least
routed delay of every net from its pips) and compares it with the capture
register's hold time plus the clock skew between the two registers.

Fails on any hold violation, and also when a file, a report section or a
timing figure is missing, when a routing entry or a report entry cannot be
read, when a path passes a cell without a timing model, when the clocks of a
path's two registers part on a way through logic or general routing, when
the report times a same-clock endpoint that the check does not reach, or
when a clock has no endpoint checked.
"""

import json
import re
import sys

from pip_timing import TIMING, Failure, PipTiming, owner, routing_steps

# Assumed spread of the arrival of one clock over its primary network sinks.
# nextpnr gives no delay for the clock network, so one bound is applied to
# every pair of registers that do not share a clock pin.
PRIMARY_SKEW = 0.30

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
GENERAL_WIRE = re.compile(r"^[HV]0\d")
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")

# Sources without a timing arc to the fabric, and the I/O cells whose paths
# are budgeted by hand
UNTIMED_SOURCES = {"EHXPLLL", "DELAYF", "DELAYG", "DCCA", "CLKDIVF", "ECLKSYNCB",
                   "TRELLIS_ECLKBUF", "OSCG", "DTR", "JTAGG", "SEDGA", "USRMCLK"}
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "A"}


# ============================================================================
# Timing database
# ============================================================================
class Database:
    def __init__(self):
        try:
            with open(f"{TIMING}/cells.json") as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"timing database: {error}")
        self.pip_timing = PipTiming()
        self.lut = self.arc("SLOGICB", r"[ABCD][01]", r"F[01]")
        self.lut_mux = self.arc("SLOGICB", r"[ABCD][01]", r"OFX0")
        self.mux_select = self.arc("SLOGICB", r"M[01]", r"OFX[01]")
        self.mux_wide = self.arc("SLOGICB", r"FX[AB]", r"OFX1")
        self.clock_to_q = self.arc("SLOGICB", r"CLK", r"Q[01]")
        self.carry_sum = self.arc("SCCU2C", r"[ABCD][01]", r"F[01]")
        self.carry_in_sum = self.arc("SCCU2C", r"FCI", r"F[01]")
        # The slice figure runs through both halves; a half is given the part
        # before the second half's carry
        self.carry_out = max(0, self.arc("SCCU2C", r"[ABCD][01]", r"FCO")
                             - self.arc("SCCU2C", r"FCI", r"FCO"))
        self.ram_read = self.arc("SDPRAME", r"RAD[0-3]", r"F[01]")
        self.ram_write_to_read = self.arc("SDPRAME", r"WCK", r"F[01]")
        self.hold_times = {
            "TRELLIS_FF": {"M": self.hold("SLOGICB", r"M[01]"), "DI": self.hold("SLOGICB", r"DI[01]"),
                           "CE": self.hold("SLOGICB", r"CE"), "LSR": self.hold("SLOGICB", r"LSR")},
            "DPRAM": {"WAD": self.hold("SDPRAME", r"WAD[0-3]"), "WD": self.hold("SDPRAME", r"WD[01]"),
                      "WRE": self.hold("SDPRAME", r"WRE")},
        }

    def entries(self, cell):
        if cell not in self.cells:
            raise Failure(f"timing database: no cell {cell}")
        return self.cells[cell]

    def arc(self, cell, source, sink):
        """Least delay in ps over the matching cell arcs."""
        found = [min(entry["rising"][0], entry["falling"][0]) for entry in self.entries(cell)
                 if entry["type"] == "IOPath" and re.fullmatch(source, entry["from_pin"])
                 and re.fullmatch(sink, entry["to_pin"])]
        if not found:
            raise Failure(f"timing database: no arc {source} -> {sink} in {cell}")
        return min(found)

    def hold(self, cell, pin):
        """Greatest hold time in ps over the matching pins."""
        found = [max(entry["hold"]) for entry in self.entries(cell)
                 if entry["type"] == "SetupHold" and isinstance(entry["pin"], str)
                 and re.fullmatch(pin, entry["pin"])]
        if not found:
            raise Failure(f"timing database: no hold time for {pin} in {cell}")
        return max(found)

    def io_modes(self, parameters):
        """Database cells of the halves of an I/O register's mode."""
        keys = []
        for part in parameters.get("MODE", "").strip().split("_"):
            for key in (f"IOLOGIC:MODE={part}", f"IOLOGIC:MODE={part}F"):
                if key in self.cells:
                    keys.append(key)
        return keys

    def io_arc(self, parameters, port):
        found = [min(entry["rising"][0], entry["falling"][0]) for key in self.io_modes(parameters)
                 for entry in self.cells[key] if entry["type"] == "IOPath"
                 and entry["from_pin"] == "CLK" and entry["to_pin"] == port]
        return min(found) if found else None

    def io_hold(self, parameters, port):
        found = [max(entry["hold"]) for key in self.io_modes(parameters) for entry in self.cells[key]
                 if entry["type"] == "SetupHold" and entry["pin"] == port
                 and entry["clock"] == ["posedge", "CLK"]]
        return max(found) if found else None

    def block_ram(self, parameters):
        return f"DP16KD:REGMODE_A={parameters.get('REGMODE_A', 'NOREG')}," \
               f"REGMODE_B={parameters.get('REGMODE_B', 'NOREG')}"

    def pip(self, source, sink):
        """Least delay in ps of one pip. Pips without a class in the database
        (clock network, dedicated wires) count as 0."""
        return self.pip_timing.least(source, sink)


# ============================================================================
# Routed design
# ============================================================================
class Design:
    def __init__(self, routed, database):
        self.database = database
        try:
            module = next(iter(routed["modules"].values()))
            self.cells = module["cells"]
            self.net_name = {}
            self.routing = {}
            for name, net in module["netnames"].items():
                bits = net["bits"]
                routing = net.get("attributes", {}).get("ROUTING")
                for bit in bits:
                    if routing is not None:
                        self.routing.setdefault(bit, routing)
                        self.net_name[bit] = name
                    else:
                        self.net_name.setdefault(bit, name)
            self.driver = {}
            for name, cell in self.cells.items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        for bit in bits:
                            self.driver[bit] = (name, port)
        except (KeyError, StopIteration, TypeError, AttributeError):
            raise Failure("routed design: cannot read its cells and nets")
        self.trees = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]

    def tile(self, cell):
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            raise Failure(f"routed design: cell {cell} is not placed")
        return f"X{match.group(1)}/Y{match.group(2)}", match.group(3)

    def tree(self, bit):
        """Least routed delay in ps to every leaf wire of a net, by tile, and
        whether the way to it uses general routing."""
        if bit in self.trees:
            return self.trees[bit]
        routing = self.routing.get(bit)
        if routing is None:
            raise Failure(f"routed design: net {self.net_name.get(bit, bit)} has no routing")
        parent = {}
        for wire, step in routing_steps(routing, self.net_name[bit]).items():
            parent[wire] = (step[0], self.database.pip(step[1], step[2])) if step else None
        delay = {}
        through = {}
        for wire in parent:
            chain = []
            cursor = wire
            while cursor in parent and cursor not in delay:
                chain.append(cursor)
                step = parent[cursor]
                if step is None or step[0] not in parent:
                    break
                cursor = step[0]
                if len(chain) > len(parent):
                    raise Failure(f"routed design: routing loop in {self.net_name[bit]}")
            for each in reversed(chain):
                step = parent[each]
                upstream = step[0] if step else None
                delay[each] = delay.get(upstream, 0) + (step[1] if step else 0)
                through[each] = through.get(upstream, False) \
                    or bool(GENERAL_WIRE.match(each.rsplit("/", 1)[1]))
        sources = {step[0] for step in parent.values() if step}
        leaves = {}
        for wire in parent:
            if wire not in sources:
                tile, name = wire.rsplit("/", 1)
                leaves.setdefault(tile, []).append((delay[wire], through[wire], name))
        self.trees[bit] = leaves
        return leaves

    def sink(self, bit, cell, port=None):
        """Least routed delay in ps from the driver of a net to a sink cell,
        and whether every way there uses general routing. The sink is taken
        as the nearest leaf wire in the cell's tile that belongs to its slice
        or block RAM pin or cannot be placed, else in its tile, else in the
        net (clock wires are named in other tiles). The router permutes LUT
        inputs, so a slice leaf is matched by its slice, not by its pin."""
        leaves = self.tree(bit)
        if not leaves:
            raise Failure(f"routed design: net {self.net_name[bit]} has no sink wires")
        tile, site = self.tile(cell)
        candidates = leaves.get(tile, [])
        wanted = site.split(".")[0] if site.startswith("SLICE") else port
        owned = [leaf for leaf in candidates if wanted and owner(leaf[2]) in (wanted, None)]
        candidates = owned or candidates or [leaf for each in leaves.values() for leaf in each]
        return min(each[0] for each in candidates), all(each[1] for each in candidates)

    def route(self, bit, cell, port=None):
        return self.sink(bit, cell, port)[0]


# ============================================================================
# Clocks
# ============================================================================
CLOCK_MUX = {"CLK": ("CLKMUX", "CLK"), "WCK": ("WCKMUX", "WCK"),
             "CLKA": ("CLKAMUX", "CLKA"), "CLKB": ("CLKBMUX", "CLKB")}


class Clocks:
    def __init__(self, design):
        self.design = design
        self.sources = {}

    def edge(self, cell, port, parameter=None):
        parameter, plain = (parameter, port) if parameter else CLOCK_MUX[port]
        value = self.design.cells[cell]["parameters"].get(parameter, plain).strip()
        if value == plain:
            return "posedge"
        if value == "INV":
            return "negedge"
        raise Failure(f"routed design: {cell} has {parameter} = {value}")

    def source(self, bit, sink):
        """Clock root net, whether the way to the sink passes logic or general
        routing, and the least delay in ps of that part."""
        design = self.design
        key = (bit, sink)
        if key in self.sources:
            return self.sources[key]
        self.sources[key] = None
        delay, fabric = design.sink(bit, sink)
        if not fabric:
            delay = 0
        if bit not in design.driver:
            raise Failure(f"clock net {design.net_name.get(bit, bit)} has no driver")
        cell, port = design.driver[bit]
        kind = design.cells[cell]["type"]
        if kind in CLOCK_BUFFERS:
            upstream = design.bit(cell, CLOCK_BUFFERS[kind])
            if upstream is None:
                raise Failure(f"clock buffer {cell} has no input")
            root, more_fabric, more_delay = self.traced(upstream, cell)
            result = (root, fabric or more_fabric, delay + more_delay)
        elif kind == "TRELLIS_COMB":
            found = []
            for other, bits in design.cells[cell]["connections"].items():
                if design.cells[cell]["port_directions"].get(other) != "input" or not bits \
                        or isinstance(bits[0], str):
                    continue
                found.append(self.traced(bits[0], cell))
            roots = {root for root, _, _ in found}
            if len(roots) != 1:
                raise Failure(f"clock net {design.net_name[bit]} comes from logic of "
                              f"{len(roots)} clock sources")
            result = (roots.pop(), True, delay + self.design.database.lut
                      + min(more for _, _, more in found))
        elif kind in ("DCSC", "DCUA"):
            raise Failure(f"clock net {design.net_name[bit]} comes from a {kind}, not supported")
        else:
            root = design.net_name[bit]
            root = re.sub(r"\$TRELLIS_IO_IN$", "", root)
            result = (root, fabric, delay)
        self.sources[key] = result
        return result

    def traced(self, bit, sink):
        result = self.source(bit, sink)
        if result is None:
            raise Failure(f"clock net {self.design.net_name[bit]} is part of a loop")
        return result

    def register(self, cell, port, parameter=None):
        """Clock of a register clock pin, or None when it has none. An I/O
        register names the clock inversion of its side in parameter."""
        bit = self.design.bit(cell, port)
        if bit is None:
            return None
        root, fabric, delay = self.traced(bit, cell)
        _, local = self.design.sink(bit, cell)
        tile, site = self.design.tile(cell)
        return {
            "domain": (root, self.edge(cell, port, parameter), self.design.net_name[bit]),
            "fabric": fabric,
            "local": local,
            "delay": delay,
            "pin": f"{tile}/{site.split('.')[0]}/{parameter or port}",
        }


# ============================================================================
# Arrival times
# ============================================================================
class Arrivals:
    """Least arrival in ps at every net, per launching clock, kept for the
    two best launch pins so that a pair sharing one clock pin gets no skew."""

    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks
        self.database = design.database
        self.memo = {}
        self.excluded = {"pins": set(), "I/O registers": set(), "untimed sources": set()}

    def start(self, cell, port):
        """Clock pin, clock-to-output delay and, for an I/O register, the
        clock inversion parameter of a timing start point."""
        info = self.design.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return "CLK", self.database.clock_to_q, None
        if kind == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM" and port == "F":
            return "WCK", self.database.ram_write_to_read, None
        if kind == "DP16KD":
            side = port[2]
            key = self.database.block_ram(info["parameters"])
            return f"CLK{side}", self.database.arc(key, f"CLK{side}", port), None
        if kind in IO_REGISTERS:
            delay = self.database.io_arc(info["parameters"], port)
            return ("CLK", delay, "CLKIMUX") if delay is not None else None
        return None

    def arcs(self, cell, port):
        """Inputs with a combinational arc to an output, with the least delay."""
        info = self.design.cells[cell]
        kind = info["type"]
        database = self.database
        if kind in ("TRELLIS_FF", "DP16KD") or kind in IO_REGISTERS:
            return []
        if kind == "DCCA":
            return [("CLKI", 0)]
        if kind == "TRELLIS_RAMW":
            return [(other, 0) for other, direction in info["port_directions"].items()
                    if direction == "input"]
        if kind != "TRELLIS_COMB":
            raise Failure(f"no timing model for a {kind} ({cell}) on a path")
        mode = info["parameters"].get("MODE", "LOGIC")
        lut_inputs = ["A", "B", "C", "D"]
        if mode == "LOGIC" and port == "F":
            return [(pin, database.lut) for pin in lut_inputs]
        if mode == "LOGIC" and port == "OFX":
            return [(pin, database.lut_mux) for pin in lut_inputs] + \
                [("M", database.mux_select), ("F1", 0), ("FXA", database.mux_wide),
                 ("FXB", database.mux_wide)]
        if mode == "CCU2" and port == "F":
            return [(pin, database.carry_sum) for pin in lut_inputs] + [("FCI", database.carry_in_sum)]
        if mode == "CCU2" and port == "FCO":
            return [(pin, database.carry_out) for pin in lut_inputs] + [("FCI", 0)]
        if mode == "DPRAM" and port == "F":
            return [(pin, database.ram_read) for pin in lut_inputs]
        raise Failure(f"no timing model for output {port} of a {mode} cell ({cell})")

    def fabric_buffer(self, cell):
        """A DCCA that puts a fabric register onto the primary network (the
        core reset). Its path is timed through the buffer, whose network
        delay is taken as the clock's, within the skew bound."""
        design = self.design
        if design.cells[cell]["type"] != "DCCA":
            return False
        bit = design.bit(cell, "CLKI")
        driver = design.driver.get(bit)
        return bool(driver) and design.cells[driver[0]]["type"] == "TRELLIS_FF"

    def of_net(self, bit):
        if bit in self.memo:
            if self.memo[bit] is None:
                raise Failure(f"combinational loop through net {self.design.net_name[bit]}")
            return self.memo[bit]
        self.memo[bit] = None
        found = {}
        if bit in self.design.driver:
            cell, port = self.design.driver[bit]
            found = self.of_output(cell, port)
        self.memo[bit] = found
        return found

    def of_output(self, cell, port):
        design = self.design
        kind = design.cells[cell]["type"]
        start = self.start(cell, port)
        untimed = kind in UNTIMED_SOURCES and not self.fabric_buffer(cell)
        group = "pins" if kind == "TRELLIS_IO" else "untimed sources" if untimed \
            else "I/O registers" if kind in IO_REGISTERS and not start else None
        if group:
            self.excluded[group].add(cell)
            return {("excluded", group): [(0, None, None)]}
        found = {}
        if start:
            clock = self.clocks.register(cell, start[0], start[2])
            if clock:
                entry = (start[1] + clock["delay"], clock["pin"], ("start", cell, port, start[1], clock))
                merge(found, clock["domain"], entry)
        for other, delay in self.arcs(cell, port):
            bit = design.bit(cell, other)
            if bit is None:
                continue
            upstream = self.of_net(bit)
            if not upstream:
                continue
            route = design.route(bit, cell, other)
            for domain, entries in upstream.items():
                if domain[0] == "excluded":
                    found[domain] = entries
                    continue
                for time, pin, trace in entries:
                    step = ("step", cell, other, port, route, delay, design.net_name[bit], trace)
                    merge(found, domain, (time + route + delay, pin, step))
        return found


def merge(found, domain, entry):
    entries = sorted(found.get(domain, []) + [entry], key=lambda each: each[0])
    kept = [entries[0]]
    for each in entries[1:]:
        if each[1] != kept[0][1]:
            kept.append(each)
            break
    found[domain] = kept


def path_start(trace):
    while trace[0] == "step":
        trace = trace[-1]
    return trace


def path_lines(trace):
    """Steps of a path from its start, as (kind, ps, text)."""
    steps = []
    while trace[0] == "step":
        _, cell, other, port, route, delay, net, previous = trace
        steps.append(("cell", delay, f"{cell}.{other} -> {port}"))
        steps.append(("route", route, f"net {net}"))
        trace = previous
    _, cell, port, clock_to_q, clock = trace
    steps.append(("clock-to-q", clock_to_q, f"{cell}.{port}"))
    if clock["delay"]:
        steps.append(("clock", clock["delay"], "launch clock through fabric (least)"))
    steps.reverse()
    return steps, f"{cell}.{port}"


# ============================================================================
# Endpoints
# ============================================================================
def endpoints(design, database):
    """Register inputs with a hold time: (cell, port, clock port, hold ps,
    clock inversion parameter of an I/O register), and the I/O register
    inputs that the database gives no hold time."""
    found = []
    unknown = []
    for cell, info in design.cells.items():
        kind = info["type"]
        connected = [port for port, bits in info["connections"].items()
                     if bits and not isinstance(bits[0], str)
                     and info["port_directions"].get(port) == "input"]
        if kind == "TRELLIS_FF":
            holds = database.hold_times["TRELLIS_FF"]
            for port in connected:
                if port in holds:
                    found.append((cell, port, "CLK", holds[port], None))
                elif port != "CLK":
                    raise Failure(f"no hold time for {port} of {cell}")
        elif kind == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM":
            holds = database.hold_times["DPRAM"]
            for port in connected:
                name = re.sub(r"\d$", "", port)
                if name in holds:
                    found.append((cell, port, "WCK", holds[name], None))
        elif kind == "DP16KD":
            key = database.block_ram(info["parameters"])
            for port in connected:
                if port in ("CLKA", "CLKB"):
                    continue
                side = re.match(r"^(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*$", port)
                if not side:
                    raise Failure(f"cannot tell the clock of {cell}.{port}")
                found.append((cell, port, f"CLK{side.group(2)}", database.hold(key, port), None))
        elif kind in IO_REGISTERS:
            for port in connected:
                if not re.match(r"^(TXDATA\d|CE|LSR|DI|LOADN|MOVE|DIRECTION|SLIP)$", port):
                    continue
                hold = database.io_hold(info["parameters"], port)
                if hold is None:
                    unknown.append((cell, port))
                else:
                    found.append((cell, port, "CLK", hold, "CLKOMUX"))
    return found, unknown


# ============================================================================
# Report
# ============================================================================
def report_arrivals(report):
    """Least arrival in ns of each same-clock endpoint in the report."""
    nets = report.get("detailed_net_timings")
    if not nets:
        raise Failure("report: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    if "fmax" not in report:
        raise Failure("report: no fmax section")
    found = {}
    for net in nets:
        try:
            launch = net["event"]
            for endpoint in net["endpoints"]:
                capture = endpoint["event"]
                delay = endpoint["delay"]
                least = min(delay) if isinstance(delay, list) else float(delay)
                if launch != capture or launch == "<async>":
                    continue
                if not EVENT.match(launch):
                    raise Failure(f"report: cannot read clock event '{launch}'")
                key = (endpoint["cell"], endpoint["port"])
                found[key] = min(found.get(key, least), least)
        except (KeyError, TypeError, ValueError):
            raise Failure(f"report: cannot read net entry {str(net)[:80]}")
    return found


def period(report, net):
    try:
        return 1000.0 / float(report["fmax"][net]["constraint"])
    except (KeyError, TypeError, ValueError, ZeroDivisionError):
        raise Failure(f"report: no frequency for clock net {net}, needed for a half-cycle path")


# ============================================================================
# Check
# ============================================================================
def check(routed_path, report_path):
    database = Database()
    routed = read_json(routed_path)
    report = read_json(report_path)
    reported = report_arrivals(report)
    design = Design(routed, database)
    clocks = Clocks(design)
    arrivals = Arrivals(design, clocks)
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))

    errors = []
    results = {}
    cross = set()
    outside = set()
    unclocked = 0
    from_report = 0
    fabric = {}
    checked_keys = set()
    checked, no_hold = endpoints(design, database)
    for cell, port, clock_port, hold, parameter in checked:
        capture = clocks.register(cell, clock_port, parameter)
        if capture is None:
            continue
        root, edge, net = capture["domain"]
        summary = results.setdefault((root, edge), {"endpoints": 0, "worst": None, "violations": 0})
        bit = design.bit(cell, port)
        upstream = arrivals.of_net(bit)
        if not upstream:
            unclocked += 1
            continue
        route = design.route(bit, cell, port)
        same = False
        worst = None
        for launch, entries in upstream.items():
            if launch[0] == "excluded":
                outside.add((cell, port))
                continue
            if launch[0] != root:
                cross.add((cell, port))
                continue
            same = True
            offset = 0.0
            if launch[1] != edge:
                offset = period(report, net) / 2
            candidates = [(time + route, pin, trace) for time, pin, trace in entries]
            known = reported.get((cell, port))
            if known is not None:
                # The report's arrival starts at the launch clock pin, so a
                # launch clock through fabric is added to it
                known = known * 1000 + path_start(entries[0][2])[4]["delay"]
            if launch[2] == net and not offset and known is not None \
                    and known < candidates[0][0] - 1:
                # The timer found a shorter path than the cell and pip figures
                # give; its arrival is taken, with the skew of another pin
                candidates.insert(0, (known, None, entries[0][2]))
                from_report += 1
            for arrival, pin, trace in candidates:
                _, start, _, _, source = path_start(trace)
                # Common clock path cancels only between sinks of one net
                if launch[2] == net:
                    unbounded = source["local"] or capture["local"]
                else:
                    unbounded = source["fabric"] or capture["fabric"]
                if unbounded:
                    group = fabric.setdefault(root, {})
                    for register, clock in ((cell, capture), (start, source)):
                        if clock["fabric"]:
                            group[register] = clock["delay"]
                skew = 0 if pin == capture["pin"] else PRIMARY_SKEW * 1000
                slack = (arrival - capture["delay"] - hold - skew) / 1000 + offset
                if worst is None or slack < worst[0]:
                    worst = (slack, cell, port, trace, route, arrival, pin is None,
                             capture["delay"], hold, skew, offset, net)
        if same:
            summary["endpoints"] += 1
            checked_keys.add((cell, port))
            if worst[0] < 0:
                summary["violations"] += 1
                VIOLATING.append((worst[0], f"{cell}.{port}"))
            if summary["worst"] is None or worst[0] < summary["worst"][0]:
                summary["worst"] = worst

    # Endpoints that the report times in one clock and the check does not reach
    for key in reported:
        if key not in checked_keys and key not in outside and key[0] in design.cells \
                and key not in no_hold:
            errors.append(f"report times {key[0]}.{key[1]} within one clock, the check does not")

    print_results(results, fabric, arrivals, cross, outside, unclocked, from_report, errors)
    if no_hold:
        print(f"{len(no_hold)} I/O register inputs without a hold time in the database, not checked")
    return errors


# Every endpoint under zero slack, printed after the summary
VIOLATING = []


def print_results(results, fabric, arrivals, cross, outside, unclocked, from_report, errors):
    if not results:
        errors.append("no register with a clock in the routed design")
    print(f"{'Clock':32s} {'Edge':8s} {'Endpoints':>9s} {'Worst slack (ns)':>17s} {'Violations':>10s}")
    for domain in sorted(results):
        summary = results[domain]
        worst = f"{summary['worst'][0]:17.3f}" if summary["worst"] else f"{'none':>17s}"
        print(f"{domain[0][:32]:32s} {domain[1]:8s} {summary['endpoints']:9d} {worst} "
              f"{summary['violations']:10d}")
        if summary["endpoints"] == 0:
            errors.append(f"clock {domain[0]} ({domain[1]}): no endpoint checked")
        if summary["violations"]:
            errors.append(f"clock {domain[0]} ({domain[1]}): {summary['violations']} hold violations, "
                          f"worst {summary['worst'][0]:.3f} ns")
    for slack, endpoint in sorted(VIOLATING):
        print(f"hold violation {slack:7.3f} ns at {endpoint}")
    for domain in sorted(results):
        worst = results[domain]["worst"]
        if worst is None:
            continue
        slack, cell, port, trace, route, arrival, reported, capture_delay, hold, skew, offset, net = worst
        steps, start = path_lines(trace)
        print(f"\nWorst path of {domain[0]} ({domain[1]}, clock net {net}): {start} -> {cell}.{port}")
        for kind, delay, text in steps + [("route", route, f"to {cell}.{port}")]:
            print(f"  {kind:12s} {delay / 1000:7.3f}  {text}")
        print(f"  {'arrival':12s} {arrival / 1000:7.3f}" + ("  from the report" if reported else ""))
        if capture_delay:
            print(f"  {'clock':12s} {-capture_delay / 1000:7.3f}  capture clock through fabric (least)")
        print(f"  {'hold':12s} {-hold / 1000:7.3f}  {cell}.{port}")
        print(f"  {'skew':12s} {-skew / 1000:7.3f}  "
              + ("assumed, primary network" if skew else "launch and capture share a clock pin"))
        if offset:
            print(f"  {'half period':12s} {offset:7.3f}  launch and capture on opposite edges")
        print(f"  {'slack':12s} {slack:7.3f}")

    for root, registers in sorted(fabric.items()):
        cell = max(registers, key=registers.get)
        errors.append(f"clock {root} reaches {len(registers)} registers of same-clock paths through logic "
                      f"or general routing, skew not bounded (at least {registers[cell] / 1000:.3f} ns "
                      f"at {cell})")
    print(f"\n{len(cross)} endpoints with arrivals from another clock, not checked (listed crossings, "
          f"doc/clocks.rst)")
    counts = ", ".join(f"{len(cells)} {name}" for name, cells in arrivals.excluded.items())
    print(f"{len(outside)} endpoints with arrivals from {counts}, not checked (I/O paths, "
          f"doc/io_timing.rst)")
    print(f"{unclocked} endpoints reached by no register, pin or I/O register")
    if from_report:
        print(f"{from_report} arrivals taken from the report, which had them shorter")
    print(f"primary clock skew {PRIMARY_SKEW:.3f} ns assumed between registers on different clock pins")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        errors = check(sys.argv[1], sys.argv[2])
    except Failure as error:
        print(f"hold_check: FAIL: {error}")
        return 1
    except (KeyError, TypeError, ValueError, IndexError, RecursionError) as error:
        print(f"hold_check: FAIL: {type(error).__name__} {error}")
        return 1
    for error in errors:
        print(f"hold_check: {error}")
    if errors:
        print(f"hold_check: FAIL, {len(errors)} errors")
        return 1
    print("hold_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
