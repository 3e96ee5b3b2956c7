#!/usr/bin/env python3
# ============================================================================
# gen_pins.py : pin plan check, LPF and pin table writer
# ============================================================================

import argparse
import csv
import difflib
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
PLAN = REPO / "constraints" / "pin_plan.csv"
LPF = REPO / "constraints" / "ie_top.lpf"
PIN_DOC = REPO / "doc" / "pins.rst"
TOP = REPO / "rtl" / "top" / "ie_top.sv"

# ----------------------------------------------------------------------------
# Top-level ports of ie_top (frozen at release)
# ----------------------------------------------------------------------------

PORTS = [
    ("ref_clk_25",    "in",    1),
    ("board_reset_n", "in",    1),
    ("rgmii_rxc",     "in",    4),
    ("rgmii_rx_ctl",  "in",    4),
    ("rgmii_rxd",     "in",   16),
    ("rgmii_txc",     "out",   4),
    ("rgmii_tx_ctl",  "out",   4),
    ("rgmii_txd",     "out",  16),
    ("phy_mdc",       "out",   1),
    ("phy_mdio",      "inout", 1),
    ("phy_reset_n",   "out",   4),
    ("link_tx",       "out",  12),
    ("link_tx_clk",   "out",   1),
    ("link_rx",       "in",   12),
    ("link_rx_clk",   "in",    1),
    ("sdram_clk",     "out",   1),
    ("sdram_cke",     "out",   1),
    ("sdram_cs_n",    "out",   1),
    ("sdram_ras_n",   "out",   1),
    ("sdram_cas_n",   "out",   1),
    ("sdram_we_n",    "out",   1),
    ("sdram_a",       "out",  13),
    ("sdram_ba",      "out",   2),
    ("sdram_dqm",     "out",   2),
    ("sdram_dq",      "inout", 16),
    ("flash_cs_n",    "out",   1),
    ("flash_mosi",    "out",   1),
    ("flash_miso",    "in",    1),
    ("reconfig_n",    "out",   1),
]

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------

BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}
BANK_POSITION = {0: "top left", 1: "top right", 2: "right upper", 3: "right lower",
                 4: "bottom right", 6: "left lower", 7: "left upper", 8: "bottom left"}
SIDE_BANKS = {2, 3, 6, 7}
IO_VCCIO = {"LVCMOS25": "2.5", "LVDS": "2.5", "LVCMOS33": "3.3"}
DRIVES = {"4", "8", "12", "16"}
RXC_PINS = {0: "PCLKT0_0", 1: "PCLKT0_1", 2: "PCLKT1_0", 3: "PCLKT1_1"}
SPI_CONFIG_PINS = {"SN/CSN", "D0/MOSI/IO0", "D1/MISO/IO1", "D2/IO2", "D3/IO3"}

# ----------------------------------------------------------------------------
# Clock constraints, by LPF section
# ----------------------------------------------------------------------------

CLOCKS = {
    "reference": [("PORT", "ref_clk_25", 25), ("NET", "clk_ref", 25), ("NET", "clk_core", 75)],
    "rgmii_rx0": [("PORT", "rgmii_rxc[0]", 125)],
    "rgmii_rx1": [("PORT", "rgmii_rxc[1]", 125)],
    "rgmii_rx2": [("PORT", "rgmii_rxc[2]", 125)],
    "rgmii_rx3": [("PORT", "rgmii_rxc[3]", 125)],
    "rgmii_tx":  [("NET", "clk_port_tx", 125), ("NET", "clk_port_tx90", 125)],
    "phy_mgmt":  [],
    "link_tx":   [("NET", "u_hostlink.eclk_link_tx", 250), ("NET", "u_hostlink.clk_link_tx", 125)],
    "link_rx":   [("PORT", "link_rx_clk", 250), ("NET", "u_hostlink.eclk_link_rx", 250),
                  ("NET", "u_hostlink.clk_link_rx", 125)],
    "sdram":     [("NET", "clk_sdram", 100), ("NET", "clk_sdram_shift", 100)],
    "flash":     [],
}

SECTIONS = [
    ("reference", "Board reference, reset and core clock"),
    ("rgmii_rx0", "RGMII port 0 receive (rgmii_rxc[0])"),
    ("rgmii_rx1", "RGMII port 1 receive (rgmii_rxc[1])"),
    ("rgmii_rx2", "RGMII port 2 receive (rgmii_rxc[2])"),
    ("rgmii_rx3", "RGMII port 3 receive (rgmii_rxc[3])"),
    ("rgmii_tx",  "RGMII transmit (clk_port_tx, clk_port_tx90)"),
    ("phy_mgmt",  "PHY management and resets (clk_core)"),
    ("link_tx",   "Host link transmit (eclk_link_tx, clk_link_tx)"),
    ("link_rx",   "Host link receive (eclk_link_rx, clk_link_rx)"),
    ("sdram",     "SDRAM (clk_sdram, clk_sdram_shift)"),
    ("flash",     "Configuration flash and reconfiguration (clk_core)"),
]


class PlanError(Exception):
    pass


def split_bit(signal):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
    if not match:
        raise PlanError(f"malformed signal name '{signal}'")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def expected_bits():
    bits = {}
    for name, direction, width in PORTS:
        if width == 1:
            bits[name] = direction
        else:
            for i in range(width):
                bits[f"{name}[{i}]"] = direction
    return bits


def rule_for(signal):
    """Section, allowed banks, required function and I/O standard of one port bit."""
    name, bit = split_bit(signal)
    if name == "ref_clk_25":
        return dict(section="reference", banks={6}, function="LLC_GPLL0T_IN", io_type="LVCMOS25")
    if name == "board_reset_n":
        return dict(section="reference", banks={b for b, v in BANK_VCCIO.items() if v == "2.5"},
                    io_type="LVCMOS25")
    if name.startswith("rgmii_"):
        port = bit if name in ("rgmii_rxc", "rgmii_txc", "rgmii_rx_ctl", "rgmii_tx_ctl") else bit // 4
        receive = name in ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd")
        rule = dict(section=f"rgmii_rx{port}" if receive else "rgmii_tx",
                    banks={0} if port < 2 else {1}, io_type="LVCMOS25")
        if name == "rgmii_rxc":
            rule["function"] = RXC_PINS[port]
        return rule
    if name in ("phy_mdc", "phy_mdio"):
        return dict(section="phy_mgmt", banks={0}, io_type="LVCMOS25")
    if name == "phy_reset_n":
        return dict(section="phy_mgmt", banks={1}, io_type="LVCMOS25")
    if name == "link_tx":
        return dict(section="link_tx", banks={6, 7}, io_type="LVDS")
    if name == "link_tx_clk":
        return dict(section="link_tx", banks={7}, io_type="LVDS")
    if name == "link_rx":
        return dict(section="link_rx", banks={2}, io_type="LVDS")
    if name == "link_rx_clk":
        return dict(section="link_rx", banks={2}, io_type="LVDS", function_prefix="PCLKT2_")
    if name == "sdram_clk":
        return dict(section="sdram", banks={4}, io_type="LVCMOS33")
    if name.startswith("sdram_"):
        return dict(section="sdram", banks={3, 4}, io_type="LVCMOS33")
    if name == "flash_cs_n":
        return dict(section="flash", banks={8}, function="SN/CSN", io_type="LVCMOS33")
    if name == "flash_mosi":
        return dict(section="flash", banks={8}, function="D0/MOSI/IO0", io_type="LVCMOS33")
    if name == "flash_miso":
        return dict(section="flash", banks={8}, function="D1/MISO/IO1", io_type="LVCMOS33")
    if name == "reconfig_n":
        return dict(section="flash", banks={8}, io_type="LVCMOS33", not_functions=SPI_CONFIG_PINS)
    raise PlanError(f"'{signal}' is not a port bit of ie_top")


# ----------------------------------------------------------------------------
# Database and plan input
# ----------------------------------------------------------------------------

def load_package(db_path):
    try:
        with open(db_path) as handle:
            database = json.load(handle)
    except OSError as error:
        raise PlanError(f"cannot read Trellis database {db_path}: {error.strerror} "
                        "(set TRELLIS_DB to the LFE5U-85F iodb.json)")
    except json.JSONDecodeError as error:
        raise PlanError(f"Trellis database {db_path} is not valid JSON: {error}")
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {db_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, location in database["packages"][PACKAGE].items():
        site = (location["row"], location["col"], location["pio"])
        if site not in metadata:
            raise PlanError(f"ball {ball} at R{site[0]}C{site[1]} PIO{site[2]} has no PIO metadata")
        meta = metadata[site]
        balls[ball] = dict(row=site[0], col=site[1], pio=site[2], bank=meta["bank"],
                           function=meta.get("function", ""), dqs=meta.get("dqs", ""))
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    for name, b in balls.items():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[b["pio"]]
        b["partner"] = by_site.get((b["row"], b["col"], partner))
        b["true_side"] = b["pio"] in ("A", "C")
        b["lvds_out"] = (b["pio"] == "A" and b["partner"] is not None and b["bank"] in SIDE_BANKS)
    return balls


def load_plan(plan_path):
    rows = []
    try:
        with open(plan_path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise PlanError(f"cannot read pin plan {plan_path}: {error.strerror}")
    reader = csv.DictReader(lines)
    columns = ["signal", "ball", "io_type", "drive", "slewrate", "pullmode", "extra"]
    if reader.fieldnames != columns:
        raise PlanError(f"{plan_path}: header must be {','.join(columns)}")
    for number, row in enumerate(reader, start=2):
        if None in row or any(value is None for value in row.values()):
            raise PlanError(f"{plan_path}: row {number} does not have {len(columns)} fields")
        rows.append({key: value.strip() for key, value in row.items()})
    return rows


def parse_top_ports(top_path):
    try:
        text = Path(top_path).read_text()
    except OSError as error:
        raise PlanError(f"cannot read top-level source {top_path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+ie_top\s*(?:import\s+[\w:*]+\s*;\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise PlanError(f"{top_path}: no ANSI header of module ie_top found")
    ports = []
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            raise PlanError(f"{top_path}: cannot parse port declaration '{item}'")
        direction = {"input": "in", "output": "out", "inout": "inout"}[match.group(1)]
        width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
        ports.append((match.group(4), direction, width))
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_plan(rows, balls, top_ports):
    errors = []
    wanted = expected_bits()

    if sorted(top_ports) != sorted(PORTS):
        for port in sorted(set(top_ports) ^ set(PORTS)):
            where = "top-level source" if port in top_ports else "frozen port list"
            errors.append(f"port {port[0]} ({port[1]}, width {port[2]}) appears only in the {where}")

    seen_signals = Counter(row["signal"] for row in rows)
    for signal, count in seen_signals.items():
        if count > 1:
            errors.append(f"{signal}: assigned {count} times")
    for signal in wanted:
        if signal not in seen_signals:
            errors.append(f"{signal}: port bit has no pin")

    ball_users = defaultdict(list)
    bank_vccio = defaultdict(set)
    for row in rows:
        signal, ball, io_type = row["signal"], row["ball"], row["io_type"]
        if signal not in wanted:
            errors.append(f"{signal}: not a port bit of ie_top")
            continue
        direction = wanted[signal]
        rule = rule_for(signal)
        info = balls.get(ball)
        if info is None:
            errors.append(f"{signal}: ball {ball} does not exist in {PACKAGE}")
            continue
        ball_users[ball].append(signal)
        bank = info["bank"]

        if bank not in rule["banks"]:
            errors.append(f"{signal}: ball {ball} is in bank {bank}, the bank plan puts it in bank "
                          f"{' or '.join(str(b) for b in sorted(rule['banks']))}")
        if io_type != rule["io_type"]:
            errors.append(f"{signal}: IO_TYPE {io_type}, the bank plan requires {rule['io_type']}")
        if io_type not in IO_VCCIO:
            errors.append(f"{signal}: unknown IO_TYPE {io_type}")
        else:
            bank_vccio[bank].add((IO_VCCIO[io_type], signal))
            if bank not in BANK_VCCIO:
                errors.append(f"{signal}: bank {bank} is not in the bank plan")
            elif IO_VCCIO[io_type] != BANK_VCCIO[bank]:
                errors.append(f"{signal}: {io_type} needs VCCIO {IO_VCCIO[io_type]} V, bank {bank} "
                              f"is planned at {BANK_VCCIO[bank]} V")

        if "function" in rule and info["function"] != rule["function"]:
            errors.append(f"{signal}: ball {ball} is '{info['function'] or 'plain I/O'}', "
                          f"needs {rule['function']}")
        if "function_prefix" in rule and not info["function"].startswith(rule["function_prefix"]):
            errors.append(f"{signal}: ball {ball} is '{info['function'] or 'plain I/O'}', "
                          f"needs a {rule['function_prefix']}x clock pin")
        if info["function"] in rule.get("not_functions", ()):
            errors.append(f"{signal}: ball {ball} ({info['function']}) is used by SPI configuration")

        if io_type == "LVDS":
            if info["partner"] is None:
                errors.append(f"{signal}: ball {ball} has no bonded complement, not a pair")
            elif not info["true_side"]:
                errors.append(f"{signal}: ball {ball} is the complement (PIO{info['pio']}) side, "
                              "constrain the true (A or C) ball")
            else:
                ball_users[info["partner"]].append(f"{signal} (complement)")
            if direction == "out" and not info["lvds_out"]:
                errors.append(f"{signal}: true LVDS output needs an A/B pair of bank 2, 3, 6 or 7, "
                              f"ball {ball} is PIO{info['pio']} in bank {bank}")
            if direction == "inout":
                errors.append(f"{signal}: LVDS is not planned for bidirectional ports")

        errors.extend(check_buffer(row, direction, info))

    for ball, users in sorted(ball_users.items()):
        if len(users) > 1:
            errors.append(f"ball {ball} used twice: {', '.join(users)}")
    for bank, entries in sorted(bank_vccio.items()):
        levels = {level for level, _ in entries}
        if len(levels) > 1:
            errors.append(f"bank {bank} mixes VCCIO {' and '.join(sorted(levels))} V")
    return errors


def check_buffer(row, direction, info):
    errors = []
    signal, io_type = row["signal"], row["io_type"]
    drive, slew, pull, extra = row["drive"], row["slewrate"], row["pullmode"], row["extra"]
    if io_type == "LVDS":
        if drive or slew or pull:
            errors.append(f"{signal}: DRIVE, SLEWRATE and PULLMODE do not apply to LVDS")
    else:
        if direction in ("out", "inout"):
            if io_type == "LVCMOS33" and drive not in DRIVES:
                errors.append(f"{signal}: output needs DRIVE in {sorted(DRIVES, key=int)}, got '{drive}'")
            if io_type != "LVCMOS33" and drive:
                errors.append(f"{signal}: Trellis sets DRIVE only on 3.3 V pins, leave it empty for {io_type}")
            if slew not in ("FAST", "SLOW"):
                errors.append(f"{signal}: output needs SLEWRATE FAST or SLOW, got '{slew}'")
        elif drive or slew:
            errors.append(f"{signal}: DRIVE and SLEWRATE set on an input")
        if pull not in ("UP", "DOWN", "NONE"):
            errors.append(f"{signal}: PULLMODE must be UP, DOWN or NONE, got '{pull}'")
    for setting in filter(None, extra.split()):
        key, _, value = setting.partition("=")
        if key == "DIFFRESISTOR":
            if io_type != "LVDS" or direction != "in" or info["bank"] not in SIDE_BANKS or value != "100":
                errors.append(f"{signal}: DIFFRESISTOR=100 only on LVDS inputs of banks 2, 3, 6, 7")
        elif key == "OPENDRAIN":
            if io_type == "LVDS" or direction == "in" or value != "ON":
                errors.append(f"{signal}: OPENDRAIN=ON only on single-ended outputs")
        else:
            errors.append(f"{signal}: unknown buffer setting '{setting}'")
    return errors


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def signal_key(signal):
    name, bit = split_bit(signal)
    order = [p[0] for p in PORTS]
    return order.index(name), -1 if bit is None else bit


def rows_by_section(rows):
    grouped = defaultdict(list)
    for row in rows:
        grouped[rule_for(row["signal"])["section"]].append(row)
    for section in grouped:
        grouped[section].sort(key=lambda row: signal_key(row["signal"]))
    return grouped


def buffer_settings(row):
    settings = [f"IO_TYPE={row['io_type']}"]
    if row["drive"]:
        settings.append(f"DRIVE={row['drive']}")
    if row["slewrate"]:
        settings.append(f"SLEWRATE={row['slewrate']}")
    if row["pullmode"]:
        settings.append(f"PULLMODE={row['pullmode']}")
    settings.extend(row["extra"].split())
    return settings


def write_lpf(rows):
    grouped = rows_by_section(rows)
    width = max(len(row["signal"]) for row in rows) + 2
    name_width = max(len(name) for clocks in CLOCKS.values() for _, name, _ in clocks) + 2
    rule = "# " + "=" * 76
    lines = [
        rule,
        "# ie_top.lpf : pins and clocks, generated by scripts/gen_pins.py",
        rule,
    ]
    for section, title in SECTIONS:
        lines += ["", "# " + "-" * 76, f"# {title}", "# " + "-" * 76, ""]
        clocks = CLOCKS[section]
        if clocks:
            for kind, name, mhz in clocks:
                lines.append(f"FREQUENCY {kind:<4} {quote(name):<{name_width}} {mhz:>7.3f} MHz;")
            lines.append("")
        for row in grouped.get(section, []):
            lines.append(f"LOCATE COMP {quote(row['signal']):<{width}} SITE {quote(row['ball'])};")
        lines.append("")
        for row in grouped.get(section, []):
            lines.append(f"IOBUF  PORT {quote(row['signal']):<{width}} {' '.join(buffer_settings(row))};")
    return "\n".join(lines) + "\n"


def quote(text):
    return f'"{text}"'


def rst_table(header, body):
    widths = [max(len(str(line[i])) for line in [header] + body) for i in range(len(header))]
    border = "  ".join("=" * w for w in widths)
    out = [border, "  ".join(f"{h:<{w}}" for h, w in zip(header, widths)).rstrip(), border]
    for line in body:
        out.append("  ".join(f"{str(c):<{w}}" for c, w in zip(line, widths)).rstrip())
    out.append(border)
    return out


def pair_text(info, io_type):
    partner = info["partner"]
    if partner is None:
        return "unpaired"
    if io_type == "LVDS":
        return f"{info['pio']}/{'B' if info['pio'] == 'A' else 'D'} with {partner} (N)"
    side = "true" if info["true_side"] else "comp."
    pair = "A/B" if info["pio"] in "AB" else "C/D"
    return f"{pair} {side}, {partner}"


def write_pin_doc(rows, balls):
    grouped = rows_by_section(rows)
    used = Counter()
    signals = Counter()
    for row in rows:
        info = balls[row["ball"]]
        used[info["bank"]] += 2 if row["io_type"] == "LVDS" else 1
        signals[info["bank"]] += 1
    bonded = Counter(info["bank"] for info in balls.values())
    tx_pairs = sorted(b for b, i in balls.items() if i["bank"] == 6 and i["lvds_out"])

    out = [
        ".. Generated by scripts/gen_pins.py from constraints/pin_plan.csv and the Trellis",
        "   database. Edit those and rerun the script, never this file.",
        "",
        "#################",
        "Pin and Bank Plan",
        "#################",
        "",
        ".. sectnum::",
        "",
        "Design",
        "======",
        "",
        f"The integrity engine uses the LFE5U-85F in the {PACKAGE} package. Every port bit of",
        "``ie_top`` is given a ball in ``constraints/pin_plan.csv``. The script",
        "``scripts/gen_pins.py`` checks each assignment against the Trellis I/O database",
        "(``iodb.json``, package and PIO metadata) and against the bank plan below, and then writes",
        "``constraints/ie_top.lpf`` and this document. Pins and clock rates are frozen once",
        "release 1.0 ships, so any change to this plan is a board change.",
        "",
        "Differential ports are constrained on their true ball only (``IO_TYPE=LVDS``). Pairs are",
        "the A/B and C/D PIOs of one row and column. True LVDS outputs exist only on A/B pairs of",
        "the side banks (2, 3, 6 and 7), and LVDS inputs use the true side of either pair type.",
        "",
        "Bank Plan",
        "=========",
        "",
        "The banks are used as follows. Ball counts include the complement ball of each LVDS",
        "pair, and the available count is the number of bonded user balls in the package.",
        "",
    ]
    uses = {
        0: "RGMII ports 0 and 1, MDC, MDIO",
        1: "RGMII ports 2 and 3, PHY resets",
        2: "host link receive lanes and forwarded clock",
        3: "SDRAM data, DQM, bank address, command",
        4: "SDRAM clock and row/column address",
        6: "host link transmit lanes, 25 MHz reference",
        7: "host link transmit forwarded clock, board reset",
        8: "configuration flash, reconfiguration request",
    }
    body = []
    for bank in sorted(BANK_VCCIO):
        body.append([str(bank), BANK_POSITION[bank], f"{BANK_VCCIO[bank]} V", uses[bank],
                     str(signals[bank]), str(used[bank]), str(bonded[bank])])
    body.append(["all", "", "", "", str(sum(signals.values())), str(sum(used.values())),
                 str(sum(bonded[b] for b in BANK_VCCIO))])
    out += rst_table(["Bank", "Position", "VCCIO", "Use", "Ports", "Balls", "Available"], body)

    out += [
        "",
        "Decisions and Departures",
        "========================",
        "",
        "The host link transmitter needs 13 true LVDS outputs (12 lanes and the forwarded clock).",
        f"Bank 6 bonds exactly {len(tx_pairs)} A/B pairs, and the 25 MHz reference takes none of",
        "them, because LLC_GPLL0T_IN is a C ball. All 12 lanes are therefore in bank 6, and bank 7",
        "carries only the forwarded clock, on a plain A/B pair next to bank 6. Clock and lanes sit",
        "on the edge clocks of two banks, and the skew between them is in the I/O timing budget",
        "(``doc/io_timing.rst``).",
        "",
        "The receiver uses 13 of the 16 pairs of bank 2. The forwarded clock is on PCLKT2_1 (an",
        "A/B pair), which reaches the right-side ECLKSYNCB. The VREF1_2 pair and the PCLKT2_0",
        "pair are left free.",
        "",
        "The SDRAM needs 39 pins and bank 4 bonds only 14 user balls. Bank 4 takes the SDRAM",
        "clock and the 13 address bits, which are all outputs of one timing group, and bank 3",
        "takes the 25 data, mask, bank-address and command pins on its rows nearest bank 4.",
        "Both banks run at 3.3 V, the I/O supply of the SDRAM.",
        "",
        "``board_reset_n`` is on bank 7 (2.5 V), which is almost empty, so the asynchronous reset",
        "input sits away from the switching RGMII and SDRAM outputs. ``reconfig_n`` is on the D7",
        "ball of bank 8. That bank has the VCCIO of PROGRAMN, which the pin drives, and D7 plays",
        "no part in SPI configuration, so it is not driven during configuration and cannot pull",
        "PROGRAMN low before the image runs. The pin is an open-drain output with a pull-up. The",
        "image pulls it low only when the trial timer of an unconfirmed upgrade expires (see the",
        "specification, Trial boot).",
        "",
        "PLL B (lower right) has no reference ball of its own, because ``ie_top`` has a single",
        "reference port. It takes the 25 MHz reference over the primary clock network, through",
        "the buffer that also clocks the reset controller (``clk_ref``), so that PLL A alone",
        "keeps the dedicated input path of the LLC_GPLL0T_IN ball.",
        "",
        "Pin Assignment",
        "==============",
        "",
        "The pins are listed below by interface. The pair column names the pair type and the",
        "partner ball, and for LVDS ports the complement (N) ball, which is reserved by the port.",
    ]
    for section, title in SECTIONS:
        if section not in grouped:
            continue
        out += ["", f"{title}:", ""]
        body = []
        for row in grouped[section]:
            info = balls[row["ball"]]
            body.append([row["signal"], row["ball"], str(info["bank"]),
                         f"R{info['row']}C{info['col']}{info['pio']}", pair_text(info, row["io_type"]),
                         info["function"] or "-", row["io_type"], f"{IO_VCCIO[row['io_type']]} V",
                         " ".join(buffer_settings(row)[1:]) or "-"])
        out += rst_table(["Port", "Ball", "Bank", "Site", "Pair", "Function", "IO_TYPE", "VCCIO",
                          "Buffer"], body)

    out += [
        "",
        "Checks",
        "======",
        "",
        "The script stops with a message and a non-zero exit status if any of the following",
        "fails. ``--check`` repeats the checks and compares the committed LPF and this document",
        "with what the script would write.",
        "",
        f"* Every ball exists in the {PACKAGE} package of the database.",
        "* Every ball is in the bank that the bank plan gives its interface, and its I/O standard",
        "  matches the planned VCCIO of that bank. No bank mixes VCCIO levels.",
        "* LVDS ports sit on the true ball of a bonded pair, outputs only on A/B pairs of banks",
        "  2, 3, 6 and 7. The complement ball is not used by any other port.",
        "* ``ref_clk_25`` is on LLC_GPLL0T_IN, ``rgmii_rxc[p]`` on its planned PCLKT0/PCLKT1 ball,",
        "  ``link_rx_clk`` on a PCLKT2 ball and the flash on the SPI configuration balls.",
        "* No ball is used twice, and every bit of every ``ie_top`` port has exactly one pin.",
        "  The port list is compared with the header of the ``ie_top`` source given by ``--top``.",
        "* DRIVE, SLEWRATE, PULLMODE, DIFFRESISTOR and OPENDRAIN are legal for the standard and",
        "  direction of each port. Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs",
        "  keep the default drive and are given only a slew rate.",
        "",
        "``scripts/pack.sh`` packs the whole design with the LPF, and any nextpnr warning fails the",
        "run, which includes a FREQUENCY NET whose net does not exist. Pack alone accepts an unknown",
        "BEL name and a true LVDS output on a C ball, which only placement and ``ecppack`` refuse,",
        "so the full-size place and route (``scripts/pnr.sh``) ends with ``ecppack``.",
    ]
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the ie_top pin plan and write its LPF.")
    parser.add_argument("--check", action="store_true",
                        help="verify only that the committed LPF and pin table are up to date")
    parser.add_argument("--plan", default=str(PLAN), help="pin assignment table")
    parser.add_argument("--top", default=str(TOP), help="SystemVerilog source holding the ie_top header")
    args = parser.parse_args()
    db_path = os.environ.get("TRELLIS_DB", DEFAULT_DB)

    try:
        balls = load_package(db_path)
        rows = load_plan(args.plan)
        top_ports = parse_top_ports(args.top)
        errors = check_plan(rows, balls, top_ports)
    except PlanError as error:
        print(f"gen_pins: error: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"gen_pins: error: {error}", file=sys.stderr)
        print(f"gen_pins: {len(errors)} violation(s), nothing written", file=sys.stderr)
        return 1

    outputs = {LPF: write_lpf(rows), PIN_DOC: write_pin_doc(rows, balls)}
    if args.check:
        stale = 0
        for path, text in outputs.items():
            current = path.read_text() if path.exists() else ""
            if current != text:
                stale += 1
                print(f"gen_pins: error: {path.relative_to(REPO)} differs from the generated text",
                      file=sys.stderr)
                diff = difflib.unified_diff(current.splitlines(), text.splitlines(),
                                            "committed", "generated", lineterm="", n=1)
                for line in list(diff)[:20]:
                    print(f"    {line}", file=sys.stderr)
        if stale:
            return 1
        print(f"gen_pins: {len(rows)} pins checked, LPF and pin table up to date")
        return 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"gen_pins: {len(rows)} pins checked, wrote {LPF.relative_to(REPO)} and "
          f"{PIN_DOC.relative_to(REPO)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
