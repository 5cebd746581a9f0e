#!/usr/bin/env python3
# ==============================================================================
# sequence.py  Fault grading by sequential simulation of the test
# ==============================================================================

import argparse
import csv
import ctypes
import pathlib
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "scripts"))

import chains                                                    # noqa: E402
from netlist import BUF                                          # noqa: E402

SET, EDGE, STROBE, SETTLE = range(4)
SETUP, CHAIN = -2, -1
UNKNOWN = 2
SHOWN = 10

# detected faults are dropped and the rest repacked every CHUNK vectors
CHUNK = 256

CHAIN_CAUSE = "shift simulation: chain test"
CAPTURE_CAUSE = "shift simulation: capture"
UNLOAD_CAUSE = "shift simulation: pattern unload"

INT_P = ctypes.POINTER(ctypes.c_int)


class SequenceError(Exception):
    pass


def pointer(array):
    return array.ctypes.data_as(INT_P)


def int_array(values):
    return np.ascontiguousarray(np.asarray(values, dtype=np.int32))


# ==============================================================================
# Evaluated part of the model
# ==============================================================================

class Circuit:
    """Fan-in of the flops' next states, the RESET_B pins, the clock gate enables
    and the compared outputs, in an order of evaluation. The generator's time-frame
    copies lie outside it. A buffer that is not in keep (the fault sites) is
    replaced by its source, which halves the nodes."""

    def __init__(self, model, keep=()):
        keep = set(keep)
        self.model = model
        self.alias = {}
        flops = model.flops
        self.next_nodes = [flop.get("final_at_edge", flop["final"]) if flop["falling"] else flop["final"]
                           for flop in flops]
        roots = [flop["q"] for flop in flops] + self.next_nodes + [flop["pins"]["RESET_B"] for flop in flops]
        roots += [gate["enable"] for gate in model.gates]
        roots += [node for _, node in model.outputs] + [observe for _, observe, _, _, _ in model.bidirs]
        roots = [self.source(node, keep) for node in roots]

        # levels, and the nodes in depth-first order after the inputs, which
        # keeps each cone together in memory for the sweeps
        fanins = {}
        level = {}
        order = []
        for root in roots:
            stack = [root]
            while stack:
                node = stack[-1]
                if node in level:
                    stack.pop()
                    continue
                if node not in fanins:
                    fanins[node] = [self.source(source, keep) for source in model.fanins[node]]
                waiting = [source for source in fanins[node] if source not in level]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                level[node] = 1 + max((level[source] for source in fanins[node]), default=-1)
                order.append(node)
        nodes = sorted(node for node in order if level[node] == 0) + [node for node in order if level[node]]
        self.index = np.full(len(model.types), -1, dtype=np.int64)
        self.index[np.array(nodes)] = np.arange(len(nodes))
        self.count = len(nodes)
        self.kinds = int_array([model.types[node] for node in nodes])
        self.levels = int_array([level[node] for node in nodes])
        starts = [0]
        flat = []
        for node in nodes:
            flat.extend(int(self.index[source]) for source in fanins[node])
            starts.append(len(flat))
        self.fanin_start = int_array(starts)
        self.fanin = int_array(flat or [0])

        # flop groups: rising and falling edge of each clock pin
        clock_of = {domain: clock for clock, domain in chains.DOMAINS.items()}
        self.clocks = list(chains.CLOCK_PINS)
        self.q = int_array([self.node(flop["q"]) for flop in flops])
        self.next = int_array([self.node(node) for node in self.next_nodes])
        self.reset = int_array([self.node(flop["pins"]["RESET_B"]) for flop in flops])
        self.group = int_array([2 * self.clocks.index(clock_of[flop["domain"]]) + int(flop["falling"])
                                for flop in flops])

    def source(self, node, keep=()):
        chain = []
        while node not in self.alias and self.model.types[node] == BUF and node not in keep:
            chain.append(node)
            node = self.model.fanins[node][0]
        node = self.alias.get(node, node)
        for item in chain:
            self.alias[item] = node
        return node

    def node(self, model_node):
        """Index of a model node, -1 where it is outside the evaluated logic."""
        if model_node is None:
            return -1
        return int(self.index[self.alias.get(model_node, model_node)])


def clock_network(model):
    """Clock pins of flops and clock gates and every node on their paths to a clock pad."""
    gate_of_and = {gate["clock"]: index for index, gate in enumerate(model.gates)}
    nodes = set()
    for item in model.flops + model.gates:
        pin = item["pins"]["CLK"]
        _, _, _, path = chains.trace_clock(model, pin, gate_of_and)
        nodes.add(pin)
        nodes.update(path)
    return nodes


# ==============================================================================
# Vector file
# ==============================================================================

def read_vectors(path):
    """Pins as (name, direction, drive, rise, fall, strobe) and vectors as (tag, drive, expect)."""
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != "vectors" or header[2] != "period" or header[4] != "pins":
            raise SequenceError(f"{path}: no header line")
        count, pin_count = int(header[1]), int(header[5])
        pins = []
        for _ in range(pin_count):
            fields = handle.readline().split()
            if len(fields) != 7 or fields[0] != "pin":
                raise SequenceError(f"{path}: pin line {len(pins)} unreadable")
            pins.append((fields[1], fields[2]) + tuple(int(value) for value in fields[3:]))
        vectors = []
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "end":
                if len(fields) != 2 or int(fields[1]) != count or len(vectors) != count:
                    raise SequenceError(f"{path}: end line does not match {len(vectors)} vectors read")
                return pins, vectors
            if len(fields) != 4 or fields[0] != "v" or len(fields[2]) != pin_count or len(fields[3]) != pin_count:
                raise SequenceError(f"{path}: vector {len(vectors)} unreadable")
            vectors.append((int(fields[1]), fields[2], fields[3]))
    raise SequenceError(f"{path}: no end line")


def unit_name(tag):
    return {SETUP: "test setup", CHAIN: "chain test"}.get(tag, f"pattern {tag}")


class Program:
    """Steps of the test: inputs set, clock edges taken by their flops, outputs strobed.

    A flop takes its next state from the values just before its clock edge. In
    each event time of a vector the edges come first, then the new pin values
    and the settled logic, then the strobes."""

    def __init__(self, model, circuit, path):
        pins, vectors = read_vectors(path)
        self.pins = pins
        self.vectors = vectors
        self.kind = []
        self.node = []
        self.value = []
        self.where = []
        self.units = []
        self.starts = []
        self.compares = 0

        # pin roles
        outputs = dict(model.outputs)
        observe = {port: node for port, node, _, _, _ in model.bidirs}
        role = []
        for name, direction, drive, rise, fall, strobe in pins:
            if direction == "in":
                if name not in model.inputs:
                    raise SequenceError(f"{path}: input {name} is not in the netlist")
                role.append((circuit.node(model.inputs[name]),))
            elif direction == "inout":
                if name not in observe:
                    raise SequenceError(f"{path}: {name} is not a bidirectional pad of the netlist")
                role.append((circuit.node(model.inputs[f"{name}:drive"]),
                             circuit.node(model.inputs[f"{name}:value"]), circuit.node(observe[name])))
            elif direction == "out":
                if name not in outputs:
                    raise SequenceError(f"{path}: output {name} is not in the netlist")
                role.append((circuit.node(outputs[name]),))
            else:
                raise SequenceError(f"{path}: pin {name} has direction {direction}")
            if rise >= 0 and name not in circuit.clocks:
                raise SequenceError(f"{path}: {name} pulses but clocks no flop")
        names = [pin[0] for pin in pins]
        for name in ("onfi_clk", "scan_en"):
            if name not in names:
                raise SequenceError(f"{path}: no pin {name}")
        onfi_clock = names.index("onfi_clk")
        scan_enable = names.index("scan_en")
        blind = circuit.node(model.inputs["dq_blind"])
        clock_index = {k: circuit.clocks.index(name) for k, name in enumerate(names) if name in circuit.clocks}

        level = [None] * len(pins)
        blind_value = None
        previous = None
        for number, (tag, drive, expect) in enumerate(vectors):
            self.starts.append(len(self.kind))
            if previous == SETUP and tag == CHAIN:
                self.units[-1] = (self.units[-1][0], tag)
            elif tag != previous:
                self.units.append((len(self.kind), tag))
            previous = tag

            # DQ read-back is unknown in a vector that pulses onfi_clk
            pulsed = 1 if drive[onfi_clock] == "P" else 0
            if pulsed != blind_value:
                self.set(blind, pulsed)
                blind_value = pulsed

            events = {}
            for k, character in enumerate(drive):
                name, direction, drive_time, rise, fall, strobe = pins[k]
                if character == ".":
                    continue
                if character == "P":
                    if rise < 0 or direction != "in":
                        raise SequenceError(f"vector {number}: {name} cannot pulse")
                    events.setdefault(rise, []).append((k, "1"))
                    events.setdefault(fall, []).append((k, "0"))
                elif character in "01Z":
                    if drive_time < 0 or direction == "out" or (character == "Z" and direction != "inout"):
                        raise SequenceError(f"vector {number}: {name} cannot take drive {character}")
                    events.setdefault(drive_time, []).append((k, character))
                else:
                    raise SequenceError(f"vector {number}: {name} has drive code {character}")
            for k, character in enumerate(expect):
                if character in "LH":
                    if pins[k][5] < 0 or pins[k][1] == "in":
                        raise SequenceError(f"vector {number}: {pins[k][0]} cannot be strobed")
                    events.setdefault(pins[k][5], []).append((k, character))
                elif character != "X":
                    raise SequenceError(f"vector {number}: {pins[k][0]} has expect code {character}")

            for time_ps in sorted(events):
                changes = [(k, value) for k, value in events[time_ps] if value in "01Z" and value != level[k]]
                groups = 0
                for k, value in changes:
                    if k in clock_index and level[k] in ("0", "1"):
                        groups |= 1 << (2 * clock_index[k] + (0 if value == "1" else 1))
                if groups:
                    racing = [pins[k][0] for k, value in changes if k not in clock_index]
                    if racing:
                        raise SequenceError(f"vector {number}: {', '.join(racing)} change at a clock edge "
                                            f"({time_ps} ps)")
                    self.step(EDGE, -1, groups)
                for k, value in changes:
                    level[k] = value
                    if pins[k][1] == "inout":
                        driven = value != "Z"
                        self.set(role[k][0], int(driven))
                        self.set(role[k][1], int(value) if driven else UNKNOWN)
                    else:
                        self.set(role[k][0], int(value))

                # the clears are level-sensitive, so a pulse between two edges still counts
                if changes:
                    self.step(SETTLE, -1, 0)
                for k, value in events[time_ps]:
                    if value in "LH":
                        self.compares += 1
                        self.step(STROBE, role[k][-1], int(value == "H"), (number, k, level[scan_enable]))
        self.units.append((len(self.kind), None))

    def set(self, node, value):
        if node >= 0:
            self.step(SET, node, value)

    def step(self, kind, node, value, where=None):
        self.kind.append(kind)
        self.node.append(node)
        self.value.append(value)
        self.where.append(where)

    def describe(self, step):
        number, k, _ = self.where[step]
        return f"vector {number} ({unit_name(self.vectors[number][0])}) pin {self.pins[k][0]}"

    def span(self):
        last = max(tag for tag, _, _ in self.vectors)
        return "the chain test" if last < 0 else f"the chain test and patterns 0 to {last}"


# ==============================================================================
# Compiled simulator
# ==============================================================================

class Simulator:
    def __init__(self, library_path, circuit, threads):
        library = ctypes.CDLL(str(library_path))
        library.sequence_create.restype = ctypes.c_void_p
        library.sequence_create.argtypes = [ctypes.c_int, INT_P, INT_P, INT_P, INT_P, ctypes.c_int, INT_P, INT_P,
                                            INT_P, INT_P, ctypes.c_int]
        library.sequence_steps.argtypes = [ctypes.c_void_p, ctypes.c_int, INT_P, INT_P, INT_P]
        library.sequence_faults.argtypes = [ctypes.c_void_p, ctypes.c_int, INT_P, INT_P]
        library.sequence_unit.restype = ctypes.c_int
        library.sequence_unit.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.c_int, INT_P, INT_P,
                                          INT_P, INT_P]
        library.sequence_results.argtypes = [ctypes.c_void_p, INT_P, INT_P]
        library.sequence_free.argtypes = [ctypes.c_void_p]
        self.library = library
        self.keep = [circuit.kinds, circuit.levels, circuit.fanin_start, circuit.fanin,
                     circuit.q, circuit.next, circuit.reset, circuit.group]
        self.handle = library.sequence_create(circuit.count, *(pointer(array) for array in self.keep[:4]),
                                              len(circuit.q), *(pointer(array) for array in self.keep[4:]),
                                              threads)

    def load(self, program, sites, stuck):
        arrays = [int_array(program.kind), int_array(program.node), int_array(program.value)]
        arrays += [int_array(sites or [0]), int_array(stuck or [0])]
        self.keep += arrays
        self.library.sequence_steps(self.handle, len(program.kind), *(pointer(array) for array in arrays[:3]))
        self.library.sequence_faults(self.handle, len(sites), pointer(arrays[3]), pointer(arrays[4]))

    def unit(self, begin, end, capacity=SHOWN):
        errors = np.zeros(capacity, dtype=np.int32)
        unknowns = np.zeros(capacity, dtype=np.int32)
        error_count = np.zeros(1, dtype=np.int32)
        unknown_count = np.zeros(1, dtype=np.int32)
        left = self.library.sequence_unit(self.handle, begin, end, capacity, pointer(errors), pointer(error_count),
                                          pointer(unknowns), pointer(unknown_count))
        errors = [int(step) for step in errors[:min(capacity, int(error_count[0]))]]
        unknowns = [int(step) for step in unknowns[:min(capacity, int(unknown_count[0]))]]
        return left, errors, int(error_count[0]), unknowns, int(unknown_count[0])

    def results(self, count):
        detect = np.zeros(max(1, count), dtype=np.int32)
        diverged = np.zeros(max(1, count), dtype=np.int32)
        self.library.sequence_results(self.handle, pointer(detect), pointer(diverged))
        return detect[:count], diverged[:count]

    def close(self):
        if self.handle:
            self.library.sequence_free(self.handle)
            self.handle = None


# ==============================================================================
# Grading
# ==============================================================================

def grade(model, sites, candidates, vectors_path, library_path, threads, log):
    """{fault: (kind, cause, pattern)} for each candidate off the clock network,
    whose faults keep their class. SequenceError when the good machine
    contradicts an expected value."""
    started = time.time()
    circuit = Circuit(model, [sites[i][0][0] for i in candidates])
    program = Program(model, circuit, vectors_path)
    span = program.span()
    equal_cause = f"shift simulation: faulty machine equal to the good one in {span}"
    open_cause = f"shift simulation: no definite mismatch in {span}"

    # A fault on a clock path would stop or add edges, which the flop groups do not model.
    clocked = clock_network(model)
    results = {}
    graded = []
    skipped = 0
    for i in sorted(candidates):
        node = sites[i][0][0]
        if node in clocked:
            skipped += 1
        elif circuit.node(node) < 0:
            results[i] = ("ND", equal_cause, "")
        else:
            graded.append(i)
    log(f"sequence: {circuit.count} nodes, {len(program.vectors)} vectors, {len(program.kind)} steps, "
        f"{len(graded)} faults graded, {len(results)} outside the evaluated logic, {skipped} on the clock "
        f"network not graded ({time.time() - started:.1f} s)")

    simulator = Simulator(library_path, circuit, threads)
    errors, unknowns = [], []
    error_count = unknown_count = 0
    try:
        simulator.load(program, [circuit.node(sites[i][0][0]) for i in graded], [sites[i][1] for i in graded])
        left = len(graded)
        for (begin, tag), (end, _) in zip(program.units, program.units[1:]):
            unit_started = time.time()
            before = left
            cuts = [step for step in program.starts[::CHUNK] if begin < step < end]
            for first, last in zip([begin] + cuts, cuts + [end]):
                left, chunk_errors, count, chunk_unknowns, unknown_total = simulator.unit(first, last)
                errors += chunk_errors[:SHOWN - len(errors)]
                unknowns += chunk_unknowns[:SHOWN - len(unknowns)]
                error_count += count
                unknown_count += unknown_total
            log(f"sequence: {unit_name(tag)} {before - left} detected, {left} left "
                f"({time.time() - unit_started:.1f} s)")
        detect, diverged = simulator.results(len(graded))
    finally:
        simulator.close()

    # good machine against the expected values
    log(f"sequence: good machine {program.compares} compares, {error_count} definite mismatches, "
        f"{unknown_count} unknown")
    expected = "LH"
    for step in unknowns:
        log(f"good machine unknown: {program.describe(step)} expected {expected[program.value[step]]}")
    for step in errors:
        log(f"good machine mismatch: {program.describe(step)} expected {expected[program.value[step]]}")
    if error_count:
        raise SequenceError(f"the good machine differs from the expected value at {error_count} compares")

    for row, i in enumerate(graded):
        step = int(detect[row])
        if step < 0:
            results[i] = ("ND", open_cause if diverged[row] else equal_cause, "")
            continue
        number, _, scan_enable = program.where[step]
        tag = program.vectors[number][0]
        if tag < 0:
            results[i] = ("DT", CHAIN_CAUSE, "chain")
        else:
            results[i] = ("DT", UNLOAD_CAUSE if scan_enable == "1" else CAPTURE_CAUSE, tag)
    counts = {}
    for kind, cause, _ in results.values():
        counts[(kind, cause)] = counts.get((kind, cause), 0) + 1
    log(f"sequence classes {sorted(counts.items())} ({time.time() - started:.1f} s)")
    return results


def write_test_vectors(stil_path, path, patterns):
    """test_setup, the chain test and patterns 0 to patterns - 1 with the load that unloads the last."""
    import stil_vectors

    try:
        stil = stil_vectors.read_stil(str(stil_path))
        statements = stil_vectors.pattern_statements(stil)
        units = stil_vectors.split_units(statements)
        available = sum(1 for unit in units if unit[0] >= 0)
        if patterns > 0 and available:
            plan, description = stil_vectors.select(units, 0, min(patterns, available) - 1, False, True)
        else:
            plan, description, _ = stil_vectors.chain_plan(units)
        count = stil_vectors.write_vectors(str(path), stil, statements, plan, description)
    except stil_vectors.StilError as error:
        raise SequenceError(str(error)) from error
    return count, description


# ==============================================================================
# Standalone run on a fault list
# ==============================================================================

def log(message):
    print(message, flush=True)


def read_fault_list(path, model, fault_list):
    """Rows of faults.csv, each with the index of its representative fault."""
    position = {}
    for i, rep in enumerate(fault_list.representatives):
        cell_index, pin, value = fault_list.keys[rep]
        position[(model.cells[cell_index]["name"], pin, value)] = i
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"instance", "pin", "stuck", "class", "cause", "faults"}
        if not wanted <= set(reader.fieldnames or []):
            raise SequenceError(f"{path}: header lacks {sorted(wanted - set(reader.fieldnames or []))}")
        for line, row in enumerate(reader, start=2):
            key = (row["instance"], row["pin"], int(row["stuck"]))
            if key not in position:
                raise SequenceError(f"{path}:{line}: {key[0]}/{key[1]} stuck-at {key[2]} is not a fault of the netlist")
            row["index"] = position[key]
            rows.append(row)
    return rows


def summary(rows, results):
    """Collapsed and uncollapsed faults by old cause and new class and cause."""
    table = {}
    for row in rows:
        kind, cause, _ = results.get(row["index"], (row["class"], row["cause"], ""))
        pair = table.setdefault((row["cause"], kind, cause), [0, 0])
        pair[0] += 1
        pair[1] += int(row["faults"])
    header = ("old cause", "class", "new cause", "collapsed", "uncollapsed")
    lines = [header]
    lines += [(old, kind, new, str(pair[0]), str(pair[1])) for (old, kind, new), pair in sorted(table.items())]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    text = []
    for line in lines:
        cells = [line[column].ljust(widths[column]) if column < 3 else line[column].rjust(widths[column])
                 for column in range(len(header))]
        text.append("  ".join(cells).rstrip())
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Grade the ND faults of a fault list on the test's own vectors")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--engine", required=True, help="compiled simulator library")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--patterns", type=int, default=8, help="scan patterns after the chain test, 0 for none")
    parser.add_argument("--first", type=int, help="grade only the first FIRST ND faults of the list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    import atpg

    model, fault_list, _, _, sites = atpg.build(args)
    log(f"model {len(model.cells)} cells {len(model.flops)} flops {len(model.types)} nodes "
        f"({time.time() - started:.1f} s)")
    try:
        rows = read_fault_list(args.faults, model, fault_list)
        graded_rows = [row for row in rows if row["class"] == "ND"][:args.first]
        vectors = out / "vectors.vec"
        count, description = write_test_vectors(args.stil, vectors, args.patterns)
        log(f"vectors {vectors}: {count} vectors, {description} ({time.time() - started:.1f} s)")
        results = grade(model, sites, {row["index"] for row in graded_rows}, vectors, args.engine, args.threads,
                        log)
    except (SequenceError, OSError, ValueError) as error:
        log(f"SEQUENCE FAIL: {error}")
        return 1

    with open(out / "sequence.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "pin", "stuck", "old cause", "class", "cause", "pattern"])
        for row in graded_rows:
            kind, cause, pattern = results.get(row["index"], (row["class"], row["cause"], row.get("pattern", "")))
            writer.writerow([row["instance"], row["pin"], row["stuck"], row["cause"], kind, cause, pattern])
    text = summary(graded_rows, results)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    detected = [row for row in graded_rows if results.get(row["index"], ("ND",))[0] == "DT"]
    log(f"sequence_graded {len(graded_rows)} {sum(int(row['faults']) for row in graded_rows)}")
    log(f"sequence_detected {len(detected)} {sum(int(row['faults']) for row in detected)}")
    log(f"sequence_run_time_s {time.time() - started:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
