#!/usr/bin/env python3
# ==============================================================================
# slack_changes.py  Endpoints whose slack moved between two layouts
# ==============================================================================
"""Read the endpoint tables that scripts/endpoint_slacks.tcl wrote for two
layouts and list every endpoint of each mode, corner and check whose slack
fell by more than the margin, and the worst slack of each table. Exit 1
if a table is missing or empty, or an endpoint of the first layout is
missing from the second.

Usage: slack_changes.py BEFORE_PREFIX AFTER_PREFIX MARGIN_NS MODE...
"""

import re
import sys


def read(path):
    slacks = {}
    group = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise SystemExit(f"slack_changes: no table {path}")
    for line in lines:
        match = re.match(r"(max_delay/setup|min_delay/hold) group (\S+)", line)
        if match:
            group = match.group(2)
            continue
        match = re.match(r"(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match and group:
            key = (group, match.group(1))
            slacks[key] = min(slacks.get(key, 1e9), float(match.group(4)))
    if not slacks:
        raise SystemExit(f"slack_changes: no endpoint read from {path}")
    return slacks


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    before, after, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    failed = False
    for mode in sys.argv[4:]:
        for corner in ("slow", "typ", "fast"):
            for check in ("setup", "hold"):
                old = read(f"{before}_{mode}_{corner}_{check}.txt")
                new = read(f"{after}_{mode}_{corner}_{check}.txt")
                missing = sorted(set(old) - set(new))
                cut = sorted((new[key] - old[key], key) for key in old if key in new and new[key] < old[key] - margin)
                print(f"{mode} {corner} {check}: {len(old)} endpoints, worst {min(old.values()):.3f} ns before, "
                      f"{min(new.values()):.3f} ns after, {len(cut)} cut by more than {1000 * margin:.0f} ps")
                for change, (group, endpoint) in cut:
                    print(f"  {endpoint} ({group}): {old[(group, endpoint)]:.3f} -> {new[(group, endpoint)]:.3f} ns")
                for group, endpoint in missing[:10]:
                    print(f"  missing after: {endpoint} ({group})")
                failed = failed or bool(missing)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
