#!/usr/bin/env python3
# ==============================================================================
# gate_distance.py  Distance of each clock gate from its flops
# ==============================================================================

"""Usage: gate_distance.py LAYOUT.def CLOCK_GATING.txt [NAME_PATTERN]

Reads the placed components of a DEF and the flop-to-gate list that
scripts/clock_gating_report.tcl writes, and prints for the gates whose name
matches the pattern, and for the rest, the Manhattan distance from each gate
to the centroid of its flops and the flops' spread around that centroid.
"""

import collections
import re
import statistics
import sys


def placements(path):
    places = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                           int(match.group(4)) / 1000.0)
    if not places:
        raise SystemExit(f"gate_distance: no placed component in {path}")
    return places


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    places = placements(sys.argv[1])
    chosen = re.compile(sys.argv[3]) if len(sys.argv) == 4 else None

    flops = collections.defaultdict(list)
    with open(sys.argv[2]) as gating:
        for number, line in enumerate(gating, start=1):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"gate_distance: {sys.argv[2]}:{number}: unreadable line")
            instance, _, kind, source = fields
            if kind == "gate":
                flops[source.replace("\\", "")].append(instance.replace("\\", ""))

    rows = []
    for gate, members in flops.items():
        points = [places[name] for name in members if name in places]
        if gate not in places or not points:
            raise SystemExit(f"gate_distance: {gate} or its flops are not in the layout")
        centre_x = sum(point[0] for point in points) / len(points)
        centre_y = sum(point[1] for point in points) / len(points)
        gate_x, gate_y = places[gate]
        distance = abs(gate_x - centre_x) + abs(gate_y - centre_y)
        spread = max(abs(point[0] - centre_x) + abs(point[1] - centre_y) for point in points)
        group = "chosen" if chosen and chosen.search(gate) else "other"
        rows.append((group, distance, spread, len(points), gate))

    for group in ("chosen", "other"):
        selected = [row for row in rows if row[0] == group]
        if not selected:
            continue
        distances = [row[1] for row in selected]
        spreads = [row[2] for row in selected]
        print(f"{group:6s} {len(selected):4d} gates, distance to their flops' centroid "
              f"median {statistics.median(distances):.1f} um, worst {max(distances):.1f} um, "
              f"flop spread median {statistics.median(spreads):.1f} um")


if __name__ == "__main__":
    main()
