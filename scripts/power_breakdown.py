#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Power by unit and by cell kind
# ==============================================================================

import argparse
import collections
import fnmatch
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]

CLOCK_BUFFER_NAMES = ("clkbuf_*", "clock_*", "*_clock_root*", "onfi_port_*")
REPAIR_BUFFER_NAMES = ("rebuffer*", "hold*", "fanout*", "load_slew*", "max_cap*",
                       "clone*", "split*", "wire*")
PAD_NAMES = ("u_pad_*", "IO_BOND_*", "IO_FILL_*", "IO_CORNER_*")
FILL_NAMES = ("ECO_FILLER*", "FILLER*", "ANTENNA*", "TAP*", "PHY_*")

KINDS = (
    ("clock gate", r"sg13g2_s?lgcp"),
    ("flop", r"sg13g2_s?df"),
    ("latch", r"sg13g2_dl[hl]r?q?_"),
    ("SRAM", r"RM_IHPSG13"),
    ("pad", r"sg13g2_IO|sg13g2_Corner|sg13g2_Filler|bondpad"),
    ("decap", r"sg13g2_decap"),
    ("fill", r"sg13g2_fill"),
    ("antenna", r"sg13g2_antenna"),
    ("tie", r"sg13g2_tie"),
)


class InputError(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column(s) {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(table, start=2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}: {line}")
            try:
                power = tuple(float(fields[index[name]]) for name in POWER_COLUMNS)
            except ValueError:
                power = (math.nan,)
            if not all(math.isfinite(value) for value in power):
                raise InputError(f"{path}:{number}: unparsed power value: {line}")
            rows.append((fields[index["instance"]], fields[index["cell"]], power))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_pairs(path, width):
    """Whitespace-separated lines of exactly `width` fields, keyed by the first."""
    pairs = {}
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != width:
                raise InputError(f"{path}:{number}: expected {width} fields: {line.rstrip()}")
            pairs[fields[0]] = fields[1:]
    return pairs


# ==============================================================================
# Grouping
# ==============================================================================

def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def kind_of(instance, cell, gated):
    if matches(instance, CLOCK_BUFFER_NAMES):
        return "clock buffer"
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            if kind == "flop" and gated is not None:
                return "flop (gated)" if gated.get(instance, ["", "root"])[1] == "gate" else "flop (free-running)"
            return kind
    return "logic"


def unit_of(instance, units):
    if instance in units:
        return units[instance][0]
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + parts[1]
    if matches(instance, CLOCK_BUFFER_NAMES):
        return "top clock tree"
    if matches(instance, REPAIR_BUFFER_NAMES):
        return "top repair buffers"
    if matches(instance, PAD_NAMES):
        return "pads"
    if matches(instance, FILL_NAMES):
        return "fill, decap and antenna"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.fullmatch(r"_\d+_", instance):
        return "top logic (unnamed)"
    return parts[0] if len(parts) > 1 else "top other"


# ==============================================================================
# Tables
# ==============================================================================

def print_table(title, groups, total):
    print(f"\n{title}\n")
    print(f"{'group':<34} {'count':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    print(f"{'':<34} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    for name, (count, sums) in sorted(groups.items(), key=lambda item: -item[1][1][3]):
        share = 100.0 * sums[3] / total if total else 0.0
        print(f"{name:<34} {count:>7} " + " ".join(f"{value * 1e3:>10.3f}" for value in sums) + f" {share:>7.2f}")


def add(groups, key, power):
    count, sums = groups.get(key, (0, (0.0, 0.0, 0.0, 0.0)))
    groups[key] = (count + 1, tuple(a + b for a, b in zip(sums, power)))


def main():
    parser = argparse.ArgumentParser(description="Power of an instance table by unit and by cell kind.")
    parser.add_argument("instances", help="instances.tsv of a power run")
    parser.add_argument("--gated", help="flop list of clock_gating_report.tcl")
    parser.add_argument("--units", help="instance and unit per line, for instances without a hierarchical name")
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        gated = read_pairs(arguments.gated, 4) if arguments.gated else None
        units = read_pairs(arguments.units, 2) if arguments.units else {}
    except (InputError, OSError) as error:
        print(f"power_breakdown_failed {error}", file=sys.stderr)
        return 1

    by_unit, by_kind = {}, {}
    totals = [0.0, 0.0, 0.0, 0.0]
    pad_total = 0.0
    for instance, cell, power in rows:
        kind = kind_of(instance, cell, gated)
        add(by_unit, unit_of(instance, units), power)
        add(by_kind, kind, power)
        totals = [a + b for a, b in zip(totals, power)]
        if cell.startswith("sg13g2_IO"):
            pad_total += power[3]

    print(f"{'total_mw':<14} {totals[3] * 1e3:10.3f}")
    print(f"{'pad_mw':<14} {pad_total * 1e3:10.3f}")
    print(f"{'core_mw':<14} {(totals[3] - pad_total) * 1e3:10.3f}")
    print(f"{'internal_mw':<14} {totals[0] * 1e3:10.3f}")
    print(f"{'switching_mw':<14} {totals[1] * 1e3:10.3f}")
    print(f"{'leakage_mw':<14} {totals[2] * 1e3:10.3f}")
    print_table("Power by unit", by_unit, totals[3])
    print_table("Power by cell kind", by_kind, totals[3])

    if gated is not None:
        flops = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for instance, cell, power in rows:
            if kind_of(instance, cell, None) != "flop":
                continue
            entry = flops[unit_of(instance, units)]
            if gated.get(instance, ["", "root"])[1] == "gate":
                entry[0] += 1
                entry[2] += power[3]
            else:
                entry[1] += 1
                entry[3] += power[3]
        print("\nFlops by unit and clock gating\n")
        print(f"{'unit':<34} {'gated':>7} {'free':>7} {'gated mW':>10} {'free mW':>10}")
        for unit, (gated_count, free_count, gated_power, free_power) in sorted(
                flops.items(), key=lambda item: -(item[1][2] + item[1][3])):
            print(f"{unit:<34} {gated_count:>7} {free_count:>7} {gated_power * 1e3:>10.3f} {free_power * 1e3:>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
