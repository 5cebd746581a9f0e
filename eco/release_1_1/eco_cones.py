#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py  Changed cones of a new netlist, mapped onto spare cells
# ==============================================================================
"""Compare the routed netlist of a release with the netlist synthesized from
changed RTL, find the register and macro inputs whose logic differs, and map
the new logic onto the release's tied-off spare cells.

Usage: eco_cones.py OLD.v OLD.def CELL.lef NEW.v PATCH_OUT REPORT_OUT CELL_LIBERTY [LIBERTY ...]

The first Liberty file gives the cell functions, the others pin directions.
"""

import itertools
import random
import re
import sys
from collections import defaultdict

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
SPARE_REACH_UM = 150.0
SPARE_KINDS = {
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_2",
    "nor2": "sg13g2_nor2_2",
    "a21oi": "sg13g2_a21oi_1",
    "mux2": "sg13g2_mux2_1",
}


# ==============================================================================
# Cell functions
# ==============================================================================

def read_liberty(path):
    """Output functions of combinational cells, and the pins of every cell."""
    functions = {}
    pins = defaultdict(dict)
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                pins[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"IQ|int_", text):
                    continue
                functions[(cell, pin)] = text
    return functions, pins


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


# ==============================================================================
# Netlists
# ==============================================================================

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in re.split(r";", body):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "module")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
                if match:
                    self.assigns.append((clean(match.group(1)), clean(match.group(2))))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                continue
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", connections):
                if net:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def matchable(name):
    """Instances named after the RTL keep their names through synthesis and
    layout; numbered gates and repair buffers do not."""
    return name.startswith("u_") and not re.search(r"(rebuffer|split|clone|place\d|hold\d)", name)


# ==============================================================================
# Simulation by random patterns
# ==============================================================================

class Model:
    """One netlist as nets driven by combinational cells or by cut points."""

    def __init__(self, netlist, functions, pins, constants):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.cut_points = {}
        self.compare_points = {}
        self.constants = constants
        combinational = {master for master, outputs in pins.items()
                         if outputs and all((master, pin) in functions
                                            for pin, direction in outputs.items() if direction == "output")}
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                direction = pins.get(master, {}).get(pin)
                if direction == "output":
                    if (master, pin) in functions:
                        self.driver[net] = (name, master, pin)
                    else:
                        self.cut_points[net] = f"{name}/{pin}"
                elif direction in ("input", "inout") or direction is None:
                    self.loads[net].append((name, pin))
                    if master not in combinational:
                        self.compare_points[f"{name}/{pin}"] = net
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source, None)
        self.functions = {key: compile_function(text) for key, text in functions.items()}
        self.values = {}

    def value(self, net, seeds, overrides=None):
        if overrides and net in overrides:
            return overrides[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values or (overrides and top in overrides):
                stack.pop()
                continue
            result, missing = self.evaluate(top, seeds, overrides)
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net, seeds, overrides):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net in self.cut_points:
            return seeds(self.cut_points[net]), []
        if net not in self.driver:
            return seeds("net:" + net), []
        name, master, pin = self.driver[net]
        if name == "=":
            source = master
            known = self.lookup(source, overrides)
            return (known, []) if known is not None else (None, [source])
        names, code = self.functions[(master, pin)]
        connections = self.netlist.cells[name][1]
        inputs = {}
        missing = []
        for input_pin in names:
            source = connections.get(input_pin)
            if source is None:
                inputs[input_pin] = 0
                continue
            known = self.lookup(source, overrides)
            if known is None:
                missing.append(source)
            else:
                inputs[input_pin] = known
        if missing:
            return None, missing
        return eval(code, {}, inputs) & MASK, []

    def lookup(self, net, overrides):
        if overrides and net in overrides:
            return overrides[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return self.values.get(net)

    def cone(self, net):
        """Nets and cut points in the combinational fan-in of a net."""
        seen = set()
        cuts = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in self.cut_points or top not in self.driver:
                cuts.add(top)
                continue
            name, master, pin = self.driver[top]
            if name == "=":
                stack.append(master)
                continue
            for input_pin in self.functions[(master, pin)][0]:
                source = self.netlist.cells[name][1].get(input_pin)
                if source:
                    stack.append(source)
        return seen, cuts


def make_seeds(constants):
    cache = {}

    def seeds(key):
        if key in constants:
            return MASK if constants[key] else 0
        if key not in cache:
            cache[key] = random.Random(key).getrandbits(PATTERNS)
        return cache[key]
    return seeds


# ==============================================================================
# Layout data of the release
# ==============================================================================

def read_def(path):
    places = {}
    masters = {}
    upper_nets = set()
    units = 1000
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net and re.search(r"\b(Metal5|TopMetal\d|Via4\w*|TopVia\d\w*)\b", line):
                    upper_nets.add(net)
    return places, masters, upper_nets


def read_sizes(path):
    """Width, height and class of every macro of a LEF file."""
    sizes = {}
    macro = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                kind = None
            elif macro and words[:1] == ["CLASS"]:
                kind = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]), kind)
    return sizes


# ==============================================================================
# Mapping onto one spare group
# ==============================================================================

def spare_gate(kind, inputs):
    a = inputs
    if kind == "inv":
        return [(~a[0]) & TT_MASK]
    if kind == "buf":
        return [a[0]]
    if kind == "nand2":
        return [(~(a[0] & a[1])) & TT_MASK]
    if kind == "nor2":
        return [(~(a[0] | a[1])) & TT_MASK]
    if kind == "a21oi":
        return [(~((a[0] & a[1]) | a[2])) & TT_MASK]
    if kind == "mux2":
        return [(a[0] & ~a[2] | a[1] & a[2]) & TT_MASK]
    raise ValueError(kind)


SPARE_PINS = {
    "inv": (["A"], "Y"),
    "buf": (["A"], "X"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "mux2": (["A0", "A1", "S"], "X"),
}
TT_MASK = 0
REPORT = []


def map_group(input_tables, targets, kinds):
    """Fewest cells of one group, with the group's tie-low net as a free
    constant, that give every target truth table. Iterative deepening over
    the number of cells; a cell whose output is neither a target nor new is
    never tried, and only as many intermediate cells as the depth leaves."""
    wanted = set(targets.values())
    start = [("low", 0)] + list(input_tables.items())
    for depth in range(len(wanted), len(kinds) + 1):
        found = deepen(start, kinds, wanted, depth, [], set())
        if found is not None:
            return found
    return None


def deepen(signals, kinds, wanted, depth, built, seen):
    tables = {table for _, table in signals}
    missing = wanted - tables
    if not missing:
        return built
    if depth < len(missing):
        return None
    key = (frozenset(tables), tuple(sorted(kind for kind, _, _ in built)))
    if key in seen:
        return None
    seen.add(key)
    spare_intermediates = depth - len(missing)
    used = {kind for kind, _, _ in built}
    for kind in kinds:
        if kind in used:
            continue
        width = len(SPARE_PINS[kind][0])
        tried = set()
        for choice in itertools.product(range(len(signals)), repeat=width):
            table = spare_gate(kind, [signals[index][1] for index in choice])[0]
            if table in tables or table in tried:
                continue
            tried.add(table)
            if table not in missing and spare_intermediates == 0:
                continue
            result = deepen(signals + [(kind, table)], kinds, wanted, depth - 1,
                            built + [(kind, [signals[index][0] for index in choice], table)], seen)
            if result is not None:
                return result
    return None


# ==============================================================================
# Main
# ==============================================================================

def main():
    global TT_MASK
    if len(sys.argv) < 8:
        raise SystemExit(__doc__)
    old_path, def_path, lef_path, new_path, patch_path, report_path = sys.argv[1:7]
    functions, pins = read_liberty(sys.argv[7])
    for path in sys.argv[8:]:
        _, more = read_liberty(path)
        for master, directions in more.items():
            pins.setdefault(master, {}).update(directions)
    old = Netlist(old_path)
    new = Netlist(new_path)
    report = REPORT

    # Functional mode: scan and test inputs held low, so that the chains the
    # layout stitched do not show as changes
    constants = {"u_pad_scan_en/p2c": 0, "u_pad_test_mode/p2c": 0}
    old_model = Model(old, functions, pins, constants)
    new_model = Model(new, functions, pins, constants)
    seeds = make_seeds(constants)

    def compared(point):
        pin = point.split("/")[-1]
        return pin not in ("CLK", "SCD", "SCE", "GATE") and "clk" not in pin.lower()

    # --------------------------------------------------------------------------
    # Changed register and macro inputs
    # --------------------------------------------------------------------------
    common = sorted(point for point in set(old_model.compare_points) & set(new_model.compare_points)
                    if compared(point))
    changed = [point for point in common
               if old_model.value(old_model.compare_points[point], seeds)
               != new_model.value(new_model.compare_points[point], seeds)]
    only_new = sorted(point for point in new_model.compare_points
                      if compared(point) and point not in old_model.compare_points)
    report.append(f"register and macro inputs: {len(common)} in both netlists, {len(changed)} changed, "
                  f"{len(only_new)} only in the new netlist")
    for point in only_new:
        report.append(f"  only in the new netlist: {point}")
    for point in changed:
        report.append(f"  changed: {point}")
    if not changed:
        raise SystemExit("eco_cones: no changed cone found")
    if only_new:
        raise SystemExit("eco_cones: the new netlist has registers or macros that the release lacks")

    # --------------------------------------------------------------------------
    # Inputs mended by the complement of one source of the release
    # --------------------------------------------------------------------------
    def trial(model, net, overrides):
        saved = model.values
        model.values = {}
        result = model.value(net, seeds, overrides)
        model.values = saved
        return result

    # Single sources first; an input that reads several of them (both
    # targets' holds, say) then tries every set of the sources found so
    complements = defaultdict(list)
    rebuilt = []
    unfixed = []
    for point in changed:
        net = old_model.compare_points[point]
        target = new_model.value(new_model.compare_points[point], seeds)
        fixed = None
        for cut in sorted(old_model.cone(net)[1]):
            flipped = (~old_model.value(cut, seeds)) & MASK
            if trial(old_model, net, {cut: flipped}) == target:
                fixed = cut
                break
        if fixed is not None:
            complements[fixed].append(point)
        else:
            unfixed.append(point)
    found = sorted(complements)
    for point in unfixed:
        net = old_model.compare_points[point]
        target = new_model.value(new_model.compare_points[point], seeds)
        cuts = [cut for cut in found if cut in old_model.cone(net)[1]]
        fixed = None
        for size in range(2, len(cuts) + 1):
            for subset in itertools.combinations(cuts, size):
                overrides = {cut: (~old_model.value(cut, seeds)) & MASK for cut in subset}
                if trial(old_model, net, overrides) == target:
                    fixed = subset
                    break
            if fixed:
                break
        if fixed:
            for cut in fixed:
                complements[cut].append(point)
        else:
            rebuilt.append(point)

    # --------------------------------------------------------------------------
    # Sources of the new logic: outputs of instances with the same RTL name
    # in both netlists
    # --------------------------------------------------------------------------
    def named_sources(model, net):
        seen = set()
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in model.cut_points:
                found.add(model.cut_points[top])
                continue
            if top not in model.driver:
                raise SystemExit(f"eco_cones: undriven net {top} in the new netlist")
            name, master, pin = model.driver[top]
            if name == "=":
                stack.append(master)
                continue
            if matchable(name) and name in old.cells:
                found.add(f"{name}/{pin}")
                continue
            for input_pin in model.functions[(master, pin)][0]:
                source = model.netlist.cells[name][1].get(input_pin)
                if source:
                    stack.append(source)
        return found

    def register_of(point):
        return point.split("/")[0]

    def unit_of(instance):
        return instance.rsplit(".", 1)[0]

    # Each changed unit gets a group of its own
    units = defaultdict(lambda: {"rebuilt": [], "complements": defaultdict(list), "sources": set()})
    for point in rebuilt:
        unit = units[unit_of(register_of(point))]
        unit["rebuilt"].append(point)
        unit["sources"] |= named_sources(new_model, new_model.compare_points[point])
    for cut, points in complements.items():
        source = old_model.cut_points.get(cut)
        if source is None:
            raise SystemExit(f"eco_cones: {cut} is not a register or macro output")
        unit = units[unit_of(source.split("/")[0])]
        unit["complements"][source] = points
        unit["sources"].add(source)

    places, def_masters, upper_nets = read_def(def_path)
    sizes = read_sizes(lef_path)
    groups = defaultdict(dict)
    outlines = {}
    for name, master in def_masters.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if not match:
            continue
        number = int(match.group(1))
        if match.group(2) in SPARE_KINDS:
            groups[number][match.group(2)] = name
        x, y = places[name]
        width, height, _ = sizes[master]
        x0, y0, x1, y1 = outlines.get(number, (x, y, x + width, y + height))
        outlines[number] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
    group_places = {number: ((x0 + x1) / 2, (y0 + y1) / 2) for number, (x0, y0, x1, y1) in outlines.items()}

    # Groups within reach of every logic instance, measured as the spare
    # check does: Manhattan, from the instance's centre to the group outline
    cover = []
    for name, master in def_masters.items():
        if name.startswith("spare_") or re.search(r"fill|decap", master):
            continue
        if master not in sizes or sizes[master][2] != "CORE":
            continue
        width, height, _ = sizes[master]
        x = places[name][0] + width / 2
        y = places[name][1] + height / 2
        near = frozenset(number for number, (x0, y0, x1, y1) in outlines.items()
                         if max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) <= SPARE_REACH_UM)
        cover.append(near)
    taken = set()

    def uncovered_without(numbers):
        return sum(1 for near in cover if near and near <= numbers)

    lines = [f"# generated by flow/eco_cones.py from {new_path}"]
    for unit_name in sorted(units):
        unit = units[unit_name]
        sources = sorted(unit["sources"])
        report.append(f"unit {unit_name}: {len(unit['rebuilt'])} inputs rebuilt, "
                      f"{sum(len(p) for p in unit['complements'].values())} inputs mended by a complement, "
                      f"{len(sources)} sources")
        for point in unit["rebuilt"]:
            report.append(f"  rebuilt: {point}")
        for source, points in unit["complements"].items():
            report.append(f"  complement of {source} for {len(points)} inputs")
        if len(sources) > 4:
            raise SystemExit(f"eco_cones: {len(sources)} sources in {unit_name}, more than one group takes")
        for source in sources:
            report.append(f"  source {source}")
        TT_MASK = (1 << (1 << len(sources))) - 1
        input_tables = {}
        for index, source in enumerate(sources):
            input_tables[source] = sum(1 << row for row in range(1 << len(sources)) if row >> index & 1)

        # truth tables of the new logic over the sources, test_mode free
        new_nets = {source: new.cells[source.split("/")[0]][1][source.split("/")[1]] for source in sources}
        targets = {}
        for point in unit["rebuilt"]:
            table = 0
            for row in range(1 << len(sources)):
                overrides = {new_nets[source]: (MASK if row >> index & 1 else 0)
                             for index, source in enumerate(sources)}
                saved = new_model.values
                new_model.values = {}
                value = new_model.value(new_model.compare_points[point], make_seeds({}), overrides)
                new_model.values = saved
                if value not in (0, MASK):
                    raise SystemExit(f"eco_cones: {point} depends on more than {sources}")
                table |= (1 << row) if value else 0
            targets[point] = table
        for source in unit["complements"]:
            targets["not " + source] = (~input_tables[source]) & TT_MASK

        circuit = map_group(input_tables, targets, list(SPARE_KINDS))
        if circuit is None:
            raise SystemExit(f"eco_cones: the new logic of {unit_name} does not fit one spare group")

        # nearest group that leaves every logic instance another group in reach
        served = [register_of(point) for point in unit["rebuilt"]] + \
                 [source.split("/")[0] for source in unit["complements"]]
        centre = (sum(places[name][0] for name in served) / len(served),
                  sum(places[name][1] for name in served) / len(served))
        ranked = sorted((number for number in group_places if number not in taken),
                        key=lambda number: (group_places[number][0] - centre[0]) ** 2
                        + (group_places[number][1] - centre[1]) ** 2)
        chosen = None
        for number in ranked[:10]:
            distance = ((group_places[number][0] - centre[0]) ** 2
                        + (group_places[number][1] - centre[1]) ** 2) ** 0.5
            lost = uncovered_without(taken | {number})
            report.append(f"  group {number}: {distance:.0f} um from its registers, "
                          f"{lost} logic instances left without an unused group in reach")
            if distance <= SPARE_REACH_UM and lost == 0:
                chosen = number
                break
        if chosen is None:
            raise SystemExit(f"eco_cones: no spare group for {unit_name} keeps every instance covered")
        taken.add(chosen)
        group_place = group_places[chosen]

        # the source's own net or a buffer copy of it, nearest to the group,
        # without wires on Metal5 or above, which the change leaves alone
        def carrier(source):
            instance, pin = source.split("/")
            copies = [old.cells[instance][1][pin]]
            index = 0
            while index < len(copies):
                for load, load_pin in old_model.loads.get(copies[index], []):
                    if re.match(r"sg13g2_buf_\d+$", old.cells[load][0]):
                        output = old.cells[load][1].get("X")
                        if output and output not in copies:
                            copies.append(output)
                index += 1

            def distance(net):
                ends = [places[name] for name, _ in old_model.loads.get(net, []) if name in places]
                driver = old_model.driver.get(net)
                owner = driver[0] if driver else old_model.cut_points.get(net, "/").split("/")[0]
                if owner in places:
                    ends.append(places[owner])
                return min(((x - group_place[0]) ** 2 + (y - group_place[1]) ** 2) ** 0.5 for x, y in ends)
            usable = [net for net in copies if net not in upper_nets] or copies
            return min(usable, key=distance)

        net_by_table = {0: f"spare_{chosen}_low"}
        name_net = {"low": f"spare_{chosen}_low"}
        for source in sources:
            name_net[source] = carrier(source)
            net_by_table[input_tables[source]] = name_net[source]
            report.append(f"  source {source}: net {name_net[source]}")
        lines.append(f"group {chosen} {unit_name}")
        for kind, input_names, table in circuit:
            instance = groups[chosen][kind]
            input_pins, output_pin = SPARE_PINS[kind]
            output_net = f"eco_{instance}"
            connected = [name_net[name] for name in input_names]
            for pin, net in zip(input_pins, connected):
                lines.append(f"connect {instance} {pin} {net}")
            lines.append(f"connect {instance} {output_pin} {output_net}")
            name_net[kind] = output_net
            net_by_table[table] = output_net
            report.append(f"  spare {instance} ({SPARE_KINDS[kind]}): "
                          + ", ".join(f"{pin}={net}" for pin, net in zip(input_pins, connected))
                          + f" -> {output_pin}={output_net}")
        for point in unit["rebuilt"]:
            instance, pin = point.split("/")
            lines.append(f"connect {instance} {pin} {net_by_table[targets[point]]}")
        for source, points in unit["complements"].items():
            inverted = net_by_table[targets["not " + source]]
            source_net = old.cells[source.split("/")[0]][1][source.split("/")[1]]
            cones = [old_model.cone(old_model.compare_points[point])[0] for point in points]
            for load, pin in old_model.loads[source_net]:
                outputs = [net for net in old.cells[load][1].values() if old_model.driver.get(net, (None,))[0] == load]
                if any(output in cone for output in outputs for cone in cones):
                    lines.append(f"connect {load} {pin} {inverted}")

    # Nets that the patch touches, and those of them with wires on Metal5 or
    # above, which the layout stage must not route again
    touched = set()
    for line in lines:
        words = line.split()
        if words and words[0] == "connect":
            instance, pin, net = words[1:4]
            touched.add(net)
            if pin in old.cells[instance][1]:
                touched.add(old.cells[instance][1][pin])
    for net in sorted(touched & upper_nets):
        lines.insert(1, f"upper {net}")
        report.append(f"touched net with wires on Metal5 or above: {net}")

    # --------------------------------------------------------------------------
    # Check: the patched release against the new netlist
    # --------------------------------------------------------------------------
    patched = apply_patch(old, lines)
    patched_model = Model(patched, functions, pins, constants)
    mismatches = [point for point in common
                  if patched_model.value(patched_model.compare_points[point], seeds)
                  != new_model.value(new_model.compare_points[point], seeds)]
    for point in mismatches:
        report.append(f"  still different after the patch: {point}")
    report.append(f"patched release against the new netlist: {len(mismatches)} of {len(common)} inputs "
                  f"differ in {PATTERNS} random functional-mode patterns")

    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if mismatches:
        raise SystemExit("eco_cones: the patch does not give the new netlist's logic")


def load_feeds(model, load, net):
    seen, _ = model.cone(net)
    outputs = [n for p, n in model.netlist.cells[load][1].items() if model.driver.get(n, (None,))[0] == load]
    return any(output in seen for output in outputs)


def apply_patch(netlist, lines):
    patched = Netlist.__new__(Netlist)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    patched.assigns = list(netlist.assigns)
    for line in lines:
        words = line.split()
        if words and words[0] == "connect":
            instance, pin, net = words[1:4]
            patched.cells[instance][1][pin] = net
    return patched


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        print("\n".join(REPORT))
        raise
