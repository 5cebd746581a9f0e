# ==============================================================================
# check_views.py  Hand-off views against the layout they came from
# ==============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

TOP = "nfe_chip"
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--layout", required=True, help="stage path without suffix, e.g. build/pnr/7_eco")
parser.add_argument("--signoff", required=True, help="the sign-off run's folder of the chip")
parser.add_argument("--config", required=True)
parser.add_argument("--patterns", required=True, help="the pattern generator's report.txt")
arguments = parser.parse_args()

faults = []
checked = 0


def fault(view, text):
    faults.append(view)
    print(f"{view:<32} FAIL  {text}")


def passed(view, text):
    print(f"{view:<32} ok    {text}")


def unreadable(text):
    print(f"views_check unreadable: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    with open(path, errors="replace") as stream:
        return stream.read()


# ==============================================================================
# Corners, modes and the layout's own files
# ==============================================================================

try:
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    unreadable(f"{arguments.config}: {error}")
corners = [corner["name"] for corner in config.get("corner", [])]
modes = [mode["name"] for mode in config.get("mode", [])]
if not corners or not modes:
    unreadable(f"{arguments.config} names no corner or no mode")

layout = {suffix: f"{arguments.layout}.{suffix}" for suffix in ("def", "gds", "v")}
for path in layout.values():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        unreadable(f"layout file {path} missing or empty")

report_path = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    unreadable(f"{report_path}: {error}")
signoff_inputs = report.get("inputs", {})

# ==============================================================================
# Presence
# ==============================================================================

views = {
    "gds": f"{TOP}.gds",
    "lef": f"{TOP}.lef",
    "netlist": f"{TOP}.v",
    "netlist with supplies": f"{TOP}.pg.v",
    "pin table": f"{TOP}_pins.csv",
    "scan patterns": f"{TOP}.stil",
}
for mode in modes:
    views[f"sdc {mode}"] = f"{TOP}_{mode}.sdc"
for corner in corners:
    views[f"liberty {corner}"] = f"{TOP}_{corner}.lib"
    views[f"spef {corner}"] = f"{TOP}_{corner}.spef"

present = {}
for view, name in views.items():
    path = os.path.join(arguments.views, name)
    checked += 1
    if not os.path.isfile(path):
        fault(view, f"{name} missing")
    elif os.path.getsize(path) == 0:
        fault(view, f"{name} empty")
    else:
        present[view] = path


# ==============================================================================
# Netlist ports
# ==============================================================================

def netlist_ports(path):
    text = read_text(path)
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if header is None:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def compare_ports(view, found, expected, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing or extra or turned:
        text = f"{len(found)} {what} against {len(expected)} ports"
        if missing:
            text += f"; missing {' '.join(missing[:8])}"
        if extra:
            text += f"; extra {' '.join(extra[:8])}"
        if turned:
            text += "; direction of " + " ".join(f"{name} {found[name]}/{expected[name]}" for name in turned[:8])
        fault(view, text)
        return False
    return True


ports = None
if "netlist" in present:
    ports = netlist_ports(present["netlist"])
    layout_ports = netlist_ports(layout["v"])
    if ports is None or not ports:
        fault("netlist", f"no module {TOP} with ports in {present['netlist']}")
        ports = None
    elif layout_ports is None:
        unreadable(f"no module {TOP} in {layout['v']}")
    elif compare_ports("netlist", ports, layout_ports, "ports"):
        passed("netlist", f"{len(ports)} ports, as in {layout['v']}")

if "netlist with supplies" in present and ports is not None:
    powered = netlist_ports(present["netlist with supplies"]) or {}
    supplies = set(powered) - set(ports)
    if not set(ports) <= set(powered) or supplies != SUPPLIES:
        fault("netlist with supplies",
              f"supply ports {' '.join(sorted(supplies)) or 'none'}, expected {' '.join(sorted(SUPPLIES))}")
    else:
        passed("netlist with supplies", f"{len(powered)} ports, {len(supplies)} of them supplies")

# ==============================================================================
# Pin table, one row a bond pad
# ==============================================================================

if "pin table" in present and ports is not None:
    with open(present["pin table"], newline="") as stream:
        rows = list(csv.DictReader(stream))
    signal = {}
    supply_rows = 0
    doubled = []
    for row in rows:
        name = row.get("pin", "")
        if name in SUPPLIES:
            supply_rows += 1
        elif name in signal:
            doubled.append(name)
        else:
            signal[name] = row.get("direction", "none")
    ok = compare_ports("pin table", signal, ports, "signal rows")
    if doubled:
        fault("pin table", f"pins on two pads: {' '.join(doubled[:8])}")
        ok = False
    if ok:
        passed("pin table", f"{len(rows)} bond pads, {supply_rows} of them supplies")

# ==============================================================================
# GDS, unchanged from the layout and the one that sign-off read
# ==============================================================================

if "gds" in present:
    view_hash = sha256(present["gds"])
    signed = [value for key, value in signoff_inputs.items() if key.endswith(".gds")]
    if view_hash != sha256(layout["gds"]):
        fault("gds", f"differs from {layout['gds']}")
    elif view_hash not in signed:
        fault("gds", f"is not the GDS of the sign-off run in {arguments.signoff}")
    else:
        passed("gds", f"identical to {layout['gds']} and to the sign-off run's GDS")

# ==============================================================================
# LEF
# ==============================================================================

if "lef" in present and ports is not None:
    text = read_text(present["lef"])
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.S | re.M)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", read_text(layout["def"]))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", read_text(layout["def"])[:4096])
    if macro is None:
        fault("lef", f"no MACRO {TOP}")
    elif die is None or units is None:
        unreadable(f"no DIEAREA or UNITS in {layout['def']}")
    else:
        body = macro.group(1)
        signal = {}
        supply = set()
        shapeless = []
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"USE\s+(\w+)", pin)
            direction = re.search(r"DIRECTION\s+(\w+)", pin)
            if not re.search(r"PORT\s+LAYER\s+\S+\s*;\s*(RECT|POLYGON)", pin):
                shapeless.append(name)
            if use and use.group(1) in ("POWER", "GROUND"):
                supply.add(name)
            else:
                signal[name] = direction.group(1).lower() if direction else "none"
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        scale = int(units.group(1))
        die_size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
        ok = compare_ports("lef", signal, ports, "signal pins")
        if supply != SUPPLIES:
            fault("lef", f"supply pins {' '.join(sorted(supply)) or 'none'}, expected {' '.join(sorted(SUPPLIES))}")
            ok = False
        if shapeless:
            fault("lef", f"pins without shapes: {' '.join(shapeless[:8])}")
            ok = False
        if size is None or abs(float(size.group(1)) - die_size[0]) > 0.001 or abs(float(size.group(2)) - die_size[1]) > 0.001:
            fault("lef", f"SIZE {size.group(0) if size else 'missing'} against the die {die_size[0]} x {die_size[1]} um")
            ok = False
        if "OBS" not in body:
            fault("lef", "no obstructions")
            ok = False
        if ok:
            passed("lef", f"{len(signal)} signal and {len(supply)} supply pins, {die_size[0]:g} x {die_size[1]:g} um, obstructions")

# ==============================================================================
# Liberty, one file a sign-off corner
# ==============================================================================


def corner_figures(corner):
    match = re.match(r"^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if match is None:
        return None
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return volts, celsius


for corner in corners:
    view = f"liberty {corner}"
    if view not in present or ports is None:
        continue
    text = read_text(present[view])
    expected = corner_figures(corner)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    cell = re.search(r'cell\s*\(\s*"?' + TOP + r'"?\s*\)', text)
    if expected is None:
        unreadable(f"corner name {corner} gives no voltage and temperature")
    if cell is None:
        fault(view, f"no cell {TOP}")
        continue
    found = {}
    for name, pin in re.findall(r'(?<!\w)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\n\s*\}', text[cell.start():], re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        found[name] = direction.group(1) if direction else "none"
    supply = set(re.findall(r'pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.start():]))
    ok = compare_ports(view, found, ports, "pins")
    if supply != SUPPLIES:
        fault(view, f"supply pins {' '.join(sorted(supply)) or 'none'}, expected {' '.join(sorted(SUPPLIES))}")
        ok = False
    if voltage is None or temperature is None or \
       abs(float(voltage.group(1)) - expected[0]) > 1e-6 or abs(float(temperature.group(1)) - expected[1]) > 1e-6:
        fault(view, f"written at {voltage.group(1) if voltage else '?'} V and {temperature.group(1) if temperature else '?'} C, "
                    f"the corner is {expected[0]} V and {expected[1]:g} C")
        ok = False
    if ok:
        passed(view, f"{len(found)} signal and {len(supply)} supply pins, {expected[0]} V, {expected[1]:g} C")

# ==============================================================================
# SPEF, the sign-off run's extraction of this layout
# ==============================================================================

def_hash = sha256(layout["def"])
signed_defs = [value for key, value in signoff_inputs.items() if key.endswith(".def")]
for corner in corners:
    view = f"spef {corner}"
    if view not in present:
        continue
    with open(present[view], errors="replace") as stream:
        head = stream.read(4096)
    nets = 0
    with open(present[view], errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
    if not re.search(rf'^\*DESIGN\s+"{TOP}"', head, re.M):
        fault(view, f"not a SPEF of {TOP}")
    elif def_hash not in signed_defs:
        fault(view, f"the sign-off run in {arguments.signoff} read another DEF than {layout['def']}")
    elif nets == 0:
        fault(view, "no nets")
    else:
        passed(view, f"{nets} nets, extracted by the sign-off run from {layout['def']}")

# ==============================================================================
# SDC, one a mode
# ==============================================================================

for mode in modes:
    view = f"sdc {mode}"
    if view not in present:
        continue
    clocks = re.findall(r"^create_clock\b.*-name\s+(\S+)", read_text(present[view]), re.M)
    if len(clocks) < 3:
        fault(view, f"{len(clocks)} clocks, expected core_clk, onfi_clk and host_clk")
    else:
        passed(view, f"clocks {' '.join(sorted(clocks))}")

# ==============================================================================
# Scan patterns, the generator's file for this netlist
# ==============================================================================

view = "scan patterns"
if view in present:
    figures = {}
    try:
        for line in read_text(arguments.patterns).splitlines():
            fields = line.split()
            if len(fields) >= 2:
                figures[fields[0]] = fields[1]
    except OSError as error:
        unreadable(f"{arguments.patterns}: {error}")
    with open(present[view], errors="replace") as stream:
        head = stream.readline().strip()
    if head != "STIL 1.0;":
        fault(view, f"first statement {head!r}, expected 'STIL 1.0;'")
    elif "stil_sha256" not in figures or "patterns" not in figures:
        fault(view, f"{arguments.patterns} gives no stil_sha256 or patterns line")
    elif sha256(present[view]) != figures["stil_sha256"]:
        fault(view, f"not the file that {arguments.patterns} describes")
    else:
        passed(view, f"{figures['patterns']} patterns, SHA-256 {figures['stil_sha256'][:16]}...")

# ==============================================================================
# Summary
# ==============================================================================

if faults:
    print(f"views_faults {len(faults)} in {checked} views of {arguments.views}")
    sys.exit(1)
print(f"views_faults 0 in {checked} views of {arguments.views}")
