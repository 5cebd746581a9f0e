#!/usr/bin/env python3
# ==============================================================================
# atpg.py  Stuck-at pattern generation for the NFE-1 scan netlist
# ==============================================================================

import argparse
import hashlib
import os
import pathlib
import sys
import time
import types

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chains as scan                                            # noqa: E402
import shift                                                     # noqa: E402
import generate                                                  # noqa: E402
import netlist                                                   # noqa: E402
from engine import ALL, Engine                                   # noqa: E402
from faults import FaultList, cell_unit                          # noqa: E402
from netlist import cone_of                                      # noqa: E402
from netlist import (AND, BUF, CONST0, CONST1, CONSTX, HOLD, INPUT, NOT, XOR,  # noqa: E402
                     NetlistError)

GENERATOR = "nfe1-atpg 1.1"
DOMAINS = ("core", "onfi", "host", "reset", "sram")
SRAM_DOMAIN = DOMAINS.index("sram")
CLOCK_OF = {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}
PI_ORDER = ([f"host_in_data[{i}]" for i in range(16)] +
            ["host_in_valid", "host_out_stop", "onfi_wr_n", "onfi_ale", "onfi_cle", "onfi_ce_n[0]",
             "onfi_ce_n[1]", "onfi_wp_n", "spi_sclk", "spi_cs_n", "spi_mosi"])
DQ = [f"onfi_dq[{i}]" for i in range(8)]
PO_ORDER = ([f"host_out_data[{i}]" for i in range(16)] +
            ["host_out_valid", "host_out_clk", "host_in_stop", "spi_miso", "bist_done", "bist_fail",
             "onfi_dqs", "onfi_rb_n[0]", "onfi_rb_n[1]"])
CAPTURE = {"test_mode": 1, "bist_mode": 0, "scan_en": 0, "rst_n": 1,
           "core_clk": 0, "onfi_clk": 0, "host_in_clk": 0, "dq_blind": 0}
SHIFT = dict(CAPTURE, scan_en=1)
SETUP = dict(CAPTURE, rst_n=0)


def log(message):
    print(message, flush=True)


def fail(message):
    print(f"ATPG FAIL: {message}", flush=True)
    sys.exit(1)


def plane_word(value):
    if value is None:
        return np.uint64(0), np.uint64(0)
    return (ALL, np.uint64(0)) if value == 0 else (np.uint64(0), ALL)


def bit_value(zero, one, bit):
    if (int(zero) >> bit) & 1:
        return 0
    if (int(one) >> bit) & 1:
        return 1
    return None


# ==============================================================================
# Model preparation
# ==============================================================================

def prepare(args):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    for path in (args.netlist, args.scan_report):
        if not pathlib.Path(path).is_file():
            fail(f"input missing: {path}")
    model = netlist.build_model(
        args.netlist, kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        sorted((kit / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_1P_*_bm_bist.v")))
    scan.assign_domains(model)
    missing = [name for name in list(CAPTURE) + PI_ORDER if name not in model.inputs]
    missing += [name for name in DQ if f"{name}:drive" not in model.inputs]
    outputs = dict(model.outputs)
    missing += [name for name in PO_ORDER if name not in outputs]
    if missing:
        fail(f"pads missing from the netlist: {missing}")
    return model


def final_next_states(model):
    """Next state of every flop: held where a clock gate is off, 0 while RESET_B is low."""
    for flop in model.flops:
        node = flop["next"]
        if flop["gates"]:
            enables = [model.gates[gate]["enable"] for gate in flop["gates"]]
            enable = enables[0] if len(enables) == 1 else model.add(AND, enables)
            node = model.add(HOLD, [enable, flop["q"], node], label=f"{flop['name']}:hold")
        reset = flop["pins"]["RESET_B"]
        flop["final"] = model.add(AND, [reset, node], label=f"{flop['name']}:next")
        flop["reset_final"] = model.add(AND, [reset, flop["q"]], label=f"{flop['name']}:reset")


def second_frame(model):
    """Copy of the falling-edge flops' fan-in after the rising edge of onfi_clk."""
    falling = [flop for flop in model.flops if flop["falling"]]
    if not falling:
        return {}
    rising_next = {flop["q"]: flop["final"] for flop in model.flops
                   if flop["domain"] == "onfi" and not flop["falling"]}
    onfi_clock = model.inputs["onfi_clk"]
    cone = cone_of(model, [flop["final"] for flop in falling])
    copies = {}
    high = model.add(CONST1, label="onfi_clk:high")
    for node in sorted(cone, key=lambda item: model.level_hint[item]):
        kind = model.types[node]
        if kind == INPUT:
            if node in rising_next:
                copies[node] = copies.get(rising_next[node], rising_next[node])
            elif node == onfi_clock:
                copies[node] = high
            continue
        if kind in (CONST0, CONST1, CONSTX):
            continue
        fanins = [copies.get(source, source) for source in model.fanins[node]]
        copies[node] = model.add(kind, fanins, label=model.labels[node] + ":rise")
    for flop in falling:
        flop["final_at_edge"] = flop["final"]
        flop["final"] = copies.get(flop["final"], flop["final"])
    return {node: copy for node, copy in copies.items() if model.types[node] != INPUT}


# ==============================================================================
# Captures through the SRAMs
# ==============================================================================
# An SRAM capture pulses core_clk three times with the other clocks still: a
# write at the first pulse can be read back (or written through) at the second,
# and the third captures what the macro outputs feed. Frames 2 and 3 are copies
# of the core domain's logic. A macro's memory holds only what this capture
# wrote, so every other word and every earlier output are unknown.

def copy_frame(model, roots, replaced, suffix):
    copies = {}
    for node in sorted(cone_of(model, roots), key=lambda item: model.level_hint[item]):
        if node in replaced:
            copies[node] = replaced[node]
            continue
        if not any(source in copies for source in model.fanins[node]):
            continue
        fanins = [copies.get(source, source) for source in model.fanins[node]]
        copies[node] = model.add(model.types[node], fanins, label=model.labels[node] + suffix)
    return copies


def macro_pins(model, macro, copies, gate_of_and):
    """Pins of one pulse: the BIST_EN selection applied, and the clock gates' enables."""
    pins = {name: [copies.get(node, node) for node in nodes] for name, nodes in macro["inputs"].items()}
    select = pins["A_BIST_EN"][0]
    chosen = {}
    for name in ("MEN", "WEN", "REN", "ADDR", "DIN", "BM"):
        chosen[name] = [model.add(HOLD, [select, normal, bist])
                        for normal, bist in zip(pins[f"A_{name}"], pins[f"A_BIST_{name}"])]
    clocks = []
    for pin in ("A_CLK", "A_BIST_CLK"):
        root, parity, gates, _ = scan.trace_clock(model, macro["inputs"][pin][0], gate_of_and)
        clocks.append((root, parity, tuple(gates)))
    if clocks[0] != clocks[1] or clocks[0][0] != "core_clk" or clocks[0][1]:
        raise NetlistError(f"{macro['name']}: clocks {clocks} are not one rising core_clk branch")
    enables = [copies.get(model.gates[gate]["enable"], model.gates[gate]["enable"]) for gate in clocks[0][2]]
    chosen["clocked"] = model.add(AND, enables) if enables else model.add(CONST1)
    return chosen


def sram_frames(model):
    """Frames 2 and 3 of the SRAM capture; sets flop["sram_final"] and returns the copies of each frame."""
    gate_of_and = {gate["clock"]: index for index, gate in enumerate(model.gates)}
    first_node = len(model.types)
    core = [flop for flop in model.flops if flop["domain"] == "core"]
    if any(flop["falling"] for flop in core):
        raise NetlistError("a falling-edge flop in the core domain")
    unknown = model.add(CONSTX, label="sram:unknown")
    finals = [flop["final"] for flop in core]
    sinks = [node for macro in model.macros for nodes in macro["inputs"].values() for node in nodes]
    enables = [gate["enable"] for gate in model.gates]

    # first pulse: a write through gives the written bits, a read unknown data
    first = {}
    outputs_two = {}
    for macro in model.macros:
        pins = macro_pins(model, macro, {}, gate_of_and)
        first[macro["name"]] = pins
        read = model.add(AND, [pins["MEN"][0], pins["REN"][0], pins["clocked"]])
        for bit, node in enumerate(macro["outputs"]["A_DOUT"]):
            written = model.add(AND, [pins["WEN"][0], pins["BM"][bit]])
            value = model.add(HOLD, [written, unknown, pins["DIN"][bit]])
            outputs_two[node] = model.add(HOLD, [read, unknown, value], label=model.labels[node] + ":sram2")
    replaced = {flop["q"]: flop["final"] for flop in core}
    replaced.update(outputs_two)
    second = copy_frame(model, finals + sinks + enables, replaced, ":sram2")

    # second pulse: a read of the word that the first pulse wrote
    outputs_three = {}
    for macro in model.macros:
        one = first[macro["name"]]
        two = macro_pins(model, macro, second, gate_of_and)
        same = model.add(AND, [model.add(NOT, [model.add(XOR, [a, b])]) for a, b in zip(one["ADDR"], two["ADDR"])])
        wrote = model.add(AND, [one["MEN"][0], one["WEN"][0], one["clocked"], same])
        read = model.add(AND, [two["MEN"][0], two["REN"][0], two["clocked"]])
        for bit, node in enumerate(macro["outputs"]["A_DOUT"]):
            stored = model.add(HOLD, [model.add(AND, [wrote, one["BM"][bit]]), unknown, one["DIN"][bit]])
            written = model.add(AND, [two["WEN"][0], two["BM"][bit]])
            value = model.add(HOLD, [written, stored, two["DIN"][bit]])
            outputs_three[node] = model.add(HOLD, [read, outputs_two[node], value], label=model.labels[node] + ":sram3")
    replaced = {flop["q"]: second.get(flop["final"], flop["final"]) for flop in core}
    replaced.update(outputs_three)
    third = copy_frame(model, finals, replaced, ":sram3")
    for flop in model.flops:
        flop["sram_final"] = third.get(flop["final"], flop["final"]) if flop["domain"] == "core" else flop["q"]
    model.sram_nodes = set(range(first_node, len(model.types)))
    return second, third


def build(args):
    """Gate model with its next states and time-frame copies, the collapsed faults and their sites."""
    try:
        model = prepare(args)
    except NetlistError as error:
        fail(str(error))
    final_next_states(model)
    order, fanouts, level = levels_of(model)
    model.level_hint = level
    fault_list = FaultList(model, fanouts)
    frame = second_frame(model)
    try:
        sram_second, sram_third = sram_frames(model)
    except NetlistError as error:
        fail(str(error))
    for port, observe, drive, value, enable in model.bidirs:
        model.labels[observe] += ":observe"
    quiet = {port: model.add(NOT, [drive], label=f"{port}:quiet") for port, _, drive, _, _ in model.bidirs}
    model.order, model.fanout_list = netlist.topological_order(model)
    sites = []
    for rep in fault_list.representatives:
        node, value = fault_list.site(rep)
        nodes = [node] + [copies[node] for copies in (frame, sram_second, sram_third) if node in copies]
        sites.append((nodes, value))
    return model, fault_list, frame, quiet, sites


def faulty_rows(engine, modes, sites, faults, watch):
    """Each fault with the values it gives the watched pins (zero and one planes), 256 at a time."""
    for start in range(0, len(faults), 256):
        batch = faults[start:start + 256]
        fz, fo = engine.fault_values(modes, [sites[i] for i in batch], watch)
        for row, i in enumerate(batch):
            yield i, fz[row], fo[row]


def in_shift(fz, fo):
    """The shift mode's bit of the zero and one planes."""
    return (fz >> np.uint64(1)) & np.uint64(1), (fo >> np.uint64(1)) & np.uint64(1)


def levels_of(model):
    order, fanouts = netlist.topological_order(model)
    level = [0] * len(model.types)
    for node in order:
        if model.fanins[node]:
            level[node] = 1 + max(level[source] for source in model.fanins[node])
    return order, fanouts, level


# ==============================================================================
# Pattern inputs
# ==============================================================================

class Patterns:
    """Input words of one block of up to 64 patterns."""

    def __init__(self, model, flops, rng, count=64):
        self.count = count
        self.domain = np.zeros(count, dtype=np.int64)
        self.state = rng.integers(0, 2**63, size=(len(flops),), dtype=np.uint64) * np.uint64(2) + \
            rng.integers(0, 2, size=(len(flops),), dtype=np.uint64)
        self.pi = {name: self._random(rng) for name in PI_ORDER}
        self.dq_value = {name: self._random(rng) for name in DQ}
        self.dq_drive = {name: np.uint64(0) for name in DQ}
        self.blind = np.uint64(0)

    def mask(self, domain):
        word = 0
        for bit in range(self.count):
            if self.domain[bit] == domain:
                word |= 1 << bit
        return np.uint64(word)

    @staticmethod
    def _random(rng):
        return rng.integers(0, 2**63, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, dtype=np.uint64)


class Simulator:
    def __init__(self, model, engine):
        self.model = model
        self.engine = engine

    def apply(self, planes, patterns, constants=CAPTURE, state=None, clocks=None):
        model, engine = self.model, self.engine
        reset = patterns.mask(DOMAINS.index("reset"))
        for name, value in constants.items():
            zero, one = plane_word(value)
            if name == "rst_n" and value == 1:
                zero, one = reset, ~reset
            if clocks and name in clocks:
                zero, one = ~clocks[name], clocks[name]
            engine.set(planes, model.inputs[name], zero, one)
        engine.set(planes, model.inputs["dq_blind"], ~patterns.blind, patterns.blind)
        for name in PI_ORDER:
            word = patterns.pi[name]
            engine.set(planes, model.inputs[name], ~word, word)
        for name in DQ:
            drive = patterns.dq_drive[name]
            value = patterns.dq_value[name]
            engine.set(planes, model.inputs[f"{name}:drive"], ~drive, drive)
            engine.set(planes, model.inputs[f"{name}:value"], ~value, value)
        words = patterns.state if state is None else state
        q_index = self.q_index
        if isinstance(words, tuple):
            planes[0][q_index] = words[0]
            planes[1][q_index] = words[1]
        else:
            planes[0][q_index] = ~words
            planes[1][q_index] = words
        engine.good(planes)

    def setup(self):
        self.q_index = self.engine.new[np.array([flop["q"] for flop in self.model.flops])]
        self.final_index = self.engine.new[np.array([flop["final"] for flop in self.model.flops])]
        self.reset_index = self.engine.new[np.array([flop["reset_final"] for flop in self.model.flops])]
        self.sram_index = self.engine.new[np.array([flop["sram_final"] for flop in self.model.flops])]
        self.flop_domain = np.array([DOMAINS.index(flop["domain"]) for flop in self.model.flops])
        self.falling = np.array([flop["falling"] for flop in self.model.flops])

    def captured(self, planes, patterns):
        """Flop state after the capture edges, as (zero, one) words."""
        zero = planes[0][self.q_index].copy()
        one = planes[1][self.q_index].copy()
        next_zero = planes[0][self.final_index]
        next_one = planes[1][self.final_index]
        for domain in range(3):
            mask = np.uint64(0)
            for bit in range(patterns.count):
                if patterns.domain[bit] == domain:
                    mask |= np.uint64(1) << np.uint64(bit)
            if not mask:
                continue
            chosen = self.flop_domain == domain
            zero[chosen] = (zero[chosen] & ~mask) | (next_zero[chosen] & mask)
            one[chosen] = (one[chosen] & ~mask) | (next_one[chosen] & mask)
        for domain, index in ((DOMAINS.index("reset"), self.reset_index), (SRAM_DOMAIN, self.sram_index)):
            mask = patterns.mask(domain)
            if mask:
                zero = (zero & ~mask) | (planes[0][index] & mask)
                one = (one & ~mask) | (planes[1][index] & mask)
        return zero, one

    def settle_bidirs(self, planes, patterns):
        """Drive onfi_dq only where the good chip keeps its pad enable low through the capture."""
        model, engine = self.model, self.engine
        for name in DQ:
            patterns.dq_drive[name] = np.uint64(0)
        patterns.blind = np.uint64(0)
        self.apply(planes, patterns)
        quiet = {}
        for port, _, _, _, enable in model.bidirs:
            quiet[port] = engine.value(planes, enable)[0]
        after = self.captured(planes, patterns)
        onfi = np.uint64(0)
        for bit in range(patterns.count):
            if patterns.domain[bit] == 1:
                onfi |= np.uint64(1) << np.uint64(bit)
        later = engine.blank()
        self.apply(later, patterns, state=after)
        for port, _, _, _, enable in model.bidirs:
            quiet[port] &= engine.value(later, enable)[0]
        if onfi:
            mid_zero = planes[0][self.q_index].copy()
            mid_one = planes[1][self.q_index].copy()
            rising = (self.flop_domain == 1) & ~self.falling
            mid_zero[rising] = after[0][rising]
            mid_one[rising] = after[1][rising]
            middle = engine.blank()
            self.apply(middle, patterns, state=(mid_zero, mid_one), clocks={"onfi_clk": onfi})
            for port, _, _, _, enable in model.bidirs:
                quiet[port] &= engine.value(middle, enable)[0] | ~onfi
        # the tester leaves DQ alone in a reset capture, and in an SRAM
        # capture, whose later pulses the quiet check does not see
        valid = np.uint64((1 << patterns.count) - 1) if patterns.count < 64 else ALL
        reset = patterns.mask(DOMAINS.index("reset"))
        sram = patterns.mask(SRAM_DOMAIN)
        for name in DQ:
            patterns.dq_drive[name] = quiet[name] & valid & ~reset & ~sram

        # The DDR muxes switch the DQ pads at the very onfi_clk edge that samples
        # them, so a zero-delay simulation races. In an onfi capture where the chip
        # may drive DQ at either edge, every DQ read-back is unknown.
        every_quiet = ALL
        for name in DQ:
            every_quiet &= quiet[name]
        patterns.blind = (onfi & ~every_quiet & valid) | sram
        self.apply(planes, patterns)


def pack(records, flops_count):
    """Block of patterns from single-pattern records."""
    block = Patterns.__new__(Patterns)
    block.count = len(records)
    block.domain = np.array([record["domain"] for record in records] + [0] * (64 - len(records)))
    weights = (np.uint64(1) << np.arange(len(records), dtype=np.uint64))
    state = np.zeros(flops_count, dtype=np.uint64)
    for bit, record in enumerate(records):
        state |= record["state"].astype(np.uint64) * weights[bit]
    block.state = state
    block.pi = {name: np.uint64(sum(int(record["pi"][name]) << bit for bit, record in enumerate(records)))
                for name in PI_ORDER}
    block.dq_value = {name: np.uint64(sum(int(record["dq_value"][name]) << bit for bit, record in enumerate(records)))
                      for name in DQ}
    block.dq_drive = {name: np.uint64(sum(int(record["dq_drive"][name]) << bit for bit, record in enumerate(records)))
                      for name in DQ}
    block.blind = np.uint64(sum(int(record.get("blind", 0)) << bit for bit, record in enumerate(records)))
    return block


def extract(block, bit):
    shift = np.uint64(bit)
    return {"domain": int(block.domain[bit]),
            "state": ((block.state >> shift) & np.uint64(1)).astype(np.uint8),
            "pi": {name: (int(block.pi[name]) >> bit) & 1 for name in PI_ORDER},
            "dq_value": {name: (int(block.dq_value[name]) >> bit) & 1 for name in DQ},
            "dq_drive": {name: (int(block.dq_drive[name]) >> bit) & 1 for name in DQ},
            "blind": (int(block.blind) >> bit) & 1}


def constant_planes(model, engine, modes, flop_state=None):
    """One pattern bit per mode dictionary, every unnamed input unknown."""
    planes = engine.blank()
    for name in set().union(*modes):
        zero = one = 0
        for bit, mode in enumerate(modes):
            value = mode.get(name)
            if value == 0:
                zero |= 1 << bit
            elif value == 1:
                one |= 1 << bit
        engine.set(planes, model.inputs[name], np.uint64(zero), np.uint64(one))
    for name in DQ:
        engine.set(planes, model.inputs[f"{name}:drive"], ALL, np.uint64(0))
    if flop_state is not None:
        planes[0][flop_state[0]] = flop_state[1]
        planes[1][flop_state[0]] = flop_state[2]
    engine.good(planes, settle=False)
    return planes


# ==============================================================================
# Chain test
# ==============================================================================

def chain_test_bits(chain_list, model, reset_value, length):
    """Compared bits of the chain test: SI strings, SO strings and per-link seen values."""
    si = [(i >> 1) & 1 for i in range(length + 1)]
    loads = []
    unloads = []
    seen = []
    for chain in chain_list:
        size = len(chain["flops"])
        offset = 1 if model.flops[chain["flops"][0]]["falling"] else 0
        first_load = [si[length - 1 + offset - p] for p in range(size)]
        reset = [reset_value[flop] for flop in chain["flops"]]
        values = [[False, False] for _ in range(size + 1)]
        every = set()
        unload_one = []
        unload_two = []
        for j in range(length + 1):
            if j <= size - 1:
                bit = reset[size - 1 - j]
                unload_one.append(bit)
                if bit is not None:
                    for link in range(size - j, size + 1):
                        values[link][bit] = True
                unload_two.append(first_load[size - 1 - j])
                every.add(first_load[size - 1 - j])
            else:
                unload_one.append(si[j - size + offset])
                unload_two.append(si[j - size + offset])
                every.add(si[j - size + offset])
        for link in values:
            for bit in every:
                link[bit] = True
        loads.append(si)
        unloads.append((unload_one, unload_two))
        seen.append(values)
    return si, unloads, seen


# ==============================================================================
# Flow
# ==============================================================================

class Result:
    def __init__(self, count):
        self.kind = [None] * count
        self.cause = [""] * count
        self.pattern = [""] * count

    def set(self, index, kind, cause, pattern=""):
        if self.kind[index] is None:
            self.kind[index] = kind
            self.cause[index] = cause
            self.pattern[index] = pattern


def main():
    parser = argparse.ArgumentParser(description="Stuck-at scan patterns for the NFE-1 netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", required=True, help="compiled fault simulator library")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--random-blocks", type=int, default=400)
    parser.add_argument("--random-stop", type=int, default=64, help="fewest new faults that keep a random block")
    parser.add_argument("--sram-blocks", type=int, default=40, help="most random blocks of SRAM captures")
    parser.add_argument("--sram-stop", type=int, default=16, help="fewest new faults that keep an SRAM block")
    parser.add_argument("--sequence-patterns", type=int, default=8,
                        help="patterns after the chain test in which undetected faults are simulated")
    parser.add_argument("--sequence-faults", type=int, default=None,
                        help="most undetected faults simulated, the first by index (all by default)")
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--merge-conflicts", type=int, default=300)
    parser.add_argument("--merge-tries", type=int, default=64, help="further faults tried per deterministic pattern")
    parser.add_argument("--merge-reach", type=int, default=6, help="observation points encoded per merged fault")
    parser.add_argument("--merge-refusals", type=int, default=4, help="failed merges before a fault is not offered")
    parser.add_argument("--sat-faults", type=int, default=100000, help="most faults given to the solver")
    args = parser.parse_args()
    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    model, fault_list, frame, quiet, sites = build(args)
    engine = Engine(args.engine, model, args.threads)
    sim = Simulator(model, engine)
    sim.setup()
    log(f"model {len(model.cells)} cells {len(model.flops)} flops {len(model.idle_flops)} idle flops "
        f"{len(model.gates)} clock gates "
        f"{len(model.types)} nodes ({time.time() - started:.1f} s)")

    # mode constants
    flops = model.flops
    reset_pins = [flop["pins"]["RESET_B"] for flop in flops]
    modes = constant_planes(model, engine, [CAPTURE, SHIFT, SETUP])
    zero, one = engine.values(modes, reset_pins)
    not_held = [flop["name"] for i, flop in enumerate(flops) if not (int(one[i]) & 1)]
    if not_held:
        fail(f"{len(not_held)} flops have RESET_B not constant 1 in capture, such as {not_held[:5]}")
    reset_value = [0 if int(zero[i]) & 4 else None for i in range(len(flops))]
    scan_enables = engine.values(modes, [flop["pins"]["SCE"] for flop in flops])[1]
    if any(not (int(word) & 2) for word in scan_enables):
        fail("a scan flop's SCE is not 1 in shift")

    def shift_value(node):
        z, o = engine.value(modes, node)
        return bit_value(z, o, 1)

    try:
        chain_list = scan.trace_chains(model, shift_value)
        problems = scan.check_chains(model, chain_list, scan.read_scan_report(args.scan_report))
    except NetlistError as error:
        fail(str(error))
    if problems:
        for problem in problems:
            print(f"chain mismatch: {problem}")
        fail("traced chains disagree with the scan report")
    length = max(len(chain["flops"]) for chain in chain_list)
    positions = {}
    for k, chain in enumerate(chain_list):
        for p, flop in enumerate(chain["flops"]):
            positions[flop] = (k, p)
    log(f"chains {[len(chain['flops']) for chain in chain_list]} shift length {length}")

    # faults
    reps = fault_list.representatives
    rep_index = {rep: i for i, rep in enumerate(reps)}
    result = Result(len(reps))

    # chain test in the good machine
    si_chain, stream_unloads, seen = chain_test_bits(chain_list, model, reset_value, length)
    try:
        chain_test = shift.ChainTest(model, engine, chain_list, reset_value, length, si_chain, SHIFT,
                                     PI_ORDER, DQ)
    except NetlistError as error:
        fail(str(error))
    chain_unloads = [(chain_test.unload(k, 0), chain_test.unload(k, 1)) for k in range(len(chain_list))]
    if chain_unloads != [tuple(pair) for pair in stream_unloads]:
        fail("chain test unload strings differ between the shift simulation and the stream model")

    # chain test: shift path
    link_of = {}
    for k, chain in enumerate(chain_list):
        for link_index, link in enumerate(chain["links"]):
            for cell_index, pin in link:
                link_of[(cell_index, pin)] = (k, link_index)
    chain_candidates = set()
    for i, rep in enumerate(reps):
        cell_index, pin, value = fault_list.keys[rep]
        if (cell_index, pin) in link_of:
            k, link_index = link_of[(cell_index, pin)]
            if seen[k][link_index][1 - value]:
                chain_candidates.add(i)
                result.set(i, "DT", "chain test: shift path", "chain")

    # chain test: clock network
    gate_of_and = {gate["clock"]: index for index, gate in enumerate(model.gates)}
    clock_flops = {}
    for index, flop in enumerate(flops):
        _, _, _, path = scan.trace_clock(model, flop["pins"]["CLK"], gate_of_and)
        for node in [flop["pins"]["CLK"]] + path[:-1]:
            clock_flops.setdefault(node, []).append(index)
    for gate in model.gates:
        clock_flops.setdefault(gate["pins"]["CLK"], [])
    for i, (nodes, value) in enumerate(sites):
        if nodes[0] in clock_flops and result.kind[i] is None:
            chain_candidates.add(i)
            held = {flop: reset_value[flop] for flop in clock_flops[nodes[0]]}
            if held and chain_test.held_credit(held):
                result.set(i, "DT", "chain test: clock stopped", "chain")
            else:
                result.set(i, "ND", "clock stopped: no compared opposite bit in the chain test")

    reset_cone = cone_of(model, reset_pins)
    reset_faults = [i for i, (nodes, _) in enumerate(sites) if nodes[0] in reset_cone and result.kind[i] is None]

    # Faults that reach a RESET_B, in one pass: the chain test credits a flop
    # held in reset through the shift, and the capture and the load must
    # allow for flops that the fault can clear outside the reset pattern.
    shift_held = engine.values(modes, reset_pins)[1]
    if any(not (int(word) & 2) for word in shift_held):
        fail("a flop's RESET_B is not constant 1 in shift")
    looped = set()
    blocked = {}
    unsure = {}
    loose = set()
    falling_index = [f for f, flop in enumerate(flops) if flop["falling"]]
    for i, fz, fo in faulty_rows(engine, modes, sites, reset_faults, reset_pins):
        # chain test: flops held in reset during shift
        shift_zero, shift_one = in_shift(fz, fo)
        held = {int(f): 0 for f in np.nonzero(shift_zero)[0]}
        if np.all(shift_zero | shift_one) and held and chain_test.held_credit(held):
            result.set(i, "DT", "chain test: held in reset", "chain")

        # flops that the fault can clear in capture or during the load
        looped.add(i)
        clearable = np.nonzero((fo & np.uint64(3)) != np.uint64(3))[0]
        unsettled = ((fz | fo) >> np.uint64(2)) & np.uint64(1)
        if len(clearable) or not np.all(unsettled):
            loose.add(i)
        if not len(clearable):
            continue

        # a clearable flop spoils every bit that is unloaded through it
        deepest = {}
        for f in clearable:
            k, p = positions[int(f)]
            deepest[k] = max(deepest.get(k, -1), p)
        barred = []
        for k, p in deepest.items():
            barred += chain_list[k]["flops"][:p + 1]
        if any(flops[int(f)]["domain"] == "onfi" and not flops[int(f)]["falling"] for f in clearable):
            barred += falling_index
        barred = sorted(set(barred))
        blocked[i] = barred + [len(flops) + f for f in barred]

        # a flop cleared during the load spoils the bits shifted in behind it
        shallowest = {}
        for f in np.nonzero((fo & np.uint64(2)) == 0)[0]:
            k, p = positions[int(f)]
            shallowest[k] = min(shallowest.get(k, p), p)
        spoiled = []
        for k, p in shallowest.items():
            spoiled += chain_list[k]["flops"][p:]
        if spoiled:
            unsure[i] = sorted(spoiled)
    log(f"reset loops: {len(looped)} faults reach a RESET_B, {len(blocked)} can clear flops in capture or "
        f"shift, {len(unsure)} during the load, {len(loose)} not exact in the solver")

    # chain test: scan enable stuck-at-0
    flop_enables = [flop["pins"]["SCE"] for flop in flops]
    gate_enables = [gate["pins"]["SCE"] for gate in model.gates]
    enable_pins = flop_enables + gate_enables
    copies = [frame[pin] for pin in enable_pins if pin in frame]
    enable_cone = cone_of(model, enable_pins + copies)
    pure = set(enable_pins + copies)
    for node in sorted(enable_cone, key=lambda item: -engine.level[item]):
        sinks = model.fanout_list[node]
        if node not in pure and sinks and all(sink in pure for sink in sinks):
            pure.add(node)
    q_flop = {flop["q"]: index for index, flop in enumerate(flops)}

    def data_isolated(flop):
        k, p = positions[flop]
        for node in cone_of(model, [flops[flop]["pins"]["D"]]):
            other = q_flop.get(node)
            if other is not None and positions[other][0] == k and positions[other][1] >= p:
                return False
        return True

    # A fault of either polarity counts here when it takes some enable pin to
    # 0 or X in shift, since the network also carries the inverted enable.
    enable_faults = [i for i, (nodes, value) in enumerate(sites)
                     if nodes[0] in enable_cone and result.kind[i] is None]
    for i, fz, fo in faulty_rows(engine, modes, sites, enable_faults, enable_pins):
        shift_zero, shift_one = in_shift(fz, fo)
        if np.all(shift_one & ~shift_zero):
            continue
        chain_candidates.add(i)
        if sites[i][0][0] not in pure:
            result.set(i, "ND", "scan enable stuck-at-0: also reaches functional logic")
            continue
        if not np.all(shift_zero | shift_one):
            result.set(i, "ND", "scan enable stuck-at-0: SCE unknown in shift")
            continue
        off = np.nonzero(shift_zero)[0]
        stopped_flops = [int(f) for f in off if f < len(flops)]
        stopped_gates = [int(g) - len(flops) for g in off if g >= len(flops)]
        isolated = len(stopped_flops) == 1 and not stopped_gates and data_isolated(stopped_flops[0])
        credited, cause = chain_test.enable_credit(stopped_flops, stopped_gates, isolated)
        result.set(i, "DT" if credited else "ND", cause, "chain" if credited else "")


    counts = {}
    for kind, cause in zip(result.kind, result.cause):
        if kind:
            counts[(kind, cause)] = counts.get((kind, cause), 0) + 1
    log(f"chain test classes {sorted(counts.items())} ({time.time() - started:.1f} s)")

    context = types.SimpleNamespace(
        args=args, model=model, engine=engine, sim=sim, sites=sites, result=result,
        chain_candidates=chain_candidates, reset_cone=reset_cone, fault_list=fault_list, reps=reps,
        chains=chain_list, chain_unloads=chain_unloads, chain_si=si_chain, length=length, chain_test=chain_test,
        reset_value=reset_value, positions=positions, quiet=quiet, rng=rng, started=started, out=out,
        modes=modes, looped=looped, blocked=blocked, unsure=unsure, loose=loose)
    generate.run(context)


if __name__ == "__main__":
    main()
