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
    compared = 0b10111
    outputs_by_name = dict(model.outputs)
    for name in atpg.PO_ORDER:
        observe_nodes.append(outputs_by_name[name])
        observe_domains.append(compared)
        observe_enables.append(-1)
    for port, observe, drive, value, enable in model.bidirs:
        observe_nodes.append(observe)
        observe_domains.append(compared)
        observe_enables.append(context.quiet[port])
    for flop in model.flops:
        if flop["domain"] == "core":
            observe_nodes.append(flop["sram_final"])
            observe_domains.append(1 << atpg.SRAM_DOMAIN)
            observe_enables.append(-1)
    observe_domains = np.array(observe_domains)
    engine.load_observe(observe_nodes, observe_enables)
    context.observe = (observe_nodes, observe_domains, observe_enables)

    def observe_masks(block):
        bits = np.zeros(len(atpg.DOMAINS), dtype=np.uint64)
        for bit in range(block.count):
            bits[block.domain[bit]] |= np.uint64(1) << np.uint64(bit)
        masks = np.zeros(len(observe_nodes), dtype=np.uint64)
        for domain in range(len(atpg.DOMAINS)):
            masks[(observe_domains >> domain) & 1 == 1] |= bits[domain]
        return masks

    context.observe_masks = observe_masks

    # The frames of an SRAM capture see a fault's clears only at the clock
    # edges, so a fault that reaches a RESET_B gets no credit there.
    looped = np.array(sorted(context.looped), dtype=np.int64)

    def fault_sim(planes, active, block):
        detect = engine.fault_sim(planes, active, observe_masks(block))
        sram = block.mask(atpg.SRAM_DOMAIN)
        if sram and len(looped):
            detect[looped] &= ~sram
        return detect

    context.fault_sim = fault_sim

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
        if domain == atpg.DOMAINS.index("reset"):
            return "reset pattern"
        return "SRAM capture" if domain == atpg.SRAM_DOMAIN else "capture"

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
    credit(block, fault_sim(planes, active, block))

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
        newly = credit(block, fault_sim(planes, active, block))
        block_index += 1
        if block_index % 20 == 0:
            log(f"random block {block_index}: {len(kept)} patterns, {int(active.sum()) - newly} faults left "
                f"({time.time() - context.started:.1f} s)")
        if newly < context.args.random_stop:
            break
    log(f"random: {block_index} blocks, {len(kept)} patterns kept ({time.time() - context.started:.1f} s)")

    # random SRAM captures
    sram_blocks = 0
    while sram_blocks < context.args.sram_blocks:
        active = np.array([kind is None and i not in candidates for i, kind in enumerate(result.kind)],
                          dtype=np.int32)
        block = atpg.Patterns(model, model.flops, rng)
        block.domain = np.full(64, atpg.SRAM_DOMAIN)
        planes = engine.blank()
        sim.settle_bidirs(planes, block)
        newly = credit(block, fault_sim(planes, active, block))
        sram_blocks += 1
        if newly < context.args.sram_stop:
            break
    log(f"random SRAM captures: {sram_blocks} blocks, {len(kept)} patterns kept "
        f"({time.time() - context.started:.1f} s)")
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
    outputs.write_patterns(context)
    grade_shift(context)
    outputs.write_faults(context)


def grade_shift(context):
    """Each fault still not detected, simulated through the file's first patterns with the fault present."""
    import atpg
    import sequence

    result = context.result
    candidates = [i for i, kind in enumerate(result.kind) if kind == "ND"][:context.args.sequence_faults]
    vectors = context.out / "sequence.vec"
    try:
        sequence.write_test_vectors(str(context.stil_path), str(vectors), context.args.sequence_patterns)
        graded = sequence.grade(context.model, context.sites, candidates, str(vectors), context.args.engine,
                                context.args.threads, atpg.log)
    except sequence.SequenceError as error:
        atpg.fail(str(error))
    for i, (kind, cause, pattern) in graded.items():
        if kind == "DT":
            result.kind[i], result.cause[i], result.pattern[i] = kind, cause, pattern
        else:
            result.cause[i] = f"{result.cause[i]}; {cause}"


def compact(context):
    """Greedy cover of the detected faults by the patterns, then first detections numbered forward."""
    import heapq

    import atpg

    model, engine, sim, result = context.model, context.engine, context.sim, context.result
    records = context.patterns
    targets = np.array([kind == "DT" and cause in ("capture", "reset pattern", "SRAM capture")
                        for kind, cause in zip(result.kind, result.cause)], dtype=np.int32)

    def simulate(patterns, start, active):
        block = atpg.pack(patterns[start:start + 64], len(model.flops))
        planes = engine.blank()
        sim.apply(planes, block)
        return context.fault_sim(planes, active, block)

    # every pattern against every targeted fault, without dropping
    detects = [None] * len(records)
    for start in range(0, len(records), 64):
        detect = simulate(records, start, targets.copy())
        hit = np.nonzero(detect)[0]
        words = detect[hit]
        for bit in range(min(64, len(records) - start)):
            detects[start + bit] = hit[((words >> np.uint64(bit)) & np.uint64(1)) == 1]

    # the pattern that adds the most undetected faults, until none adds any
    covered = np.zeros(len(result.kind), dtype=bool)
    heap = [(-len(faults), index) for index, faults in enumerate(detects) if len(faults)]
    heapq.heapify(heap)
    chosen = []
    while heap:
        _, index = heapq.heappop(heap)
        gain = int(np.count_nonzero(~covered[detects[index]]))
        if not gain:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index))
            continue
        chosen.append(index)
        covered[detects[index]] = True

    # a pattern whose every fault another kept pattern detects too, latest choice first
    count = np.zeros(len(result.kind), dtype=np.int64)
    for index in chosen:
        count[detects[index]] += 1
    redundant = set()
    for index in reversed(chosen):
        if np.all(count[detects[index]] >= 2):
            count[detects[index]] -= 1
            redundant.add(index)
    chosen = [index for index in chosen if index not in redundant]

    # A fault that the kept set misses gets its first pattern back, so the
    # compaction never costs a detection.
    context.generated = list(records)
    original = {int(i): result.pattern[i] for i in np.nonzero(targets)[0]}
    keep = set(chosen)
    restored = 0
    while True:
        kept = [records[index] for index in sorted(keep)]
        firsts = {}
        active = targets.copy()
        for start in range(0, len(kept), 64):
            detect = simulate(kept, start, active)
            for i in np.nonzero(detect)[0]:
                word = int(detect[i])
                firsts[int(i)] = start + (word & -word).bit_length() - 1
                active[i] = 0
        missed = [i for i in original if i not in firsts]
        if not missed:
            break
        restored += len(missed)
        keep.update(original[i] for i in missed)
    context.patterns = kept
    for i in original:
        result.pattern[i] = firsts[i]
        result.cause[i] = context.cause_of(kept[firsts[i]]["domain"])
    atpg.log(f"compaction: {len(kept)} of {len(records)} patterns kept, {len(redundant)} dropped after the "
             f"greedy cover, {restored} detections restored "
             f"({time.time() - context.started:.1f} s)")
