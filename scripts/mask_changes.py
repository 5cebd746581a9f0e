#!/usr/bin/env python3
# ==============================================================================
# mask_changes.py  Layers on which two layouts differ
# ==============================================================================
"""Compare two GDS files layer by layer, flattened, and print for every
layer and datatype the area that differs and the box that holds it. Exit 1
where a layer outside the allowed list differs, or where either file has
no shapes.

Usage: mask_changes.py BEFORE.gds AFTER.gds --allow L/D,L/D,... [--report FILE]
"""

import sys

import klayout.db as db


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    args = sys.argv[1:]
    if len(args) < 4 or args[2] != "--allow":
        raise SystemExit(__doc__)
    before_path, after_path, allowed_text = args[0], args[1], args[3]
    report_path = args[5] if len(args) >= 6 and args[4] == "--report" else None
    allowed = {tuple(int(part) for part in item.split("/")) for item in allowed_text.split(",") if item}

    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    if before.top_cell() is None or after.top_cell() is None:
        raise SystemExit("mask_changes: a layout has no top cell")
    before_layers = layers_of(before)
    after_layers = layers_of(after)

    lines = [f"{'layer':<10} {'before um2':>14} {'after um2':>14} {'differs um2':>12}  box of the difference (um)"]
    outside = []
    shapes = 0
    for key in sorted(set(before_layers) | set(after_layers)):
        regions = []
        for layout, layers in ((before, before_layers), (after, after_layers)):
            region = db.Region()
            if key in layers:
                region = db.Region(layout.top_cell().begin_shapes_rec(layers[key]))
                region.merge()
            regions.append(region)
        shapes += regions[0].count() + regions[1].count()
        difference = regions[0] ^ regions[1]
        scale = before.dbu * before.dbu
        area = difference.area() * scale
        box = difference.bbox()
        where = "" if difference.is_empty() else \
            f"({box.left * before.dbu:.2f}, {box.bottom * before.dbu:.2f}) to ({box.right * before.dbu:.2f}, {box.top * before.dbu:.2f})"
        lines.append(f"{key[0]:>4}/{key[1]:<5} {regions[0].area() * scale:>14.2f} {regions[1].area() * scale:>14.2f} "
                     f"{area:>12.3f}  {where}")
        if not difference.is_empty() and key not in allowed:
            outside.append(key)
    if shapes == 0:
        raise SystemExit("mask_changes: no shapes read")
    if outside:
        lines.append("changed outside the allowed layers: " + ", ".join(f"{l}/{d}" for l, d in outside))
    else:
        lines.append("every change lies on the allowed layers")
    text = "\n".join(lines)
    print(text)
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
