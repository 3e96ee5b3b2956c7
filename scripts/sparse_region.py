# ============================================================================
# sparse_region.py : fewer logic sites where the link hub meets port 1
# ============================================================================
# Runs inside nextpnr-ecp5 (--pre-place). Every logic cell is held to one region that holds all
# logic sites of the die but part of the tiles of SPARSE_BOX (x0,y0,x1,y1). SPARSE_PATTERN=checker
# leaves out every other tile there, quarter one tile in four. The placer then spreads the cells
# of that box over more tiles, so fewer nets end in it. The routes of the compact block RAM sites
# overflowed there on general routing at normal cell density (runs/pnr/compact.rst).

import os

box = [int(value) for value in os.environ.get("SPARSE_BOX", "10,28,33,58").split(",")]
pattern = os.environ.get("SPARSE_PATTERN", "checker")
if len(box) != 4 or pattern not in ("checker", "quarter"):
    raise SystemExit(f"sparse_region: bad SPARSE_BOX {box} or SPARSE_PATTERN {pattern}")
x0, y0, x1, y1 = box


def left_out(x, y):
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        return False
    if pattern == "checker":
        return (x + y) % 2 == 1
    return x % 2 == 1 and y % 2 == 1


# Logic sites
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

ctx.createRectangularRegion("sparse", 0, 0, 0, 0)
kept = 0
dropped = 0
for bel in ctx.getBels():
    if ctx.getBelType(bel) not in KINDS:
        continue
    loc = ctx.getBelLocation(bel)
    if left_out(loc.x, loc.y):
        dropped += ctx.getBelType(bel) == "TRELLIS_COMB"
        continue
    ctx.addBelToRegion("sparse", bel)
    kept += ctx.getBelType(bel) == "TRELLIS_COMB"

cells = 0
for cell_name, cell in ctx.cells:
    if cell.type in KINDS:
        ctx.constrainCellToRegion(cell_name, "sparse")
        cells += cell.type == "TRELLIS_COMB"

print(f"sparse_region: {pattern} in x {x0}-{x1}, y {y0}-{y1}: {dropped} logic sites left out, "
      f"{cells} logic cells on {kept} sites ({100.0 * cells / kept:.1f} %)")

# Block RAM sites, unless the run leaves them to the placer
if os.environ.get("EBR_ROWS", "1") == "1":
    exec(open("scripts/ebr_place.py").read())
