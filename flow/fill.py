# ==============================================================================
# fill.py  Activ and GatPoly fill outside the placed cells
# ==============================================================================

import os
import re

import klayout.db as db

gds_in = os.environ["FILL_INPUT"]
gds_out = os.environ["FILL_OUTPUT"]
def_file = os.environ["LAYOUT_DEF"]

# ------------------------------------------------------------------------------
# Fill patterns and clearances, um
# ------------------------------------------------------------------------------

# Activ and GatPoly fill go in separate tiles 1.2 um apart, so neither comes
# near the other. GatPoly lies further below its global minimum and takes
# five tiles in nine. The clearance to cells covers the
# spacing of either fill to the wells and gates inside a cell (GFil.d, GFil.e,
# 1.1 um).
tile_size = 96.0
tile_margin = 0.6
cell_clearance = 1.2
seal_clearance = 5.0

patterns = {
    "activ":   {"layer": (1, 22), "width": 4.8, "height": 4.8, "pitch_x": 5.6, "pitch_y": 5.6},
    "gatpoly": {"layer": (5, 22), "width": 5.0, "height": 3.4, "pitch_x": 5.8, "pitch_y": 4.2},
}

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ------------------------------------------------------------------------------
# Free area: inside the seal ring, away from every cell and hard blockage
# ------------------------------------------------------------------------------

# The seal ring and its spacing take the outer 70 um of the die, as in the
# floorplan.
seal_zone = 70.0
if layout.find_layer(39, 0) is None:
    raise SystemExit("fill: no seal ring (EdgeSeal 39/0) in the layout")
inside = db.Region(top.bbox())
inside.size(-um(seal_zone + seal_clearance))

# Placed cells only: the seal ring, the metal fill arrays and the vias of the
# routing are instances too.
taken = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sealring", "VIA_")) or "FILL" in name.upper():
        continue
    taken.insert(instance.bbox())
taken.merge()
taken.size(um(cell_clearance))

# Hard placement blockages of the DEF (the process monitor keep-out)
with open(def_file) as text:
    for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.read()):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        taken.insert(db.Box(x0, y0, x1, y1))
taken.merge()

free = inside - taken

# ------------------------------------------------------------------------------
# Tiles and fill
# ------------------------------------------------------------------------------

box = inside.bbox()
tiles = {"activ": db.Region(), "gatpoly": db.Region()}
step = um(tile_size)
margin = um(tile_margin)
for column, x in enumerate(range(box.left, box.right, step)):
    for row, y in enumerate(range(box.bottom, box.top, step)):
        kind = "activ" if (column + 2 * row) % 9 in (0, 2, 4, 6) else "gatpoly"
        tiles[kind].insert(db.Box(x + margin, y + margin, x + step - margin, y + step - margin))

for kind, pattern in patterns.items():
    region = free & tiles[kind]
    fill_cell = layout.create_cell(f"fill_{kind}")
    width, height = um(pattern["width"]), um(pattern["height"])
    fill_cell.shapes(layout.layer(*pattern["layer"])).insert(db.Box(0, 0, width, height))
    top.fill_region(region, fill_cell.cell_index(), db.Box(0, 0, width, height),
                    db.Vector(um(pattern["pitch_x"]), 0), db.Vector(0, um(pattern["pitch_y"])),
                    db.Point(box.left, box.bottom))
    print(f"fill {kind}: {region.area() * dbu * dbu / 1e6:.3f} mm2 offered to "
          f"{pattern['width']} x {pattern['height']} um shapes")

layout.write(gds_out)
