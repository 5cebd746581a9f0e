# ==============================================================================
# sat.py  Deterministic patterns from SAT on each fault's cone
# ==============================================================================

import collections
import time

import numpy as np
from pysat.solvers import Cadical195

from netlist import (AND, BUF, CONST0, CONST1, CONSTX, HOLD, INPUT, NOT, OR, PADIO, PADOBS, XOR)

CONE_LIMIT = 150000


class Encoder:
    """Dual-rail CNF: every node is a (zero, one) literal pair, X being neither."""

    def __init__(self, model, level, binary_unknowns, free_clock, mode_values):
        self.model = model
        self.level = level
        self.binary_unknowns = binary_unknowns
        self.free_clock = free_clock
        self.mode_values = mode_values
        self.clauses = []
        self.next_var = 2
        self.true = 1
        self.clauses.append([1])
        self.good = {}
        self.inputs = {}
        self.pad_inputs = {}
        self.unknowns = {}
        self.strict_pads = False

    def new(self):
        self.next_var += 1
        return self.next_var - 1

    def conj(self, literals):
        literals = [lit for lit in literals if lit != self.true]
        if any(lit == -self.true for lit in literals):
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for lit in literals:
            self.clauses.append([-out, lit])
        self.clauses.append([out] + [-lit for lit in literals])
        return out

    def disj(self, literals):
        return -self.conj([-lit for lit in literals])

    def input_pair(self, node):
        label = self.model.labels[node]
        if label in self.mode_values:
            value = self.mode_values[label]
            if label in ("core_clk", "onfi_clk", "host_in_clk") and self.free_clock:
                value = None
            if value is not None:
                return (self.true, -self.true) if value == 0 else (-self.true, self.true)

        # pad drive and value stay two-valued, the pad model reads them as one rail
        if label.endswith((":drive", ":value")):
            var = self.new()
            self.pad_inputs[node] = var
            return -var, var

        # scan state and inputs are three-valued, so that a solution leaves its don't-cares at X
        zero, one = self.new(), self.new()
        self.clauses.append([-zero, -one])
        self.inputs[node] = (zero, one)
        return zero, one

    def gate(self, kind, pairs, node):
        if kind == BUF:
            return pairs[0]
        if kind == NOT:
            return pairs[0][1], pairs[0][0]
        if kind == AND:
            return self.disj([p[0] for p in pairs]), self.conj([p[1] for p in pairs])
        if kind == OR:
            return self.conj([p[0] for p in pairs]), self.disj([p[1] for p in pairs])
        if kind == XOR:
            z, o = pairs[0]
            for bz, bo in pairs[1:]:
                z, o = (self.disj([self.conj([z, bz]), self.conj([o, bo])]),
                        self.disj([self.conj([z, bo]), self.conj([o, bz])]))
            return z, o
        if kind == HOLD:
            (ez, eo), (hz, ho), (nz, no) = pairs
            return (self.disj([self.conj([eo, nz]), self.conj([ez, hz]), self.conj([hz, nz])]),
                    self.disj([self.conj([eo, no]), self.conj([ez, ho]), self.conj([ho, no])]))
        if kind == PADIO:
            (ez, eo), (cz, co), (_, drive), (_, value), _ = pairs
            if self.strict_pads:
                return self.conj([drive, -value, ez]), self.conj([drive, value, ez])
            return (self.disj([self.conj([drive, -value, self.disj([ez, cz])]), self.conj([-drive, eo, cz])]),
                    self.disj([self.conj([drive, value, self.disj([ez, co])]), self.conj([-drive, eo, co])]))
        if kind == PADOBS:
            (ez, eo), (cz, co) = pairs
            return self.conj([eo, cz]), self.conj([eo, co])
        raise ValueError(kind)

    def encode_good(self, roots):
        model = self.model
        need = []
        stack = [node for node in roots if node not in self.good]
        seen = set(stack)
        while stack:
            node = stack.pop()
            need.append(node)
            if model.types[node] != INPUT:
                for source in model.fanins[node]:
                    if source not in self.good and source not in seen:
                        seen.add(source)
                        stack.append(source)
        if len(need) > CONE_LIMIT:
            raise OverflowError(len(need))
        for node in sorted(need, key=lambda item: self.level[item]):
            kind = model.types[node]
            if kind == INPUT:
                self.good[node] = self.input_pair(node)
            elif kind == CONST0:
                self.good[node] = (self.true, -self.true)
            elif kind == CONST1:
                self.good[node] = (-self.true, self.true)
            elif kind == CONSTX:
                if self.binary_unknowns:
                    var = self.new()
                    self.unknowns[node] = var
                    self.good[node] = (-var, var)
                else:
                    self.good[node] = (-self.true, -self.true)
            else:
                self.good[node] = self.gate(kind, [self.good[source] for source in model.fanins[node]], node)


def solve_fault(context, fault, domain, binary_unknowns, free_clock, conflicts, cube=None, reach=None,
                loose_pads=False):
    """Returns ('sat', cube), ('unsat', None) or ('abort', None); cube maps input nodes to 0 or 1.

    With reach set, only the first observation points found breadth-first are encoded, so an
    UNSAT answer then proves nothing."""
    model, fanouts = context.model, context.model.fanout_list
    sites, value = context.sites[fault]
    observe_index, observe_nodes, observe_domains, observe_enables = context.observe_lookup

    # the frames of the SRAM capture belong to that capture alone
    frames = set() if domain == SRAM_DOMAIN else model.sram_nodes
    sites = [node for node in sites if node not in frames]
    cone = set(sites)
    queue = collections.deque(sites)
    targets = []
    while queue:
        node = queue.popleft()
        index = observe_index.get(node)
        if index is not None and (observe_domains[index] >> domain) & 1:
            targets.append(index)
            if reach is not None and len(targets) >= reach:
                break
        for sink in fanouts[node]:
            if sink not in cone and sink not in frames:
                cone.add(sink)
                queue.append(sink)
    if not targets:
        return "unsat", None
    if reach is not None:
        support = set()
        stack = [observe_nodes[i] for i in targets]
        while stack:
            node = stack.pop()
            if node in support or node not in cone:
                continue
            support.add(node)
            stack.extend(model.fanins[node])
        cone = support
    modes = {RESET_DOMAIN: context.reset_mode_values, SRAM_DOMAIN: context.sram_mode_values}.get(
        domain, context.mode_values)
    encoder = Encoder(model, context.engine.level, binary_unknowns, free_clock, modes)
    encoder.strict_pads = domain == ONFI_DOMAIN and not loose_pads
    enables = [enable for _, _, _, _, enable in model.bidirs] + [drive for _, _, drive, _, _ in model.bidirs]
    encoder.encode_good([observe_nodes[i] for i in targets] + enables + list(cone))
    faulty = {}
    stuck = (encoder.true, -encoder.true) if value == 0 else (-encoder.true, encoder.true)
    for node in sorted(cone, key=lambda item: encoder.level[item]):
        if node in sites:
            faulty[node] = stuck
            continue
        kind = model.types[node]
        pairs = [faulty.get(source, encoder.good[source]) for source in model.fanins[node]]
        faulty[node] = encoder.gate(kind, pairs, node)
    differences = []
    for i in targets:
        node = observe_nodes[i]
        good_zero, good_one = encoder.good[node]
        bad_zero, bad_one = faulty[node]
        terms = [encoder.conj([good_zero, bad_one]), encoder.conj([good_one, bad_zero])]
        if observe_enables[i] >= 0:
            drive = encoder.good[model.fanins[observe_enables[i]][0]][1]
            terms = [encoder.conj([term, -drive]) for term in terms]
        differences.extend(terms)
    encoder.clauses.append(differences)
    for port, _, drive, _, enable in model.bidirs:
        encoder.clauses.append([-encoder.good[drive][1], encoder.good[enable][0]])
    assumptions = []
    for node, bit in (cube or {}).items():
        rails = encoder.inputs.get(node)
        if rails is not None:
            assumptions.append(rails[bit])
    with Cadical195(bootstrap_with=encoder.clauses) as solver:
        solver.set_phases([-var for rails in encoder.inputs.values() for var in rails])
        solver.conf_budget(conflicts)
        answer = solver.solve_limited(assumptions=assumptions)
        if answer is None:
            return "abort", None
        if not answer:
            return "unsat", None
        positive = set(lit for lit in solver.get_model() if lit > 0)
    found = {}
    for node, (zero, one) in encoder.inputs.items():
        if one in positive:
            found[node] = 1
        elif zero in positive:
            found[node] = 0
    for node, var in encoder.pad_inputs.items():
        if model.labels[node].endswith(":value"):
            found[node] = 1 if var in positive else 0
    return "sat", found


def classify_fault(task):
    """Worker: test of one fault, filled with tests of further faults under the same cube."""
    fault, candidates = task
    context = CONTEXT
    conflicts = context.args.conflicts
    try:
        # domains where no observation point is reachable are skipped
        domains = [domain for domain in DOMAIN_ORDER if (context.domain_reach[fault] >> domain) & 1
                   and not (domain == SRAM_DOMAIN and fault in context.looped)]
        outcome = None
        for domain in domains:
            outcome, cube = solve_fault(context, fault, domain, False, False, conflicts, reach=PRIMARY_REACH)
            if outcome == "sat":
                break
        if outcome != "sat":
            for domain in domains:
                outcome, cube = solve_fault(context, fault, domain, False, False, conflicts)
                if outcome != "unsat":
                    break
        if outcome == "sat":
            merged = []
            for candidate in candidates:
                if len(cube) > context.cube_limit:
                    break
                try:
                    found, extra = solve_fault(context, candidate, domain, False, False,
                                               context.args.merge_conflicts, cube, reach=context.args.merge_reach)
                except OverflowError:
                    continue
                if found == "sat":
                    cube.update(extra)
                    merged.append(candidate)
            return fault, "sat", domain, cube, merged, ""
        if outcome == "abort":
            return fault, "ND", 0, None, [], f"aborted: {conflicts} conflict limit"
        if ONFI_DOMAIN in domains:
            outcome, _ = solve_fault(context, fault, ONFI_DOMAIN, False, False, conflicts, loose_pads=True)
            if outcome == "sat":
                return fault, "AU", 0, None, [], "needs onfi_dq read back at an onfi_clk edge"
            if outcome == "abort":
                return fault, "ND", 0, None, [], f"aborted: {conflicts} conflict limit"
        outcome = "unsat"
        if (context.domain_reach[fault] >> RESET_DOMAIN) & 1:
            outcome, _ = solve_fault(context, fault, RESET_DOMAIN, False, False, conflicts)
        if outcome == "sat":
            return fault, "ND", 0, None, [], "needs a reset pattern other than the all-ones one"
        if outcome == "abort":
            return fault, "ND", 0, None, [], f"aborted: {conflicts} conflict limit"
        for free_clock, cause in ((False, "needs an SRAM output value"),
                                  (True, "needs a clock pin high at an output strobe")):
            found = "unsat"
            for domain in domains + ([RESET_DOMAIN] if (context.domain_reach[fault] >> RESET_DOMAIN) & 1 else []):
                found, _ = solve_fault(context, fault, domain, True, free_clock, conflicts, loose_pads=True)
                if found != "unsat":
                    break
            if found == "sat":
                return fault, "AU", 0, None, [], cause
            if found == "abort":
                return fault, "ND", 0, None, [], f"aborted: {conflicts} conflict limit"

        # no test at the scan cells, but the fault may still change what an SRAM stores
        frames = context.model.sram_nodes
        cone = set()
        stack = [node for node in context.sites[fault][0] if node not in frames]
        while stack:
            node = stack.pop()
            if node not in cone and node not in frames:
                cone.add(node)
                stack.extend(context.model.fanout_list[node])
        if cone & context.model.sram_sinks:
            return fault, "AU", 0, None, [], "seen only at an SRAM input"
        return fault, "UD", 0, None, [], "redundant"
    except OverflowError:
        return fault, "ND", 0, None, [], f"aborted: cone over {CONE_LIMIT} nodes"


CONTEXT = None
ONFI_DOMAIN = 1
RESET_DOMAIN = 3
SRAM_DOMAIN = 4
PRIMARY_REACH = 8
DOMAIN_ORDER = (0, 1, 2, 4)


def run(context):
    import multiprocessing

    import atpg

    global CONTEXT
    model, engine, sim, result = context.model, context.engine, context.sim, context.result
    context.mode_values = dict(atpg.CAPTURE)
    context.reset_mode_values = dict(atpg.CAPTURE, rst_n=0)
    context.sram_mode_values = dict(atpg.CAPTURE, dq_blind=1, **{f"{name}:drive": 0 for name in atpg.DQ})
    context.cube_limit = len(model.flops) // 4
    observe_nodes, observe_domains, observe_enables = context.observe
    context.observe_lookup = ({node: i for i, node in enumerate(observe_nodes)}, observe_nodes, observe_domains,
                              observe_enables)
    CONTEXT = context
    limit = context.args.sat_faults
    rng = context.rng
    q_of = {flop["q"]: index for index, flop in enumerate(model.flops)}
    solved = {}
    merged_total = 0

    def flush(pending):
        records = [record for record, _ in pending]
        block = atpg.pack(records, len(model.flops))
        planes = engine.blank()
        sim.settle_bidirs(planes, block)
        active = np.array([kind is None for kind in result.kind], dtype=np.int32)
        detect = context.fault_sim(planes, active, block)
        firsts = {}
        for i in np.nonzero(detect)[0]:
            word = int(detect[i])
            firsts.setdefault((word & -word).bit_length() - 1, []).append(int(i))
        for bit in sorted(firsts):
            index = len(context.patterns)
            context.patterns.append(atpg.extract(block, bit))
            for i in firsts[bit]:
                result.set(i, "DT", context.cause_of(block.domain[bit]), index)
        for _, target in pending:
            if result.kind[target] is None:
                result.set(target, "ND", "pattern rejected by simulation")

    # Engine threads and solver processes never run at once: the pool works while the
    # parent waits, and the parent simulates while the pool is idle.
    workers = max(1, context.args.threads)
    tried = set()
    refused = {}
    open_faults = [i for i in range(len(context.sites))
                   if result.kind[i] is None and i not in context.chain_candidates]
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        while True:
            queue = [i for i in open_faults if result.kind[i] is None and i not in tried]
            if not queue:
                break
            primaries = queue[:64]
            chosen = set(primaries)
            by_domain = {domain: [i for i in queue if i not in chosen and refused.get(i, 0) < context.args.merge_refusals
                                  and (context.domain_reach[i] >> domain) & 1]
                         for domain in DOMAIN_ORDER}
            used = {domain: 0 for domain in DOMAIN_ORDER}
            tasks = []
            for primary in primaries:
                tried.add(primary)
                if len(tried) > limit:
                    result.set(primary, "ND", f"aborted: {limit} targeted fault limit")
                    continue

                # further faults come from the domain that the primary fault is first tried in
                domain = next((d for d in DOMAIN_ORDER if (context.domain_reach[primary] >> d) & 1), 0)
                share = [i for i in by_domain[domain][used[domain]::len(primaries)] if i not in chosen]
                candidates = share[:context.args.merge_tries]
                chosen.update(candidates)
                used[domain] += 1
                tasks.append((primary, candidates))
            pending = []
            for task, answer in zip(tasks, pool.map(classify_fault, tasks, chunksize=1)):
                fault, outcome, domain, cube, merged, cause = answer
                solved[outcome] = solved.get(outcome, 0) + 1
                for candidate in set(task[1]) - set(merged):
                    refused[candidate] = refused.get(candidate, 0) + 1
                if outcome != "sat":
                    # the solver sees one pass of the clears, so it proves nothing for these
                    if outcome in ("UD", "AU") and fault in context.loose:
                        outcome, cause = "ND", "clears flops through a reset loop, no test found"
                    result.set(fault, outcome, cause)
                    continue
                merged_total += len(merged)
                record = {"domain": domain,
                          "state": rng.integers(0, 2, size=len(model.flops)).astype(np.uint8),
                          "pi": {name: int(rng.integers(0, 2)) for name in atpg.PI_ORDER},
                          "dq_value": {name: int(rng.integers(0, 2)) for name in atpg.DQ},
                          "dq_drive": {name: 0 for name in atpg.DQ}}
                for node, bit in cube.items():
                    label = model.labels[node]
                    if node in q_of:
                        record["state"][q_of[node]] = bit
                    elif label in record["pi"]:
                        record["pi"][label] = bit
                    elif label.endswith(":value") and label[:-6] in record["dq_value"]:
                        record["dq_value"][label[:-6]] = bit
                pending.append((record, fault))
            if pending:
                flush(pending)
            left = sum(1 for i in open_faults if result.kind[i] is None)
            atpg.log(f"sat: {len(tried)} faults targeted {sorted(solved.items())}, {merged_total} merged, {left} left, "
                     f"{len(context.patterns)} patterns ({time.time() - context.started:.1f} s)")
