# ==============================================================================
# gds.py  Stream the routed DEF and merge the cell layouts
# ==============================================================================

import os
import re
import sys

import klayout.db as db

def_file = os.environ["LAYOUT_DEF"]
gds_file = os.environ["LAYOUT_GDS"]
layer_map = os.environ["LAYER_MAP"]
lef_files = os.environ["LAYOUT_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()

# ------------------------------------------------------------------------------
# Read the DEF on the kit's layer map
# ------------------------------------------------------------------------------

# LEF paths are given whole, since a relative path counts from the DEF's
# folder and a missing via LEF only warns.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_lef_pins = False
lefdef.produce_fills = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
options.create_other_layers = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Replace the abstracts by the cell layouts
# ------------------------------------------------------------------------------

abstracts = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts[cell.name] = cell

replaced = set()
for path in cell_gds_files:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = abstracts.get(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

missing = sorted(name for name in abstracts if name not in replaced
                 and any(True for _ in layout.cell(name).each_parent_cell()))
for name in missing:
    print(f"no layout for cell {name}")
if missing:
    sys.exit(f"{len(missing)} cells have no layout")

# Sub-cells of the abstracts that the cell layouts no longer use
layout.cleanup()

# ------------------------------------------------------------------------------
# No fill over hard placement blockages
# ------------------------------------------------------------------------------

# The process monitor keep-out takes no fill on any layer, so it carries the
# kit's nofill marker (datatype 23) of each filled layer.
nofill_layers = [1, 5, 8, 10, 30, 50, 67, 126, 134]
with open(def_file) as text:
    blockages = re.findall(
        r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        text.read())
scale = layout.dbu * 1000
for corners in blockages:
    x0, y0, x1, y1 = (int(round(int(value) / scale)) for value in corners)
    for layer in nofill_layers:
        top.shapes(layout.layer(layer, 23)).insert(db.Box(x0, y0, x1, y1))
print(f"{len(blockages)} hard placement blockages marked nofill")

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(replaced)} cell layouts merged")
