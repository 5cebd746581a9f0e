# ==============================================================================
# outputs.py  Pattern file, fault list and report
# ==============================================================================

import csv
import hashlib
import re
import time

import numpy as np

import stil
from chains import net_maps
from faults import cell_unit
from netlist import walk

CHARACTER = {0: "L", 1: "H", None: "X"}


def bits_of(zero, one, count):
    zero, one = int(zero), int(one)
    return [0 if (zero >> bit) & 1 else (1 if (one >> bit) & 1 else None) for bit in range(count)]


def load_string(state, offset, length):
    """SI characters that leave state[p] in chain position p after the shift."""
    text = ["0"] * (length + 1)
    for position, value in enumerate(state):
        text[length - 1 + offset - position] = str(value)
    return text


def unload_string(captured, scan_in, offset, length):
    size = len(captured)
    text = []
    for j in range(length + 1):
        if j <= size - 1:
            text.append(CHARACTER[captured[size - 1 - j]])
        else:
            text.append(CHARACTER[int(scan_in[j - size + offset])])
    return "".join(text)


def tester_cycles(records, length):
    """test_setup, the chain test, a load and capture a pattern, and the last unload."""
    import atpg

    capture_vectors = {atpg.DOMAINS.index("reset"): 3, atpg.SRAM_DOMAIN: 4}
    return 4 + 2 * (length + 1) + len(records) * (length + 1) + sum(
        capture_vectors.get(record["domain"], 2) for record in records) + (length + 1)


def units(model):
    """Unit of every cell and whether it was taken from the named cell that the cell serves.

    A cell the layout added (no hierarchical name) takes the unit of the first named cell,
    by name, that its output reaches through other unnamed cells."""
    loads, _ = net_maps(model)
    named = [cell_unit(cell["name"]) != "layout" for cell in model.cells]
    served = {}

    def first_named(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            index, done = stack.pop()
            if index in served:
                continue
            cell = model.cells[index]
            nets = [net for pin in cell["outputs"] for net in cell["connections"].get(pin, [])]
            sinks = [load for net in nets for load, _ in loads.get(net, [])]
            if not done:
                visiting.add(index)
                stack.append((index, True))
                stack.extend((sink, False) for sink in sinks
                             if not named[sink] and sink not in served and sink not in visiting)
                continue
            names = [name for net in nets for name in model.named_loads.get(net, [])]
            for sink in sinks:
                if named[sink]:
                    names.append(model.cells[sink]["name"])
                elif served.get(sink):
                    names.append(served[sink])
            served[index] = min(names) if names else None
        return served[start]

    unit_of = []
    attributed = []
    for index, cell in enumerate(model.cells):
        if named[index]:
            unit_of.append(cell_unit(cell["name"]))
            attributed.append(False)
            continue
        target = first_named(index)
        unit_of.append(cell_unit(target) if target else "layout")
        attributed.append(target is not None)
    return unit_of, attributed


def macro_of(model, node, cause, reach=50000):
    """SRAM macro that an AU fault waits on: the input it is seen at, or the output it needs."""
    def macros(starts, step, ends):
        return {model.labels[item].rsplit(".", 1)[0] for item in walk(starts, step, reach) if item in ends}

    if cause == "seen only at an SRAM input":
        found = macros([node], model.fanout_list, model.sram_sinks)
        return min(found) if found else "unknown"
    found = macros([node], model.fanins, model.sram_sources)
    if not found:
        # not in the fan-in: an SRAM output is a side input on the way to the outputs
        found = macros(sorted(walk([node], model.fanout_list, reach)), model.fanins, model.sram_sources)
    return min(found) if found else "unknown"


def write_patterns(context):
    import atpg

    model, engine, sim, result = context.model, context.engine, context.sim, context.result
    args, length = context.args, context.length
    chains = context.chains
    offsets = [1 if model.flops[chain["flops"][0]]["falling"] else 0 for chain in chains]

    records = list(context.patterns)
    reset_domain = atpg.DOMAINS.index("reset")

    # good machine over the final set
    outputs_by_name = dict(model.outputs)
    po_nodes = [outputs_by_name[name] for name in atpg.PO_ORDER]
    dq_observe = {port: observe for port, observe, _, _, _ in model.bidirs}
    expected = []
    for start in range(0, len(records), 64):
        chunk = records[start:start + 64]
        block = atpg.pack(chunk, len(model.flops))
        planes = engine.blank()
        sim.apply(planes, block)
        zero, one = sim.captured(planes, block)
        po_zero, po_one = engine.values(planes, po_nodes)
        dq_zero, dq_one = engine.values(planes, [dq_observe[name] for name in atpg.DQ])
        for bit, record in enumerate(chunk):
            shift = np.uint64(bit)
            state = np.full(len(model.flops), -1, dtype=np.int8)
            state[((zero >> shift) & np.uint64(1)) == 1] = 0
            state[((one >> shift) & np.uint64(1)) == 1] = 1
            inputs = "".join(str(record["pi"][name]) for name in atpg.PI_ORDER)

            # the planes of a reset pattern hold rst_n low, so its C1 compares nothing
            if record["domain"] == reset_domain:
                inputs += "X" * len(atpg.DQ)
                outputs = "X" * len(po_nodes)
                expected.append((state, inputs, outputs))
                continue
            for k, name in enumerate(atpg.DQ):
                if record["dq_drive"][name]:
                    inputs += str(record["dq_value"][name])
                else:
                    inputs += CHARACTER[bits_of(dq_zero[k], dq_one[k], bit + 1)[bit]]
            outputs = "".join(CHARACTER[bits_of(po_zero[k], po_one[k], bit + 1)[bit]]
                              for k in range(len(po_nodes)))
            expected.append((state, inputs, outputs))

    # pattern file
    path = context.out / "nfe_chip.stil"
    writer = stil.Writer(path, atpg.PI_ORDER + [], atpg.PO_ORDER)
    chain_clocks = [(len(chain["flops"]), {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}[
        model.flops[chain["flops"][0]]["domain"]]) for chain in chains]
    writer.header(atpg.GENERATOR, args.seed, args.threads, chain_clocks)
    writer.procedures()
    writer.begin_patterns()
    writer.annotate("chain test")
    chain_in = "".join(str(bit) for bit in context.chain_si)
    for unload in range(2):
        scan_out = ["".join(CHARACTER[bit] for bit in context.chain_unloads[k][unload]) for k in range(len(chains))]
        writer.load_unload([chain_in] * len(chains), scan_out)
    previous = [[int(context.chain_si[length - 1 + offsets[k] - p]) for p in range(len(chain["flops"]))]
                for k, chain in enumerate(chains)]
    for index, record in enumerate(records):
        scan_in = []
        scan_out = []
        for k, chain in enumerate(chains):
            state = [int(record["state"][flop]) for flop in chain["flops"]]
            text = load_string(state, offsets[k], length)
            scan_in.append("".join(text))
            scan_out.append(unload_string(previous[k], text, offsets[k], length))
        domain = atpg.DOMAINS[record["domain"]]
        writer.annotate(f"pattern {index} domain {domain}")
        writer.load_unload(scan_in, scan_out)
        state, inputs, outputs = expected[index]
        writer.capture(domain, inputs, outputs)
        previous = [[None if state[flop] < 0 else int(state[flop]) for flop in chain["flops"]] for chain in chains]
    final_in = ["0" * (length + 1)] * len(chains)
    writer.load_unload(final_in, [unload_string(previous[k], final_in[k], offsets[k], length)
                                  for k in range(len(chains))])
    writer.end_patterns()
    writer.close()
    context.stil_path = path
    context.stil_digest = hashlib.sha256(path.read_bytes()).hexdigest()


def write_faults(context):
    import atpg

    model, result = context.model, context.result
    args, length = context.args, context.length
    chains = context.chains
    records = list(context.patterns)
    reset_domain = atpg.DOMAINS.index("reset")
    digest = context.stil_digest

    # fault list
    fault_list = context.fault_list
    unit_of, attributed = units(model)
    table = []
    macros = {}
    for i, rep in enumerate(context.reps):
        cell_index, pin, value = fault_list.keys[rep]
        pattern = result.pattern[i]
        table.append((model.cells[cell_index]["name"], pin, value, result.kind[i], result.cause[i],
                      unit_of[cell_index], pattern, len(fault_list.members[rep])))
        if result.kind[i] == "AU":
            macros[i] = macro_of(model, context.sites[i][0][0], result.cause[i])
    with open(context.out / "faults.csv", "w", newline="") as handle:
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["instance", "pin", "stuck", "class", "cause", "unit", "pattern", "faults"])
        out.writerows(table)

    # figures, collapsed then uncollapsed
    def key(text):
        return re.sub(r"[^A-Za-z0-9]+", "_", str(text)).strip("_")

    def tally(groups):
        counts = {}
        for row, group in groups:
            pair = counts.setdefault(group, [0, 0])
            pair[0] += 1
            pair[1] += row[7]
        return counts

    collapsed = len(table)
    total = sum(row[7] for row in table)
    by_class = tally((row, row[3]) for row in table)
    by_cause = tally((row, f"{row[3]}_{key(row[4])}") for row in table)
    by_unit = tally((row, (row[5], row[3])) for row in table)
    by_macro = tally((table[i], (macros[i], key(table[i][4]))) for i in sorted(macros))
    by_au_unit = tally((table[i], table[i][5]) for i in sorted(macros))
    layout_cells = tally((row, "attributed" if attributed[fault_list.keys[rep][0]] else "kept")
                         for row, rep in zip(table, context.reps)
                         if cell_unit(row[0]) == "layout")
    problems = []
    for name, counts in (("class", by_class), ("cause", by_cause), ("unit", by_unit)):
        sums = [sum(pair[column] for pair in counts.values()) for column in (0, 1)]
        if sums != [collapsed, total]:
            problems.append(f"{name} counts add up to {sums}, not {[collapsed, total]}")
    au_sums = [sum(pair[column] for pair in by_macro.values()) for column in (0, 1)]
    if au_sums != by_class.get("AU", [0, 0]):
        problems.append(f"AU by macro adds up to {au_sums}, not {by_class.get('AU')}")

    def coverage(column):
        detected = by_class.get("DT", [0, 0])[column]
        untestable = by_class.get("UD", [0, 0])[column]
        whole = (collapsed, total)[column]
        return f"{100.0 * detected / whole:.2f}", f"{100.0 * detected / max(1, whole - untestable):.2f}"

    cycles = tester_cycles(records, length)
    generated = getattr(context, "generated", records)
    figures = [
        ("generator", atpg.GENERATOR.replace(" ", "_")),
        ("seed", args.seed),
        ("threads", args.threads),
        ("faults_collapsed", collapsed),
        ("faults_uncollapsed", total),
        ("fault_coverage_percent", coverage(0)[0]),
        ("test_coverage_percent", coverage(0)[1]),
        ("fault_coverage_uncollapsed_percent", coverage(1)[0]),
        ("test_coverage_uncollapsed_percent", coverage(1)[1]),
        ("columns", "collapsed uncollapsed"),
    ]
    for kind in ("DT", "UD", "AU", "ND"):
        figures.append((f"class_{kind}", "%d %d" % tuple(by_class.get(kind, [0, 0]))))
    for name in sorted(by_cause):
        figures.append((f"cause_{name}", "%d %d" % tuple(by_cause[name])))
    for unit, kind in sorted(by_unit):
        figures.append((f"unit_{unit}_{kind}", "%d %d" % tuple(by_unit[(unit, kind)])))
    for name in sorted(layout_cells):
        figures.append((f"layout_cells_{name}", "%d %d" % tuple(layout_cells[name])))
    for unit in sorted(by_au_unit):
        figures.append((f"au_unit_{unit}", "%d %d" % tuple(by_au_unit[unit])))
    for macro, cause in sorted(by_macro):
        figures.append((f"au_macro_{macro}_{cause}", "%d %d" % tuple(by_macro[(macro, cause)])))
    figures += [
        ("patterns_before_compaction", len(generated)),
        ("tester_cycles_before_compaction", tester_cycles(generated, length)),
        ("patterns", len(records)),
        ("patterns_reset", sum(1 for record in records if record["domain"] == reset_domain)),
        ("patterns_sram", sum(1 for record in records if record["domain"] == atpg.SRAM_DOMAIN)),
        ("first_sram_pattern", next((index for index, record in enumerate(records)
                                     if record["domain"] == atpg.SRAM_DOMAIN), "none")),
        ("shift_length", length),
        ("tester_cycles", cycles),
        ("test_time_us_at_20MHz", f"{cycles * 0.05:.1f}"),
        ("stil_sha256", digest),
    ]
    for k, chain in enumerate(chains):
        flop = model.flops[chain["flops"][0]]
        falling = sum(model.flops[f]["falling"] for f in chain["flops"])
        figures.append((f"chain_{k}", f"{len(chain['flops'])} flops {flop['domain']} domain {falling} falling"))
    for domain in ("core", "onfi", "host"):
        figures.append((f"flops_{domain}", sum(1 for flop in model.flops if flop["domain"] == domain)))
    figures.append(("run_time_s", f"{time.time() - context.started:.1f}"))
    text = "".join(f"{name} {value}\n" for name, value in figures)
    (context.out / "report.txt").write_text(text)
    print(text, end="")
    if problems:
        for problem in problems:
            print(f"ATPG FAIL: {problem}", flush=True)
        raise SystemExit(1)
