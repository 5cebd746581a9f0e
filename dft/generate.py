# ==============================================================================
# generate.py  Fault classes, random and deterministic patterns
# ==============================================================================

import time

import numpy as np

from engine import ALL
from netlist import AND, HOLD, OR, cone_of

DOMAIN_WEIGHTS = (0.6, 0.2, 0.2)


def run(context):
    import atpg
    import outputs
    import sat

    model, engine, sim, result = context.model, context.engine, context.sim, context.result
    sites = context.sites
    log = atpg.log

    # ==========================================================================
    # Observation points
    # ==========================================================================
    observe_nodes = []
    observe_domains = []
    observe_enables = []
    for flop in model.flops:
        observe_nodes.append(flop["final"])
        observe_domains.append(1 << atpg.DOMAINS.index(flop["domain"]))
        observe_enables.append(-1)
    for flop in model.flops:
        observe_nodes.append(flop["reset_final"])
        observe_domains.append(1 << atpg.DOMAINS.index("reset"))
        observe_enables.append(-1)

    # outputs are not compared in reset patterns
    outputs_by_name = dict(model.outputs)
    for name in atpg.PO_ORDER:
        observe_nodes.append(outputs_by_name[name])
        observe_domains.append(0b0111)
        observe_enables.append(-1)
    for port, observe, drive, value, enable in model.bidirs:
        observe_nodes.append(observe)
        observe_domains.append(0b0111)
        observe_enables.append(context.quiet[port])
    observe_domains = np.array(observe_domains)
    engine.load_observe(observe_nodes, observe_enables)
    context.observe = (observe_nodes, observe_domains, observe_enables)

    def observe_masks(block):
        bits = np.zeros(4, dtype=np.uint64)
        for bit in range(block.count):
            bits[block.domain[bit]] |= np.uint64(1) << np.uint64(bit)
        masks = np.zeros(len(observe_nodes), dtype=np.uint64)
        for domain in range(4):
            masks[(observe_domains >> domain) & 1 == 1] |= bits[domain]
        return masks

    context.observe_masks = observe_masks

    # ==========================================================================
    # Structural classes
    # ==========================================================================
    # The clock pins are low at every compare but pulse in the capture, so a
    # node that only their low level holds constant is not tied.
    clocks_high = dict(atpg.CAPTURE, core_clk=1, onfi_clk=1, host_in_clk=1)
    constants = atpg.constant_planes(model, engine, [atpg.CAPTURE, atpg.SHIFT, atpg.SETUP, clocks_high])

    # constant in capture, with the clock pins high too, and in the reset
    # pattern (rst_n low, as in test_setup)
    def constant(node, bits=0b1101):
        zero, one = engine.value(constants, node)
        if int(zero) & bits == bits:
            return 0
        if int(one) & bits == bits:
            return 1
        return None

    observed = cone_of(model, observe_nodes)
    at_sram = cone_of(model, model.sram_sinks)

    # propagation that no constant side input blocks
    open_paths = set()
    stack = list(observe_nodes)
    while stack:
        node = stack.pop()
        if node in open_paths:
            continue
        open_paths.add(node)
        kind = model.types[node]
        fanins = model.fanins[node]
        if kind in (AND, OR):
            controlling = 0 if kind == AND else 1
            stuck = [source for source in fanins if constant(source) == controlling]
            if len(stuck) > 1:
                continue
            if len(stuck) == 1:
                stack.append(stuck[0])
                continue
            stack.extend(fanins)
        elif kind == HOLD:
            enable = constant(fanins[0])
            stack.append(fanins[0])
            if enable != 1:
                stack.append(fanins[1])
            if enable != 0:
                stack.append(fanins[2])
        else:
            stack.extend(fanins)

    candidates = context.chain_candidates
    for i, (nodes, value) in enumerate(sites):
        if result.kind[i] is not None or i in candidates:
            continue
        node = nodes[0]
        if constant(node) == value:
            result.set(i, "UD", "tied")
        elif not any(copy in observed for copy in nodes):
            if node in at_sram:
                result.set(i, "AU", "seen only at an SRAM input")
            else:
                result.set(i, "UD", "unused")
        elif not any(copy in open_paths for copy in nodes):
            result.set(i, "UD", "blocked by a constant")
    # capture domains in which each node can be observed
    reach = np.zeros(len(model.types), dtype=np.int64)
    for node, bits in zip(observe_nodes, observe_domains):
        reach[node] |= int(bits)
    for node in reversed(model.order):
        bits = reach[node]
        if bits:
            for source in model.fanins[node]:
                reach[source] |= bits
    context.domain_reach = [int(np.bitwise_or.reduce(reach[nodes])) for nodes, _ in sites]

    counts = {}
    for kind, cause in zip(result.kind, result.cause):
        if kind:
            counts[(kind, cause)] = counts.get((kind, cause), 0) + 1
    log(f"structural classes {sorted(counts.items())} ({time.time() - context.started:.1f} s)")

    # ==========================================================================
    # Reset and random patterns
    # ==========================================================================
    def cause_of(domain):
        return "reset pattern" if domain == atpg.DOMAINS.index("reset") else "capture"

    context.cause_of = cause_of
    engine.load_faults(sites)
    engine.load_loops(context.looped, context.blocked, context.unsure)
    rng = context.rng
    kept = []

    def credit(block, detect):
        useful = {}
        for i in np.nonzero(detect)[0]:
            word = int(detect[i])
            bit = (word & -word).bit_length() - 1
            useful.setdefault(bit, []).append(int(i))
        for bit in sorted(useful):
            for i in useful[bit]:
                result.set(i, "DT", cause_of(block.domain[bit]), len(kept))
            kept.append(atpg.extract(block, bit))
        return sum(len(items) for items in useful.values())

    # every flop loaded with 1, so that a flop left out of reset differs
    reset = {"domain": atpg.DOMAINS.index("reset"), "state": np.ones(len(model.flops), dtype=np.uint8),
             "pi": {name: 0 for name in atpg.PI_ORDER}, "dq_value": {name: 0 for name in atpg.DQ},
             "dq_drive": {name: 0 for name in atpg.DQ}}
    block = atpg.pack([reset], len(model.flops))
    planes = engine.blank()
    sim.settle_bidirs(planes, block)
    active = np.array([kind is None and i not in candidates for i, kind in enumerate(result.kind)],
                      dtype=np.int32)
    credit(block, engine.fault_sim(planes, active, observe_masks(block)))

    # random blocks while each still finds enough new faults
    block_index = 0
    while block_index < context.args.random_blocks:
        active = np.array([kind is None and i not in candidates for i, kind in enumerate(result.kind)],
                          dtype=np.int32)
        if not active.any():
            break
        block = atpg.Patterns(model, model.flops, rng)
        block.domain = rng.choice(3, size=64, p=DOMAIN_WEIGHTS)
        planes = engine.blank()
        sim.settle_bidirs(planes, block)
        newly = credit(block, engine.fault_sim(planes, active, observe_masks(block)))
        block_index += 1
        if block_index % 20 == 0:
            log(f"random block {block_index}: {len(kept)} patterns, {int(active.sum()) - newly} faults left "
                f"({time.time() - context.started:.1f} s)")
        if newly < context.args.random_stop:
            break
    log(f"random: {block_index} blocks, {len(kept)} patterns kept ({time.time() - context.started:.1f} s)")
    context.patterns = kept

    # ==========================================================================
    # Deterministic patterns
    # ==========================================================================
    sat.run(context)

    compact(context)

    # leftovers
    for i in range(len(sites)):
        if result.kind[i] is None:
            result.set(i, "ND", "not targeted")
    outputs.write(context)


def compact(context):
    """Drop patterns in a reverse-order pass, then number first detections forward."""
    import atpg

    model, engine, sim, result = context.model, context.engine, context.sim, context.result
    records = context.patterns
    targets = np.array([kind == "DT" and cause in ("capture", "reset pattern")
                        for kind, cause in zip(result.kind, result.cause)], dtype=np.int32)

    def passes(order, active):
        firsts = {}
        for start in range(0, len(order), 64):
            chunk = order[start:start + 64]
            block = atpg.pack([records[index] for index in chunk], len(model.flops))
            planes = engine.blank()
            sim.apply(planes, block)
            detect = engine.fault_sim(planes, active, context.observe_masks(block))
            for i in np.nonzero(detect)[0]:
                word = int(detect[i])
                firsts[int(i)] = chunk[(word & -word).bit_length() - 1]
                active[i] = 0
        return firsts

    firsts = passes(list(reversed(range(len(records)))), targets.copy())
    keep = sorted(set(firsts.values()))
    context.patterns = [records[index] for index in keep]
    records = context.patterns
    firsts = passes(list(range(len(records))), targets.copy())
    lost = 0
    for i in np.nonzero(targets)[0]:
        if int(i) in firsts:
            result.pattern[i] = firsts[int(i)]
            result.cause[i] = context.cause_of(records[firsts[int(i)]]["domain"])
        else:
            lost += 1
            result.kind[i] = None
            result.set(int(i), "ND", "lost in compaction")
    atpg.log(f"compaction: {len(keep)} patterns kept, {lost} detections lost "
             f"({time.time() - context.started:.1f} s)")
