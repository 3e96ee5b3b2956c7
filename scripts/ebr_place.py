# ============================================================================
# ebr_place.py : fixes block RAM sites before placement
# ============================================================================
# Runs inside nextpnr-ecp5 (--pre-place, or from scripts/floorplan.py). The
# sites come from constraints/ebr_sites.csv, or from the file that EBR_SITES
# names. A RAM of the design without a site, or a site for a cell the design
# lacks, stops the run.

import os

SITES = os.environ.get("EBR_SITES", "constraints/ebr_sites.csv")

wanted = {}
with open(SITES) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            name, bel = line.strip().split(",")
            wanted[name] = bel

found = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    if name not in wanted:
        raise RuntimeError(f"ebr_place: block RAM {name} has no site in {SITES}")
    ctx.bindBel(wanted[name], cell, STRENGTH_USER)
    found += 1

if found != len(wanted):
    raise RuntimeError(f"ebr_place: {len(wanted) - found} sites in {SITES} name no block RAM")
print(f"ebr_place: {found} block RAM sites fixed")
