#!/usr/bin/env python3
# ==============================================================================
# fault_crosscheck.py  Sampled stuck-at faults forced in the pattern bench
# ==============================================================================

import argparse
import csv
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_vectors  # noqa: E402

CLASSES = ("DT", "UD", "AU", "ND")

# DT faults that the sequential grading found, drawn as a group of their own
SHIFTED = "shift simulation:"
SHIFTED_GROUP = "DT shift simulation"

# header of the fault list, by field
COLUMNS = {
    "instance": "instance",
    "pin": "pin",
    "stuck": "stuck",
    "class": "class",
    "cause": "cause",
    "unit": "unit",
    "pattern": "pattern",
    "uncollapsed": "faults",
}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
VERILOG_MODELS = [
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    "tb/scan/sg13g2_slgcp_1.sv",
]


class CheckError(Exception):
    pass


# ==============================================================================
# Fault list
# ==============================================================================
def read_faults(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if header != list(COLUMNS.values()):
            raise CheckError(f"{path}: header {','.join(header)} is not the known one "
                             f"{','.join(COLUMNS.values())}")
        position = {field: header.index(name) for field, name in COLUMNS.items()}

        faults = []
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise CheckError(f"{path}:{line}: {len(row)} fields, the header has {len(header)}")
            fault = {field: row[index].strip() for field, index in position.items()}
            fault["instance"] = unescape(fault["instance"])
            if fault["stuck"] not in ("0", "1"):
                raise CheckError(f"{path}:{line}: stuck value '{row[position['stuck']]}'")
            if fault["class"] not in CLASSES:
                raise CheckError(f"{path}:{line}: class '{fault['class']}' is not one of {CLASSES}")
            pattern = fault["pattern"]
            if pattern and pattern not in ("chain", "reset") and not pattern.isdigit():
                raise CheckError(f"{path}:{line}: detecting pattern '{pattern}'")
            fault["line"] = line
            faults.append(fault)
    if not faults:
        raise CheckError(f"{path}: no faults")
    return faults


# ==============================================================================
# Cell pins
# ==============================================================================
def read_directions():
    directions = {}
    with open(LIBERTY) as handle:
        cell = pin = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)"
                                 r"|\bdirection\s*:\s*\"?(\w+)\"?", handle.read()):
            if match.group(1):
                cell = match.group(1)
                directions[cell] = {}
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                directions[cell][pin] = match.group(3)
    for path in VERILOG_MODELS:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = directions.setdefault(module, {})
            for kind, width, names in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                    body):
                for name in names.replace(",", " ").split():
                    pins[name] = kind if not width else "bus"
    return directions


# ==============================================================================
# Netlist
# ==============================================================================
def closing(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise CheckError("netlist ends inside parentheses")


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def unescape(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+nfe_chip\b", text)
    if not header:
        raise CheckError(f"{path}: no module nfe_chip")
    body_start = text.index(";", closing(text, text.index("(", header.end()))) + 1
    body_end = text.index("endmodule", body_start)
    instances = {}
    for match in INSTANCE.finditer(text, body_start, body_end):
        if match.group(1) in KEYWORDS:
            continue
        instances[unescape(match.group(2))] = (match.group(1), match.end() - 1)
    return text, body_start, instances


def connections(text, open_index):
    close = closing(text, open_index)
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text[open_index + 1:close]):
        start = open_index + 1 + match.end() - 1
        end = closing(text, start)
        pins[match.group(1)] = (start + 1, end)
    return pins


def fault_netlist(path, output, drawn, directions):
    text, body_start, instances = read_netlist(path)
    edits = []
    declarations = ["  integer fault_select = -1;",
                    '  initial if (!$value$plusargs("fault_select=%d", fault_select)) fault_select = -1;']
    by_pin = {}
    for number, fault in drawn:
        by_pin.setdefault((fault["instance"], fault["pin"]), []).append((number, fault))

    notes = {}
    for (instance, pin), faults in sorted(by_pin.items()):
        cell, open_index = instances[instance]
        pins = connections(text, open_index)
        if pin not in pins or not text[pins[pin][0]:pins[pin][1]].strip():
            if directions[cell][pin] == "input":
                raise CheckError(f"input {pin} of {instance} is not connected")
            for number, fault in faults:
                notes[number] = "output not connected"
            continue
        start, end = pins[pin]
        net = text[start:end]
        choices = "".join(f"(fault_select == {number}) ? 1'b{fault['stuck']} : " for number, fault in faults)
        if directions[cell][pin] == "input":
            edits.append((start, end, choices + (net.strip() or "1'bz") + " "))
        else:
            wire = f"fault_net_{faults[0][0]}"
            edits.append((start, end, wire))
            declarations.append(f"  wire {wire};")
            declarations.append(f"  assign {net.strip()} = {choices}{wire};")

    edits.append((body_start, body_start, "\n" + "\n".join(declarations) + "\n"))
    pieces = []
    last = len(text)
    for start, end, replacement in sorted(edits, reverse=True):
        pieces.append(text[end:last])
        pieces.append(replacement)
        last = start
    pieces.append(text[:last])
    with open(output, "w") as handle:
        handle.write("".join(reversed(pieces)))
    return notes


def injectable(fault, instances, directions):
    instance = instances.get(fault["instance"])
    if instance is None:
        return "instance not in the netlist"
    cell, open_index = instance
    kind = directions.get(cell, {}).get(fault["pin"])
    if kind is None:
        return f"{cell} has no pin {fault['pin']}"
    if kind not in ("input", "output"):
        return f"pin {fault['pin']} of {cell} is {kind}"
    return None


def shifted(fault):
    return fault["class"] == "DT" and fault["cause"].startswith(SHIFTED)


def group_of(fault):
    return SHIFTED_GROUP if shifted(fault) else fault["class"]


# ==============================================================================
# Runs
# ==============================================================================
def vector_files(stil_path, out, detecting, subset, through):
    stil = stil_vectors.read_stil(stil_path)
    statements = stil_vectors.pattern_statements(stil)
    units = stil_vectors.split_units(statements)
    files = {}

    def make(key, chain_only, first, last):
        plan, description = stil_vectors.select(units, first, last, chain_only, True)
        path = os.path.join(out, f"vectors_{key}.vec")
        count = stil_vectors.write_vectors(path, stil, statements, plan, description)
        files[key] = (path, count)

    make("chain", True, 0, None)
    make("subset", False, subset[0], subset[1])
    for pattern in sorted(detecting):
        make(f"pattern_{pattern}", False, pattern, pattern)

    # from test_setup on, as the sequential grading ran them
    for pattern in sorted(item for item in through if item != "chain"):
        make(f"through_{pattern}", False, 0, pattern)

    # the chain test's last unload is the load of pattern 0
    if "chain" in through:
        plan, description, unloaded = stil_vectors.chain_plan(units)
        if not unloaded:
            raise CheckError(f"{stil_path}: no load of pattern 0 unloads the chain test")
        path = os.path.join(out, "vectors_through_chain.vec")
        files["through_chain"] = (path, stil_vectors.write_vectors(path, stil, statements, plan, description))
    return files


# A fault that the reset pattern detects runs the pattern of domain reset.
def reset_pattern(stil_path):
    found = []
    with open(stil_path) as handle:
        for line in handle:
            match = re.search(r"\{\*\s*pattern (\d+) domain reset\s*\*\}", line)
            if match:
                found.append(int(match.group(1)))
    if len(found) != 1:
        raise CheckError(f"{stil_path} has {len(found)} patterns of domain reset, not one")
    return found[0]


def run_key(fault, reset_index):
    if fault["class"] != "DT":
        return "subset"
    if shifted(fault):
        return f"through_{fault['pattern']}"
    if fault["pattern"] == "chain":
        return "chain"
    if fault["pattern"] == "reset":
        return f"pattern_{reset_index}"
    return f"pattern_{int(fault['pattern'])}"


def main():
    parser = argparse.ArgumentParser(description="Sampled faults of the generator forced in the pattern bench")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--detected", type=int, default=100, help="DT faults drawn")
    parser.add_argument("--shifted", type=int, default=50, help="DT faults of the sequential grading drawn")
    parser.add_argument("--others", type=int, default=50, help="faults drawn of each other class")
    parser.add_argument("--subset", default="0-3", help="patterns run for faults other than DT")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        first, last = (int(value) for value in arguments.subset.split("-"))
        faults = read_faults(arguments.faults)
        directions = read_directions()
        text, body_start, instances = read_netlist(arguments.netlist)
        del text

        # draw, the shifted group last so that the other draws stay as they were
        generator = random.Random(arguments.seed)
        drawn = []
        refused = {}
        for group in CLASSES + (SHIFTED_GROUP,):
            members = [fault for fault in faults if group_of(fault) == group]
            usable = []
            for fault in members:
                reason = injectable(fault, instances, directions)
                if reason:
                    refused.setdefault(group, []).append((fault, reason))
                else:
                    usable.append(fault)
            wanted = {"DT": arguments.detected, SHIFTED_GROUP: arguments.shifted}.get(group, arguments.others)
            picked = generator.sample(usable, min(wanted, len(usable)))
            picked.sort(key=lambda fault: fault["line"])
            drawn.extend(picked)
            print(f"{'group' if group == SHIFTED_GROUP else 'class'} {group}: {len(members)} faults, "
                  f"{len(members) - len(usable)} not injectable, {len(picked)} drawn")
        missing = [fault for fault in drawn if fault["class"] == "DT" and not fault["pattern"]]
        if missing:
            raise CheckError(f"{len(missing)} drawn DT faults have no detecting pattern, the first on "
                             f"line {missing[0]['line']}")
        for fault_class, entries in refused.items():
            for fault, reason in entries[:3]:
                print(f"  not injectable {fault_class} {fault['instance']}/{fault['pin']}: {reason}")

        numbered = list(enumerate(drawn, start=1))
        reset_index = None
        if any(fault["class"] == "DT" and fault["pattern"] == "reset" for fault in drawn):
            reset_index = reset_pattern(arguments.stil)
        keys = [run_key(fault, reset_index) for fault in drawn]
        detecting = {int(key.split("_")[1]) for key in keys if key.startswith("pattern_")}
        through = {key.split("_")[1] for key in keys if key.startswith("through_")}
        through = {item if item == "chain" else int(item) for item in through}
        files = vector_files(arguments.stil, arguments.out, detecting, (first, last), through)
        netlist = os.path.join(arguments.out, "netlist_faults.v")
        notes = fault_netlist(arguments.netlist, netlist, numbered, directions)
    except (CheckError, stil_vectors.StilError, OSError, ValueError) as error:
        print(f"fault_crosscheck_failed {error}")
        return 1

    # Every vector file also runs without a fault, so that a fault run is
    # judged against a bench that passes.
    rows = [(None, key) for key in sorted(files)]
    rows += [(number, run_key(fault, reset_index)) for number, fault in numbered]
    rows_path = os.path.join(arguments.out, "rows.txt")
    with open(rows_path, "w") as handle:
        for number, key in rows:
            handle.write(f"+vectors={files[key][0]} +fault_select={-1 if number is None else number}\n")
    print(f"{len(rows)} runs of the bench, {len(files)} vector files")
    completed = subprocess.run(["tools/run_pattern_sim.sh", "--rows", rows_path, "--threads",
                                str(arguments.threads), netlist, os.path.join(arguments.out, "sim")])
    results_path = os.path.join(arguments.out, "sim", "results.txt")
    if completed.returncode != 0 or not os.path.exists(results_path):
        print("fault_crosscheck_failed the simulator wrapper failed")
        return 1
    results = {}
    with open(results_path) as handle:
        for line in handle:
            row, status, *line_text = line.split(maxsplit=2)
            results[int(row)] = (status, line_text[0].strip() if line_text else "")
    if len(results) != len(rows):
        print(f"fault_crosscheck_failed {len(results)} results for {len(rows)} runs")
        return 1

    # ==========================================================================
    # Table
    # ==========================================================================
    problems = 0
    void = set()
    for row, (number, key) in enumerate(rows):
        if number is None and results[row][0] != "PASS":
            print(f"fault_crosscheck_failed the bench does not pass {key} without a fault: {results[row][1]}")
            void.add(key)
            problems += 1

    table = os.path.join(arguments.out, "crosscheck.csv")
    counts = {}
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["fault", "instance", "pin", "stuck", "class", "cause", "unit", "pattern", "group", "run",
                         "expected", "seen", "agree", "bench", "note"])
        offset = len(files)
        for number, fault in numbered:
            key = run_key(fault, reset_index)
            status, line_text = results[offset + number - 1]
            seen = {"PASS": "pass", "FAIL": "fail"}.get(status, "no result")
            expected = {"DT": "fail", "UD": "pass"}.get(fault["class"], "recorded")

            # the sequential grading claims a definite 0 or 1 against the expected bit
            if shifted(fault):
                expected = "mismatch"
                if seen == "fail" and re.search(r"\b[1-9][0-9]* mismatches", line_text):
                    seen = "mismatch"
            if seen == "no result":
                agree = "no"
            elif key in void:
                agree = "void"
            elif expected == "recorded":
                agree = "-"
            else:
                agree = "yes" if seen == expected else "no"
            if agree == "no" and (fault["class"] in ("DT", "UD") or seen == "no result"):
                problems += 1
            outcome = "void" if agree == "void" else seen
            counts[(fault["class"], outcome)] = counts.get((fault["class"], outcome), 0) + 1
            if shifted(fault):
                counts[(SHIFTED_GROUP, outcome)] = counts.get((SHIFTED_GROUP, outcome), 0) + 1
            writer.writerow([number, fault["instance"], fault["pin"], fault["stuck"], fault["class"],
                             fault["cause"], fault["unit"], fault["pattern"], group_of(fault), key, expected, seen,
                             agree, line_text, notes.get(number, "")])
            if agree == "no":
                print(f"disagree: fault {number} {fault['instance']}/{fault['pin']} stuck-at {fault['stuck']} "
                      f"{fault['class']} pattern '{fault['pattern']}': expected {expected}, seen {seen} "
                      f"{notes.get(number, '')}")

    print(f"table {table}")
    if void:
        print(f"{sum(1 for number, fault in numbered if run_key(fault, reset_index) in void)} faults ran on "
              f"vectors that fail without a fault ({', '.join(sorted(void))}), so their outcome is void")
    for group in CLASSES + (SHIFTED_GROUP,):
        seen = ", ".join(f"{value} {counts[(group, value)]}"
                         for value in ("pass", "fail", "mismatch", "no result", "void") if (group, value) in counts)
        if seen:
            print(f"{'group' if group == SHIFTED_GROUP else 'class'} {group}: {seen}")
    if problems:
        print(f"FAULT SAMPLE FAIL {problems} disagreements or failed runs")
        return 1
    print(f"FAULT SAMPLE PASS {len(numbered)} faults, seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
