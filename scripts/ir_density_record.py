# ==============================================================================
# ir_density_record.py  IR drop and density section of a run record
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import multiprocessing
import os
import re
import struct
import sys
import textwrap
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the chip")
parser.add_argument("--gds", required=True, help="the filled GDS that the run read")
parser.add_argument("--kit-rules", required=True, help="the kit's DRC rule values (JSON)")
parser.add_argument("--record", required=True)
parser.add_argument("--map", required=True, help="PNG of the drop over the core")
parser.add_argument("--name", default="handoff_01")
parser.add_argument("--run", default="", help="what the run was, for the record's opening")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# The specification's bound: 2 % per rail at 1.25 times the peak workload.
# Static drop is linear in current, so the drop at the peak scales straight.
SCALE = 1.25
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")


def unreadable(text):
    print(f"ir_density_record unreadable: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ==============================================================================
# Sign-off report
# ==============================================================================

report_path = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    unreadable(f"{report_path}: {error}")
checks = report.get("checks", {})
if "ir" not in checks:
    unreadable(f"{report_path} has no ir check; the run must include ir")
if not os.path.isfile(arguments.gds):
    unreadable(f"no GDS at {arguments.gds}")

drops = {}
for item in checks["ir"].get("items", []):
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not match:
        continue
    text = item.get("text", "")
    figures = re.match(r"\s*([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
    if figures is None:
        unreadable(f"ir item {item['name']} not understood: {text}")
    drops[match.group(1)] = {
        "pct": float(figures.group(1)),
        "bound_pct": float(figures.group(2)),
        "mv": float(figures.group(3)),
        "instance": figures.group(4),
        "x": float(figures.group(5)),
        "y": float(figures.group(6)),
    }
for rail in RAILS:
    if rail not in drops:
        unreadable(f"no drop of {rail} in the ir check of {report_path}")

figures = report.get("figures", {})
gds_hash = sha256(arguments.gds)
signed_gds = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
power_text = next((item.get("text", "") for item in checks.get("power", {}).get("items", [])
                   if item.get("name") == "total"), "")

# ==============================================================================
# Drop map of the core
# ==============================================================================

BINS = 150
PIXELS_PER_BIN = 2
EMPTY = (200, 200, 200)
RAMP = [(48, 18, 59), (50, 130, 220), (30, 200, 120), (240, 200, 40), (200, 30, 20)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def supply_volts(rail):
    path = os.path.join(arguments.signoff, "ir", f"{rail}.log")
    try:
        with open(path) as stream:
            match = re.search(r"Supply voltage\s*:\s*([-+\d.eE]+)", stream.read())
    except OSError as error:
        unreadable(f"{path}: {error}")
    if match is None:
        unreadable(f"no supply voltage in {path}")
    return float(match.group(1))


# Pad cells sit outside the core and are left off the map.
points = {}
for rail in RAILS:
    volts = supply_volts(rail)
    path = os.path.join(arguments.signoff, "ir", f"{rail}.voltage.csv")
    rail_points = []
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                if row["Instance"].startswith(("IO_", "u_pad_")):
                    continue
                drop_mv = abs(volts - float(row["Voltage"])) * 1000.0
                rail_points.append((float(row["X location"]), float(row["Y location"]), drop_mv))
    except (OSError, KeyError, ValueError) as error:
        unreadable(f"{path}: {error}")
    if not rail_points:
        unreadable(f"no core nodes in {path}")
    points[rail] = rail_points

x_low = min(x for rail in RAILS for x, _, _ in points[rail])
x_high = max(x for rail in RAILS for x, _, _ in points[rail])
y_low = min(y for rail in RAILS for _, y, _ in points[rail])
y_high = max(y for rail in RAILS for _, y, _ in points[rail])
low_mv = min(drop for rail in RAILS for _, _, drop in points[rail])
top_mv = max(drop for rail in RAILS for _, _, drop in points[rail])

panels = {}
for rail in RAILS:
    grid = [[None] * BINS for _ in range(BINS)]
    for x, y, drop in points[rail]:
        column = min(int((x - x_low) / (x_high - x_low) * BINS), BINS - 1)
        row = min(int((y - y_low) / (y_high - y_low) * BINS), BINS - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    panels[rail] = grid

gap = 10
panel = BINS * PIXELS_PER_BIN
bar = 12
width = 2 * panel + gap
height = panel + gap + bar
image = [[(255, 255, 255)] * width for _ in range(height)]
for index, rail in enumerate(RAILS):
    left = index * (panel + gap)
    for row in range(BINS):
        for column in range(BINS):
            value = panels[rail][row][column]
            pixel = EMPTY if value is None else colour((value - low_mv) / (top_mv - low_mv))
            for dy in range(PIXELS_PER_BIN):
                line = image[panel - 1 - (row * PIXELS_PER_BIN + dy)]
                for dx in range(PIXELS_PER_BIN):
                    line[left + column * PIXELS_PER_BIN + dx] = pixel
for column in range(width):
    for row in range(panel + gap, height):
        image[row][column] = colour(column / (width - 1))

# The PNG is written with zlib alone, since the kit's Python has no plotting
# package.
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


os.makedirs(os.path.dirname(os.path.abspath(arguments.map)), exist_ok=True)
with open(arguments.map, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))

# ==============================================================================
# Density: global figures of the sign-off run, windows over the filled GDS
# ==============================================================================

density_log = os.path.join(arguments.signoff, "drc", "density.log")
signoff_global = {}
try:
    with open(density_log) as stream:
        for name, value in re.findall(r"(\w+)\s+Density % = \s*([\d.]+)%", stream.read()):
            signoff_global[name] = float(value)
except OSError as error:
    unreadable(f"{density_log}: {error}")

try:
    with open(arguments.kit_rules) as stream:
        rules = json.load(stream)["drc_rules"]
except (OSError, ValueError, KeyError) as error:
    unreadable(f"{arguments.kit_rules}: {error}")

# Layers as the kit's density deck counts them: drawing and fill, less slits.
# The windows measure the kit's window size at half that step; only Activ and
# Metal1 to Metal5 have a window rule, the others are shown for reference.
LAYERS = [
    ("Activ",     [(1, 0), (1, 20), (1, 22)], None,     ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    ("GatPoly",   [(5, 0), (5, 22)],          None,     ("GFil_g", None),      None,                   None),
    ("Metal1",    [(8, 0), (8, 22)],          (8, 24),  ("M1_j", "M1_k"),      ("MFil_h", "MFil_k"),   "MFil_h_w"),
    ("Metal2",    [(10, 0), (10, 22)],        (10, 24), ("Mn_j", "Mn_k"),      ("MFil_h", "MFil_k"),   "MFil_h_w"),
    ("Metal3",    [(30, 0), (30, 22)],        (30, 24), ("Mn_j", "Mn_k"),      ("MFil_h", "MFil_k"),   "MFil_h_w"),
    ("Metal4",    [(50, 0), (50, 22)],        (50, 24), ("Mn_j", "Mn_k"),      ("MFil_h", "MFil_k"),   "MFil_h_w"),
    ("Metal5",    [(67, 0), (67, 22)],        (67, 24), ("Mn_j", "Mn_k"),      ("MFil_h", "MFil_k"),   "MFil_h_w"),
    ("TopMetal1", [(126, 0), (126, 22)],      (126, 24), ("TM1_c", "TM1_d"),   None,                   None),
    ("TopMetal2", [(134, 0), (134, 22)],      (134, 24), ("TM2_c", "TM2_d"),   None,                   None),
]
window_um = float(rules["MFil_h_w"])
if float(rules["AFil_g_w"]) != window_um:
    unreadable("the kit's Activ and metal windows differ in size")
step_um = window_um / 2


def rule(key):
    return None if key is None else float(rules[key]) * 100.0


def window_starts(low, high, size, step):
    starts = list(range(low, high - size + 1, step))
    if not starts:
        return [low]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def measure(layer):
    name, sources, slit, _, _, _ = layer
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # chip area as the deck takes it: prBoundary, else the seal ring's
    # boundary, else the layout's extent
    chip = top.bbox()
    for boundary in ((189, 0), (39, 4)):
        index = layout.find_layer(*boundary)
        if index is not None and not top.bbox_per_layer(index).empty():
            chip = top.bbox_per_layer(index)
            break

    store = db.DeepShapeStore()
    region = db.Region()
    for layer_number, datatype in sources:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    if slit is not None and layout.find_layer(*slit) is not None:
        region -= db.Region(top.begin_shapes_rec(layout.find_layer(*slit)), store)
    region.merge()
    total = region.area() / float(chip.area())

    size = round(window_um / dbu)
    step = round(step_um / dbu)
    xs = window_starts(chip.left, chip.right, size, step)
    ys = window_starts(chip.bottom, chip.top, size, step)
    rasters = {}
    windows = []
    for x in xs:
        for y in ys:
            origin = (chip.left + (x - chip.left) % step, chip.bottom + (y - chip.bottom) % step)
            if origin not in rasters:
                columns = (chip.right - origin[0]) // step
                rows = (chip.top - origin[1]) // step
                rasters[origin] = region.rasterize(db.Point(*origin), db.Vector(step, step), columns, rows)
            pixels = rasters[origin]
            column = (x - origin[0]) // step
            row = (y - origin[1]) // step
            covered = pixels[row][column] + pixels[row][column + 1] + pixels[row + 1][column] + pixels[row + 1][column + 1]
            windows.append((covered / float(size) ** 2, x * dbu, y * dbu))
    return name, total, windows, (chip.width() * dbu, chip.height() * dbu)


with multiprocessing.Pool(max(1, arguments.threads)) as pool:
    measured = {name: (total, windows, die) for name, total, windows, die in pool.map(measure, LAYERS)}

# ==============================================================================
# Record
# ==============================================================================


def bounds(pair):
    if pair is None:
        return "none"
    low, high = (rule(key) for key in pair)
    if high is None:
        return f"at least {low:g} %"
    return f"{low:g} to {high:g} %"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule_line = "  ".join("=" * width for width in widths)
    lines = [rule_line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule_line]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule_line)
    return "\n".join(lines)


ir_rows = []
for rail in RAILS:
    drop = drops[rail]
    scaled = drop["pct"] * SCALE
    ir_rows.append([
        rail,
        f"{drop['pct']:.3f} % ({drop['mv']:.2f} mV)",
        f"{scaled:.3f} % ({drop['mv'] * SCALE:.2f} mV)",
        f"{LIMIT_PCT:g} %",
        "met" if scaled <= LIMIT_PCT else "MISSED",
        drop["instance"],
        f"({drop['x']:.2f}, {drop['y']:.2f})",
    ])

density_rows = []
window_count = 0
for name, _, _, global_pair, window_pair, _ in LAYERS:
    total, windows, die = measured[name]
    window_count = len(windows)
    lowest = min(windows)
    highest = max(windows)
    density_rows.append([
        name,
        f"{signoff_global[name]:.2f} %" if name in signoff_global else "not reported",
        f"{total * 100:.2f} %",
        bounds(global_pair),
        f"{lowest[0] * 100:.1f} % at ({lowest[1]:.0f}, {lowest[2]:.0f})",
        f"{highest[0] * 100:.1f} % at ({highest[1]:.0f}, {highest[2]:.0f})",
        bounds(window_pair),
    ])

def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76, break_on_hyphens=False)


run_text = f"signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}"
if arguments.run:
    run_text = f"{arguments.run}; {run_text}"
gds_text = "the GDS that this run read" if gds_hash in signed_gds else "NOT the GDS that this run read"
map_name = os.path.basename(arguments.map)
peak_start = figures.get("bench_peak_start_ns")
peak_end = figures.get("bench_peak_end_ns")
peak_text = (f"from {peak_start / 1000:.1f} to {peak_end / 1000:.1f} us of the bench's workload run"
             if peak_start is not None and peak_end is not None else "of the bench's workload run")
report_lines = [f"{item.get('status', '?'):<5} {item.get('name', '')}: {item.get('text', '')}"
                for item in checks["ir"].get("items", [])]
report_lines += [f"note: {note}" for note in checks["ir"].get("notes", [])]
report_block = "\n".join(textwrap.fill(line, width=96, subsequent_indent="        ") for line in report_lines)
report_block = textwrap.indent(report_block, "   ")
title = f"Run {arguments.name}: IR drop and density"
die = measured["Metal1"][2]

opening = paragraph(f"""
This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in ``{arguments.signoff}`` ({run_text})
and the filled GDS ``{arguments.gds}`` (sha256 {gds_hash[:16]}), which is
{gds_text}.""")
ir_text = paragraph(f"""
The sign-off run solves each core rail statically on the power of the peak
window {peak_text} ({power_text or 'power not reported'}). The drop at 1.25
times that workload is the drop at the peak times 1.25, because static drop
is linear in current. The table gives both against the specification's
bound of {LIMIT_PCT:g} % per rail at 1.25 times the peak. The sign-off run's
lines were:""")
map_text = paragraph(f"""
The drop over the core is drawn below, VDD on the left and VSS on the
right, on one scale from {low_mv:.2f} mV (left end of the bar) to
{top_mv:.2f} mV (right end). Each square is the worst cell pin of
{(x_high - x_low) / BINS:.1f} x {(y_high - y_low) / BINS:.1f} um, and grey
squares hold no cell pin (the SRAMs and the keep-out).""")
density_text = paragraph(f"""
The global figures of the sign-off run come from its density deck, which
gives no window figures. The windows are therefore measured by this script
over the filled GDS, {window_um:g} x {window_um:g} um at a step of
{step_um:g} um from the die's lower left corner, with a last row and column
flush with the upper and right edges ({window_count} windows on the
{die[0]:g} x {die[1]:g} um die). Each layer is counted as the kit's deck
counts it, drawing and fill less slits, and the global figure measured here
stands beside the sign-off run's. These are figures, not a check: the kit's
deck in the sign-off run judges them. A window's place is its lower left
corner in um, and the kit has window limits for Activ and Metal1 to Metal5
only.""")

record = f""".. ============================================================================
.. {os.path.basename(arguments.record)}  IR drop and density of one sign-off run
.. ============================================================================

{"=" * len(title)}
{title}
{"=" * len(title)}

{opening}

Static IR drop
==============

{ir_text}

.. code-block:: text

{report_block}

{table(["Rail", "Peak workload", "1.25 x peak", "Bound", "Result", "Worst instance", "Place, um"], ir_rows)}

{map_text}

.. image:: {map_name}

Density
=======

{density_text}

{table(["Layer", "Global, sign-off", "Global, here", "Global limits", "Lowest window",
        "Highest window", "Window limits"], density_rows)}
"""

with open(arguments.record, "w") as stream:
    stream.write(record)
print(record)
