# ==============================================================================
# fill.py  Activ, GatPoly and local metal fill outside the cells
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
# eleven tiles in eighteen. The shapes are as wide as the rules allow
# (AFil.a and GFil.a, 5 um) at the smallest spacing they allow with some
# room (AFil.b 0.42 um, GFil.c 0.8 um). Tiles of one kind join without a gap,
# the clearance to cells is the rules' 1.1 um, and each free polygon takes
# the pattern at the offset that fits it best, since a pattern fixed to the
# die, 1.2 um of clearance and a gap round every tile left GatPoly at
# 14.61 % (sign-off run 6). The clearance to cells covers the spacing of either
# fill to the wells and gates inside a cell (GFil.d, GFil.e, 1.1 um).
tile_size = 96.0
tile_margin = 0.6
cell_clearance = 1.1
seal_zone = 70.0
seal_clearance = 5.0

patterns = {
    "activ":   {"layer": (1, 22), "width": 5.0, "height": 5.0, "pitch_x": 5.45, "pitch_y": 5.45},
    "gatpoly": {"layer": (5, 22), "width": 5.0, "height": 5.0, "pitch_x": 5.8, "pitch_y": 5.8},
}

# The 2,515 um die leaves less room outside the cells than the larger one
# did, and the large shapes alone left Activ at 34.7 % and GatPoly at 14.0 %
# (sign-off run 5). Strips too narrow for them, the halos above and below the
# macros among them, take small shapes at the rules' spacing to the large
# ones (AFil.b 0.42 um, GFil.c 0.8 um).
small_patterns = {
    "activ":   {"width": 2.0, "height": 2.0, "pitch_x": 2.45, "pitch_y": 2.45, "space": 0.45},
    "gatpoly": {"width": 2.0, "height": 2.0, "pitch_x": 2.8, "pitch_y": 2.8, "space": 0.8},
}

# The kit's metal fill keeps 1.5 to 2 um from every wire and left Metal2 to
# Metal5 under 25 % in a few 800 um windows over the logic, next to the
# keep-out and the small macros, which take no fill. Windows of 400 um below
# 40 % get 1 um squares 0.45 um clear of the wires, which fit between the
# kit's own.
metal_layers = {
    "metal2": (10, 0),
    "metal3": (30, 0),
    "metal4": (50, 0),
    "metal5": (67, 0),
}
metal_window = 400.0
metal_threshold = 0.40
metal_square = 1.0
metal_pitch = 1.5
metal_clearance = 0.45

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def fill(region, name, layer, width, height, pitch_x, pitch_y, origin):
    fill_cell = layout.create_cell(name)
    fill_cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, um(width), um(height)))
    top.fill_region(region, fill_cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                    db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), origin)
    return fill_cell


def placed_boxes(cell):
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            boxes.insert(instance.bbox())
    return boxes


# ------------------------------------------------------------------------------
# Free area: inside the seal ring, away from every cell and hard blockage
# ------------------------------------------------------------------------------

# The seal ring and its spacing take the outer 70 um of the die, as in the
# floorplan.
if layout.find_layer(39, 0) is None:
    raise SystemExit("fill: no seal ring (EdgeSeal 39/0) in the layout")
inside = db.Region(top.bbox())
inside.size(-um(seal_zone + seal_clearance))

# Placed cells only, the I/O fillers and row fill cells among them: the seal
# ring, the kit's metal fill arrays and the vias of the routing are instances
# too.
placed = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sealring", "VIA_")) or name.endswith("_FILL_CELL"):
        continue
    placed.insert(instance.bbox())
placed.merge()

# Hard placement blockages of the DEF (the process monitor keep-out)
blockages = db.Region()
with open(def_file) as text:
    for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.read()):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        blockages.insert(db.Box(x0, y0, x1, y1))
blockages.merge()

free = inside - placed.sized(um(cell_clearance)) - blockages
box = inside.bbox()
origin = db.Point(box.left, box.bottom)

# ------------------------------------------------------------------------------
# Activ and GatPoly
# ------------------------------------------------------------------------------

whole = {"activ": db.Region(), "gatpoly": db.Region()}
step = um(tile_size)
margin = um(tile_margin)
for column, x in enumerate(range(box.left, box.right, step)):
    for row, y in enumerate(range(box.bottom, box.top, step)):
        kind = "activ" if (column + 4 * row) % 18 in (0, 3, 5, 8, 10, 13, 15) else "gatpoly"
        whole[kind].insert(db.Box(x, y, x + step, y + step))
tiles = {
    "activ": whole["activ"].merged() - whole["gatpoly"].sized(margin),
    "gatpoly": whole["gatpoly"].merged() - whole["activ"].sized(margin),
}

for kind, pattern in patterns.items():
    region = free & tiles[kind]
    large_cell = fill(region, f"fill_{kind}", pattern["layer"], pattern["width"], pattern["height"],
                      pattern["pitch_x"], pattern["pitch_y"], None)
    print(f"fill {kind}: {region.area() * dbu * dbu / 1e6:.3f} mm2 offered to "
          f"{pattern['width']} x {pattern['height']} um shapes")

    small = small_patterns[kind]
    rest = region - placed_boxes(large_cell).sized(um(small["space"]))
    fill(rest, f"fill_{kind}_small", pattern["layer"], small["width"], small["height"],
         small["pitch_x"], small["pitch_y"], None)
    print(f"fill {kind}: {rest.area() * dbu * dbu / 1e6:.3f} mm2 left to "
          f"{small['width']} x {small['height']} um shapes")

# ------------------------------------------------------------------------------
# Metal2 to Metal5 in thin windows
# ------------------------------------------------------------------------------

# Only the core between the macros is filled: the macros, pads and keep-out
# are left alone.
core_free = inside - blockages
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        core_free -= db.Region(instance.bbox()).sized(um(2.0))

window = um(metal_window)
for name, (layer, datatype) in metal_layers.items():
    metal = shapes_of(layer, datatype) + shapes_of(layer, 22) + shapes_of(layer, 2)
    metal.merge()
    thin = db.Region()
    for x in range(box.left, box.right, window):
        for y in range(box.bottom, box.top, window):
            window_box = db.Region(db.Box(x, y, x + window, y + window)) & inside
            if window_box.is_empty():
                continue
            covered = (metal & window_box).area() / window_box.area()
            if covered < metal_threshold:
                thin += window_box
    if thin.is_empty():
        print(f"fill {name}: no window under {100 * metal_threshold:.0f} %")
        continue
    region = (thin & core_free) - metal.sized(um(metal_clearance))
    fill(region, f"fill_{name}", (layer, 22), metal_square, metal_square,
         metal_pitch, metal_pitch, origin)
    print(f"fill {name}: {thin.area() * dbu * dbu / 1e6:.3f} mm2 of thin windows")

# Dates are written as zero, so that a rebuild from one commit gives the
# same file byte for byte.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
