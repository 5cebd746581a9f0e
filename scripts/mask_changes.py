#!/usr/bin/env python3
# ==============================================================================
# mask_changes.py  Layers on which two layouts differ
# ==============================================================================
"""Compare two GDS files cell by cell and print, for every layer and
datatype, the area of the shapes that differ and the box that holds them.
An instance that is added, removed or moved counts on every layer of the
cell it places. Exit 1 where a layer outside the allowed list differs, or
where the files hold no cells.

Usage: mask_changes.py BEFORE.gds AFTER.gds --allow L/D,L/D,... [--report FILE]
"""

import sys
from collections import Counter, defaultdict

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise SystemExit(f"mask_changes: {path} holds no cells")
    return layout


def cell_layers(layout, cell, memo):
    """Layers that a cell and everything under it draw on."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def main():
    args = sys.argv[1:]
    if len(args) not in (4, 6) or args[2] != "--allow" or (len(args) == 6 and args[4] != "--report"):
        raise SystemExit(__doc__)
    report_path = args[5] if len(args) == 6 else None
    allowed = {tuple(int(part) for part in item.split("/")) for item in args[3].split(",") if item}
    before = read(args[0])
    after = read(args[1])
    dbu = before.dbu

    area = defaultdict(float)
    boxes = defaultdict(db.Box)
    notes = []
    memos = ({}, {})
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    names = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})
    for name in names:
        cells = (before.cell(name), after.cell(name))
        if cells[0] is None or cells[1] is None:
            side = "after" if cells[0] is None else "before"
            layout, cell = (after, cells[1]) if cells[0] is None else (before, cells[0])
            notes.append(f"cell {name} only {side}")
            for key in cell_layers(layout, cell, memos[0 if side == "before" else 1]):
                area[key] += 0.0
                boxes[key] += cell.bbox()
            continue

        # own shapes, layer by layer
        for key in keys:
            regions = []
            for layout, cell in zip((before, after), cells):
                index = layout.find_layer(key[0], key[1])
                region = db.Region()
                if index is not None:
                    region = db.Region(cell.shapes(index))
                regions.append(region)
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                area[key] += difference.area() * dbu * dbu
                boxes[key] += difference.bbox()

        # instances, by the cell they place and where
        placed = []
        extents = {}
        for layout, cell in zip((before, after), cells):
            count = Counter()
            for instance in cell.each_inst():
                key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                       instance.na, instance.nb, str(instance.da), str(instance.db))
                count[key] += 1
                extents[key] = instance.bbox()
            placed.append(count)
        for side, extra in (("removed", placed[0] - placed[1]), ("added", placed[1] - placed[0])):
            for (child, trans, *_), count in extra.items():
                layout = before if side == "removed" else after
                child_cell = layout.cell(child)
                notes.append(f"{count} instance(s) of {child} {side} in {name} at {trans}")
                extent = extents[(child, trans, *_)]
                for key in cell_layers(layout, child_cell, memos[0 if side == "removed" else 1]):
                    area[key] += 0.0
                    boxes[key] += extent

    lines = [f"{'layer':<10} {'differs um2':>12}  box of the difference (um)"]
    outside = []
    for key in sorted(set(area) | set(boxes)):
        box = boxes[key]
        where = f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
        lines.append(f"{key[0]:>4}/{key[1]:<5} {area[key]:>12.3f}  {where}")
        if key not in allowed:
            outside.append(key)
    if not area and not notes:
        lines.append("the layouts are the same")
    lines.extend(notes[:50])
    if len(notes) > 50:
        lines.append(f"and {len(notes) - 50} more instance changes")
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
