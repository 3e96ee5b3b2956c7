# ============================================================================
# pip_timing.py : routed pips and their Trellis delay classes
# ============================================================================

import json
import os
import re

TIMING = os.environ.get("TRELLIS_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_7")

# nextpnr-ecp5 scales every class delay by 1.1 when it builds its chip
# database and gives a pip that Trellis leaves without a class 50 ps
MARGIN = 1.1
UNCLASSED_PS = 50.0

PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)$")
WIRE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
CELL_INPUT = re.compile(r"^(J?[ABCDM]|CLK|LSR|CE)\d")
CELL_OUTPUT = re.compile(r"^(J?[FQ]|CLK\d)")
SLICE_PIN = re.compile(r"^(?:J?([ABCDM]|DI)([0-7])|(CE|LSR|CLK)([0-3]))_SLICE$")
BLOCK_RAM_PIN = re.compile(r"^J?(\w+?)_EBR$")


class Failure(Exception):
    pass


# ============================================================================
# Pip classes
# ============================================================================
def span(wire):
    if wire[0] in "HV" and wire[1:3].isdigit():
        return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
    return None


def pip_class(source_x, source_y, source, sink_x, sink_y, sink):
    """Class name that nextpnr-ecp5 gives a pip, "zero" for its zero class,
    or None for its default class."""
    if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source or "FX" in sink:
        return "zero"
    for wire in (source, sink):
        if re.match(r"^[HV]06", wire) and not wire.endswith("03"):
            return None
        if re.match(r"^[HV]02", wire) and not wire.endswith("01"):
            return None
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if source.endswith("_EBR") or sink.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in source or "TEST" in sink:
        return None
    if any(name in wire for name in ("ALU", "MULT") for wire in (source, sink)) or "PRADD" in sink:
        return "dsp_internal"

    offset = ""
    if sink_y != source_y:
        offset += f"{'n' if sink_y < source_y else 's'}{abs(sink_y - source_y)}"
    if sink_x != source_x:
        offset += f"{'w' if sink_x < source_x else 'e'}{abs(sink_x - source_x)}"
    offset = f"_{offset}" if offset else ""
    if CELL_INPUT.match(sink):
        if CELL_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
        if span(source):
            return f"{span(source)}_to_{sink[:-1].lower()}{offset}"
        if "HPBX" in source:
            return f"global_to_{sink[:-1].lower()}"
        return None
    if span(sink):
        if CELL_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{span(sink)}{offset}"
        if span(source):
            return f"{span(source)}_to_{span(sink)}{offset}"
        if "HPBX" in source:
            return f"global_to_{span(sink)}"
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


class PipTiming:
    def __init__(self):
        try:
            with open(f"{TIMING}/interconnect.json") as handle:
                self.classes = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"timing database: {error}")

    def least(self, source, sink):
        """Least delay in ps, without the margin. A pip outside the classes
        of the database counts as 0."""
        name = pip_class(*source, *sink)
        if name is None or name not in self.classes:
            return 0
        return min(self.classes[name]["delay"])

    def most(self, source, sink, fanout):
        """Greatest delay in ps, with the margin and the fanout adder. A class
        that the database lacks fails rather than taking the default."""
        name = pip_class(*source, *sink)
        if name == "zero":
            return 0.0
        if name is None:
            return UNCLASSED_PS
        if name not in self.classes:
            raise Failure(f"timing database: no pip class {name} for "
                          f"X{source[0]}/Y{source[1]}/{source[2]} -> X{sink[0]}/Y{sink[1]}/{sink[2]}")
        entry = self.classes[name]
        return MARGIN * max(entry["delay"]) + fanout * max(entry["fanout"])


# ============================================================================
# Routing of a net
# ============================================================================
def routing_steps(routing, net):
    """Wire -> (driving wire, pip source, pip sink) for each entry of a
    ROUTING attribute, or None for the wire that the net's driver sits on."""
    fields = routing.split(";")
    if len(fields) % 3 != 0:
        raise Failure(f"routed design: ROUTING of {net} is not in triples")
    steps = {}
    for index in range(0, len(fields) - 2, 3):
        wire, pip = fields[index], fields[index + 1]
        if not WIRE.match(wire):
            raise Failure(f"routed design: cannot read wire '{wire}' of {net}")
        if not pip:
            steps.setdefault(wire, None)
            continue
        match = PIP.match(pip)
        if not match:
            raise Failure(f"routed design: cannot read pip '{pip}' of {net}")
        x, y = int(match.group(1)), int(match.group(2))
        source = (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
        sink = (x + int(match.group(6)), y + int(match.group(7)), match.group(8))
        steps[wire] = (f"X{source[0]}/Y{source[1]}/{source[2]}", source, sink)
    return steps


def owner(wire):
    """Slice letter or block RAM pin that a leaf wire belongs to."""
    match = SLICE_PIN.match(wire)
    if match:
        index = int(match.group(2)) // 2 if match.group(2) else int(match.group(4))
        return "SLICE" + "ABCD"[index]
    match = BLOCK_RAM_PIN.match(wire)
    if match:
        return match.group(1)
    return None
