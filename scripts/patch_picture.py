#!/usr/bin/env python3
# ==============================================================================
# patch_picture.py  Picture of the wires a metal-only change moved
# ==============================================================================
"""Draw the region of a metal-only change: the wires of the new layout on
Metal1 to Metal4 in grey, the wires that the change added in red and those
it removed in blue, and the spare and register cells it used as outlines.

Usage: patch_picture.py BEFORE.gds AFTER.gds PATCH.txt AFTER.def OUT.png
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_LAYERS = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
MARGIN_UM = 20.0


def region_of(layout, box, keys):
    region = db.Region()
    top = layout.top_cell()
    for key in keys:
        index = layout.find_layer(*key)
        if index is not None:
            region += db.Region(top.begin_shapes_rec_touching(index, box))
    region.merge()
    return region & db.Region(box)


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    before_path, after_path, patch_path, def_path, out_path = sys.argv[1:]

    # cells the patch names, with their DEF places
    names = set()
    for line in open(patch_path):
        words = line.split()
        if words[:1] == ["connect"]:
            names.add(words[1])
    places = {}
    for line in open(def_path):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1).replace("\\", "") in names:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise SystemExit("patch_picture: no cell of the patch found in the DEF")

    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    dbu = after.dbu
    scale = 1000 * dbu

    # region: the cells of the patch and a margin round them
    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    margin = int(MARGIN_UM / dbu)
    box = db.Box(int(min(xs) * scale) - margin, int(min(ys) * scale) - margin,
                 int(max(xs) * scale) + margin, int(max(ys) * scale) + margin)

    old = region_of(before, box, WIRE_LAYERS)
    new = region_of(after, box, WIRE_LAYERS)
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("patch")
    layers = {name: picture.layer(number, 0) for name, number in
              (("wires", 1), ("added", 2), ("removed", 3), ("cells", 4))}
    top.shapes(layers["wires"]).insert(new)
    top.shapes(layers["added"]).insert(new - old)
    top.shapes(layers["removed"]).insert(old - new)
    cell_size = int(6.0 / dbu)
    for x, y in places.values():
        top.shapes(layers["cells"]).insert(db.Box(int(x * scale), int(y * scale),
                                                  int(x * scale) + cell_size, int(y * scale) + int(3.78 / dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    styles = {"wires": ("#c8c8c8", 0), "added": ("#d00000", 0), "removed": ("#0040ff", 0), "cells": ("#000000", 1)}
    for name, index in layers.items():
        node = lay.LayerProperties()
        node.source = f"{picture.get_info(index).layer}/0@1"
        node.fill_color = node.frame_color = int(styles[name][0][1:], 16)
        node.dither_pattern = styles[name][1]
        node.width = 1 if name != "cells" else 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    view.save_image(out_path, 1400, int(1400 * box.height() / box.width()))
    print(f"patch_picture: {len(places)} cells, region {box.width() * dbu:.0f} x {box.height() * dbu:.0f} um, "
          f"{(new - old).area() * dbu * dbu:.1f} um2 added, {(old - new).area() * dbu * dbu:.1f} um2 removed")


if __name__ == "__main__":
    main()
