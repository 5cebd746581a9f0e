# ==============================================================================
# shift.py  Good-machine chain test and shift-mode fault credit
# ==============================================================================

import numpy as np

from netlist import NetlistError

UNKNOWN = -1


def word_bits(zero, one, count):
    """(nodes,) plane words to a (count, nodes) int8 matrix of 0, 1 and UNKNOWN."""
    shifts = np.arange(count, dtype=np.uint64)[:, None]
    ones = ((one[None, :] >> shifts) & np.uint64(1)).astype(bool)
    zeros = ((zero[None, :] >> shifts) & np.uint64(1)).astype(bool)
    out = np.full(ones.shape, UNKNOWN, dtype=np.int8)
    out[zeros] = 0
    out[ones] = 1
    return out


def bit_words(matrix):
    """(count, nodes) matrix to (zero, one) plane words."""
    weights = np.uint64(1) << np.arange(matrix.shape[0], dtype=np.uint64)
    zero = ((matrix == 0).astype(np.uint64) * weights[:, None]).sum(axis=0, dtype=np.uint64)
    one = ((matrix == 1).astype(np.uint64) * weights[:, None]).sum(axis=0, dtype=np.uint64)
    return zero, one


class ChainTest:
    """Both load_unload calls of the chain test, pulse by pulse, in the good machine."""

    def __init__(self, model, engine, chains, reset_value, length, scan_in, constants, pi_order, dq):
        self.model = model
        self.chains = chains
        self.length = length
        self.pulses = 2 * length
        flops = model.flops
        count = len(flops)
        self.chain_of = np.zeros(count, dtype=np.int64)
        self.position = np.zeros(count, dtype=np.int64)
        self.upstream = np.full(count, -1, dtype=np.int64)
        self.chain_length = np.array([len(chain["flops"]) for chain in chains])
        for k, chain in enumerate(chains):
            for p, flop in enumerate(chain["flops"]):
                self.chain_of[flop] = k
                self.position[flop] = p
                if p:
                    self.upstream[flop] = chain["flops"][p - 1]
        self.falling = np.array([flop["falling"] for flop in flops])
        heads = self.upstream < 0

        # shift register states, before[m] is the state after m pulses
        before = np.full((self.pulses + 1, count), UNKNOWN, dtype=np.int8)
        state = np.array([UNKNOWN if value is None else value for value in reset_value], dtype=np.int8)
        rising_char = np.zeros(self.pulses, dtype=np.int8)
        falling_char = np.zeros(self.pulses, dtype=np.int8)
        for m in range(self.pulses):
            vector = m % length + 1
            rising_char[m] = int(scan_in[vector - 1])
            falling_char[m] = int(scan_in[vector])
        for m in range(self.pulses):
            before[m] = state
            new = state[np.maximum(self.upstream, 0)]
            new[heads & ~self.falling] = rising_char[m]
            new[heads & self.falling] = falling_char[m]
            state = new
        before[self.pulses] = state
        self.before = before

        # every pin the shift analysis reads
        d_pins = np.array([flop["pins"]["D"] for flop in flops])
        scd_pins = np.array([flop["pins"]["SCD"] for flop in flops])
        gate_pins = np.array([gate["pins"]["GATE"] for gate in model.gates])
        self.d_value = np.full((self.pulses, count), UNKNOWN, dtype=np.int8)
        self.gate_value = np.full((self.pulses, len(model.gates)), UNKNOWN, dtype=np.int8)
        scan_data = np.full((self.pulses, count), UNKNOWN, dtype=np.int8)
        q_nodes = np.array([flop["q"] for flop in flops])
        si_pins = [name for name in pi_order if name.startswith("host_in_data[") and int(name[13:-1]) < len(chains)]
        for start in range(0, self.pulses, 64):
            stop = min(self.pulses, start + 64)
            width = stop - start
            for phase in ("rise", "fall"):
                planes = engine.blank()
                for name, value in constants.items():
                    if name in ("core_clk", "onfi_clk", "host_in_clk"):
                        value = 1 if phase == "fall" else 0
                    word = np.uint64((1 << width) - 1)
                    engine.set(planes, model.inputs[name], word if value == 0 else np.uint64(0),
                               word if value == 1 else np.uint64(0))
                chars = rising_char if phase == "rise" else falling_char
                char_zero, char_one = bit_words(chars[start:stop, None])
                for name in pi_order:
                    if name in si_pins:
                        engine.set(planes, model.inputs[name], char_zero[0], char_one[0])
                    else:
                        engine.set(planes, model.inputs[name], np.uint64((1 << width) - 1), np.uint64(0))
                for name in dq:
                    engine.set(planes, model.inputs[f"{name}:drive"], np.uint64((1 << width) - 1), np.uint64(0))
                states = before[start:stop].copy()
                if phase == "fall":
                    after = before[start + 1:stop + 1]
                    states[:, ~self.falling] = after[:, ~self.falling]
                zero, one = bit_words(states)
                index = engine.new[q_nodes]
                planes[0][index] = zero
                planes[1][index] = one
                engine.good(planes)
                chosen = ~self.falling if phase == "rise" else self.falling
                d_zero, d_one = engine.values(planes, d_pins)
                self.d_value[start:stop, chosen] = word_bits(d_zero, d_one, width)[:, chosen]
                s_zero, s_one = engine.values(planes, scd_pins)
                scan_data[start:stop, chosen] = word_bits(s_zero, s_one, width)[:, chosen]
                if phase == "rise":
                    g_zero, g_one = engine.values(planes, gate_pins)
                    self.gate_value[start:stop] = word_bits(g_zero, g_one, width)

        # the simulated SCD must be the value the shift register takes
        taken = before[1:]
        wrong = (taken != UNKNOWN) & (scan_data != taken)
        if wrong.any():
            m, flop = np.argwhere(wrong)[0]
            raise NetlistError(f"shift model: {flops[flop]['name']} SCD {scan_data[m, flop]} at pulse {m}, "
                               f"shift register gives {taken[m, flop]}")

        # flops under each clock gate
        self.gate_flops = [[] for _ in model.gates]
        for index, flop in enumerate(flops):
            for gate in flop["gates"]:
                self.gate_flops[gate].append(index)
        self.gate_flops = [np.array(items, dtype=np.int64) for items in self.gate_flops]

        # first pulse at which a flop taking D would differ from the good machine
        differ = (self.d_value != taken) | (self.d_value == UNKNOWN) | (taken == UNKNOWN)
        unknown = (self.d_value == UNKNOWN) | (taken == UNKNOWN)
        self.flop_first = np.where(differ.any(axis=0), differ.argmax(axis=0), -1)
        self.flop_first_unknown = np.array([bool(unknown[m, f]) if m >= 0 else False
                                            for f, m in enumerate(self.flop_first)])

        # first pulse at which a gate with only GATE as enable would hold a changing flop
        self.gate_first = np.full(len(model.gates), -1, dtype=np.int64)
        self.gate_first_unknown = np.zeros(len(model.gates), dtype=bool)
        for g, members in enumerate(self.gate_flops):
            if not len(members):
                continue
            old = before[:-1][:, members]
            new = taken[:, members]
            changing = (old != new) | (old == UNKNOWN) | (new == UNKNOWN)
            gate = self.gate_value[:, g]
            risky = ((gate == 0) | (gate == UNKNOWN)) & changing.any(axis=1)
            if risky.any():
                m = int(risky.argmax())
                self.gate_first[g] = m
                self.gate_first_unknown[g] = bool(gate[m] == UNKNOWN or
                                                  (changing[m] & ((old[m] == UNKNOWN) | (new[m] == UNKNOWN))).any())

    # ==========================================================================
    # Unload strings
    # ==========================================================================
    def unload(self, chain, call):
        """Expected SO values of one load_unload of the chain test."""
        last = self.chains[chain]["flops"][-1]
        start = call * self.length
        return [None if value == UNKNOWN else int(value) for value in self.before[start:start + self.length + 1, last]]

    def reaches(self, flop, count):
        """A deviation held by the flop after count pulses shows at a compared SO bit."""
        k = self.chain_of[flop]
        return count + self.chain_length[k] - 1 - self.position[flop] <= self.pulses

    # ==========================================================================
    # Fault credit
    # ==========================================================================
    def held_credit(self, held):
        """held: {flop: value it keeps through the chain test, None if unknown}."""
        last = {}
        for flop, value in held.items():
            k = self.chain_of[flop]
            if self.position[flop] >= self.position[last.get(k, flop)]:
                last[k] = flop
        for k, flop in sorted(last.items()):
            value = held[flop]
            room = self.pulses - (self.chain_length[k] - 1 - self.position[flop])
            column = self.before[:room + 1, flop]

            # a flop with no known start value holds one of them, so it needs both to pass
            if value is None:
                if (column == 0).any() and (column == 1).any():
                    return True
            elif ((column != UNKNOWN) & (column != value)).any():
                return True
        return False

    def known_deviation(self, flop):
        """First pulse whose D and SCD are known and differ and whose bit is still compared."""
        taken = self.before[1:, flop]
        data = self.d_value[:, flop]
        pulses = np.nonzero((data != UNKNOWN) & (taken != UNKNOWN) & (data != taken))[0]
        for m in pulses:
            if self.reaches(flop, int(m) + 1):
                return int(m)
        return -1

    def enable_credit(self, flops, gates, isolated=False):
        """SCE at 0 on the given flops and clock gates. Returns (credited, cause).

        isolated: a single flop whose D cone holds neither itself nor a flop after it in
        its chain, so the faulty D equals the good D in every shift cycle."""
        credited, cause = self._literal_credit(flops, gates)
        if credited or not isolated or len(flops) != 1 or len(gates):
            return credited, cause
        if self.known_deviation(int(flops[0])) >= 0:
            return True, "chain test: scan enable stuck-at-0 at a later known deviation"
        return credited, cause

    def _literal_credit(self, flops, gates):
        flops = np.asarray(sorted(flops), dtype=np.int64)
        gates = np.asarray(sorted(gates), dtype=np.int64)
        if any(self.falling[self.gate_flops[g]].any() for g in gates):
            return False, "scan enable stuck-at-0: gate of a falling-edge flop not analysed"
        firsts = []
        if len(flops):
            firsts += [m for m in self.flop_first[flops] if m >= 0]
        if len(gates):
            firsts += [m for m in self.gate_first[gates] if m >= 0]
        if not firsts:
            return False, "scan enable stuck-at-0: D equals SCD and clocks run in every shift cycle"
        first = min(firsts)
        affected = set(int(f) for f in flops)
        for g in gates:
            affected.update(int(f) for f in self.gate_flops[g])
        deviating = []
        for f in flops:
            if self.flop_first[f] == first:
                if self.flop_first_unknown[f]:
                    return False, "scan enable stuck-at-0: first shift deviation unknown"
                deviating.append(int(f))
        for g in gates:
            if self.gate_first[g] == first:
                if self.gate_first_unknown[g]:
                    return False, "scan enable stuck-at-0: first shift deviation unknown"
                if self.gate_value[first, g] == 0:
                    members = self.gate_flops[g]
                    moving = self.before[first, members] != self.before[first + 1, members]
                    deviating += [int(f) for f in members[moving]]
        last = {}
        for f in affected:
            k = self.chain_of[f]
            last[k] = max(last.get(k, -1), self.position[f])
        for f in sorted(deviating):
            if self.position[f] == last[self.chain_of[f]] and self.reaches(f, first + 1):
                return True, "chain test: scan enable stuck-at-0"
        return False, "scan enable stuck-at-0: deviation passes another faulty flop or is not compared"
