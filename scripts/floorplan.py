# ============================================================================
# floorplan.py : nextpnr pre-place regions for the units
# ============================================================================
# Runs inside nextpnr-ecp5 (--pre-place). Grid is x 0..126, y 0..95, with the
# ports' banks on the top edge, the link transmit lanes on the left, the link
# receive lanes in the upper right and the SDRAM in the lower right.

import os
import sys

# Regions
REGIONS = {
    "port1":      (1, 1, 34, 62),
    "port0":      (30, 1, 64, 62),
    "port2":      (62, 1, 95, 62),
    "port3":      (91, 1, 125, 62),
    "link_tx":    (1, 30, 24, 94),
    "link_rx":    (100, 1, 125, 56),
    "link_core":  (30, 48, 105, 94),
    "table":      (100, 60, 125, 94),
}

# Cell name prefixes, longest first wins
PREFIXES = [
    ("g_port[0].", "port0"),
    ("g_port[1].", "port1"),
    ("g_port[2].", "port2"),
    ("g_port[3].", "port3"),
    ("u_hostlink.u_tx_phy.", "link_tx"),
    ("u_hostlink.u_rx_phy.", "link_rx"),
    ("u_hostlink.u_rx_fifo.", "link_rx"),
    ("u_hostlink.u_report_fifo.", "link_rx"),
    ("u_hostlink.u_restore_fifo.", "link_rx"),
    ("u_hostlink.", "link_core"),
    ("u_table_ctrl.", "table"),
]

# FLOORPLAN_SET=hub constrains only the transaction layer and the link's port stages, to a box
# at the middle of the ports' banks. Left free, the placer puts this hub beside the data link
# layer at the left edge, where the segments and payload words of all four ports arrive from one
# side only.
# FLOORPLAN_SET=low puts the same hub by the transmit lanes below the ports' area, apart from
# port 1, whose logic shared the upper left corner with it.
floorplan_set = os.environ.get("FLOORPLAN_SET", "units")
if floorplan_set in ("hub", "low"):
    REGIONS = {"hub": (46, 18, 80, 46) if floorplan_set == "hub" else (1, 50, 40, 80)}
    PREFIXES = [
        ("u_hostlink.u_tl_tx.", "hub"),
        ("u_hostlink.u_tl_rx.", "hub"),
        ("g_link_port[", "hub"),
    ]

# FLOORPLAN_SET=phys holds only the link PHYs by their lanes: left free, the receive lanes spread
# over 50 columns and 50 rows each beside port 3, and the transmit PHY reached 59 columns in.
elif floorplan_set == "phys":
    REGIONS = {"link_tx": REGIONS["link_tx"], "link_rx": REGIONS["link_rx"]}
    PREFIXES = [
        ("u_hostlink.u_tx_phy.", "link_tx"),
        ("u_hostlink.u_tx_reset", "link_tx"),
        ("u_hostlink.u_rx_phy.", "link_rx"),
        ("u_hostlink.u_rx_reset", "link_rx"),
    ]

# FLOORPLAN_SET=rx holds the receive PHY alone, with the synchronizer of the transmit side's TS2
# level, whose two flip-flops were otherwise left apart between the PHYs.
elif floorplan_set == "rx":
    REGIONS = {"link_rx": REGIONS["link_rx"]}
    PREFIXES = [
        ("u_hostlink.u_rx_phy.", "link_rx"),
        ("u_hostlink.u_rx_reset", "link_rx"),
        ("u_hostlink.u_ts2_to_rx.", "link_rx"),
    ]

# FLOORPLAN_SET=rxside holds every clk_link_rx register but the column stages by the receive lanes:
# the receive PHY, its reset, the TS2 synchronizer and the report and restore FIFOs. The column
# stages are left free to span the distance to the receive FIFO beside the data link layer.
elif floorplan_set == "rxside":
    REGIONS = {"link_rx": REGIONS["link_rx"]}
    PREFIXES = [
        ("u_hostlink.u_rx_phy.", "link_rx"),
        ("u_hostlink.u_rx_reset", "link_rx"),
        ("u_hostlink.rst_link_rx", "link_rx"),
        ("u_hostlink.u_ts2_to_rx.", "link_rx"),
        ("u_hostlink.u_report_fifo.", "link_rx"),
        ("u_hostlink.u_restore_fifo.", "link_rx"),
    ]
    # The transmit reset synchronizer shares its asynchronous input with the receive one, and
    # with the receive side held it was drawn 85 columns from the transmit PHY, whose reset
    # copies it feeds (clk_link_tx 109.6 to 116.2 MHz at placement, runs/pnr/routes.rst).
    if os.environ.get("FLOORPLAN_FF", "0") == "1":
        REGIONS["link_tx"] = (1, 30, 24, 94)
        PREFIXES.append(("u_hostlink.u_tx_reset.", "link_tx"))

# A synchronizer is held by its flip-flops only. Synthesis names the logic in front of its first
# flip-flop after it, and the TS2 count of the transmit PHY was held in the receive region so.
FF_ONLY = ("u_hostlink.u_ts2_to_rx.",)

# Placed kinds only; I/O, clock and RAM cells keep their own rules. Flip-flops without a LUT of
# their own are held too with FLOORPLAN_FF=1, because left free they drift, and a synchronizer's
# two stages were seen 9 ns apart.
KINDS = ("TRELLIS_COMB", "TRELLIS_RAMW")
if os.environ.get("FLOORPLAN_FF", "0") == "1":
    KINDS += ("TRELLIS_FF",)

for name, box in REGIONS.items():
    ctx.createRectangularRegion(name, *box)


def region_of(cell_name, cell_type):
    for prefix, region in PREFIXES:
        if cell_name.startswith(prefix):
            if prefix in FF_ONLY and cell_type != "TRELLIS_FF":
                return None
            return region
    return None


# Cells that nextpnr places as one cluster: carry chains, a LUT and the
# flip-flop on its dedicated DI path, distributed RAM and its write port
parent = {}


def root(name):
    while parent.setdefault(name, name) != name:
        name = parent[name]
    return name


for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        if user.port in ("FCI", "DI") or driver.port.startswith(("WDO", "WADO")):
            parent[root(user.cell.name)] = root(driver.cell.name)

cell_types = {}
for cell_name, cell in ctx.cells:
    cell_types[cell_name] = cell.type
chains = {}
for cell_name in list(parent):
    chains.setdefault(root(cell_name), []).append(cell_name)

# A cluster is placed as one piece, so all its cells take the region of most
# of its named cells. The cells that nextpnr adds carry no unit name.
assigned = {}
for links in chains.values():
    votes = {}
    for name in links:
        region = region_of(name, cell_types.get(name, ""))
        if region is not None:
            votes[region] = votes.get(region, 0) + 1
    chosen = max(votes, key=votes.get) if votes else None
    for name in links:
        assigned[name] = chosen

counts = {name: 0 for name in REGIONS}
demand = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in KINDS:
        continue
    region = assigned[cell_name] if cell_name in assigned else region_of(cell_name, cell.type)
    if region is None:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] += 1
    demand[region] += cell.type == "TRELLIS_COMB"

# Logic cells against the logic sites of each region
capacity = {name: 0 for name in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_COMB":
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name] += 1

for name, count in counts.items():
    print(f"floorplan: region {name:10s} {count:6d} cells, {demand[name]:6d} of "
          f"{capacity[name]:6d} logic sites ({100.0 * demand[name] / max(capacity[name], 1):5.1f} %)")

# A region with no cells means a unit was renamed and the floorplan no longer applies
empty = [name for name, count in counts.items() if count == 0]
if empty:
    print(f"floorplan: ERROR no cells in {', '.join(empty)}")
    sys.exit(1)

# Block RAM sites, unless the run leaves them to the placer
if os.environ.get("EBR_ROWS", "1") == "1":
    exec(open("scripts/ebr_place.py").read())
