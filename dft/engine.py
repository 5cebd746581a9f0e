# ==============================================================================
# engine.py  Python binding of the compiled fault simulator
# ==============================================================================

import ctypes

import numpy as np

from netlist import INPUT

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
INT_P = ctypes.POINTER(ctypes.c_int)
WORD_P = ctypes.POINTER(ctypes.c_uint64)


def int_pointer(array):
    return array.ctypes.data_as(INT_P)


def word_pointer(array):
    return array.ctypes.data_as(WORD_P)


class Planes(tuple):
    """(zero, one) value planes; loaded keeps the flop words from before the clears."""

    loaded = None


class Engine:
    """Nodes renumbered by level; callers keep the model's own numbers."""

    def __init__(self, library_path, model, threads):
        self.library = ctypes.CDLL(library_path)
        self.library.engine_create.restype = ctypes.c_void_p
        self.library.engine_create.argtypes = [ctypes.c_int, INT_P, INT_P, INT_P, INT_P, ctypes.c_int]
        self.library.engine_good.argtypes = [ctypes.c_void_p, WORD_P, WORD_P]
        self.library.engine_settle.argtypes = [ctypes.c_void_p, WORD_P, WORD_P]
        self.library.engine_resets.argtypes = [ctypes.c_void_p, ctypes.c_int, INT_P, INT_P]
        self.library.engine_fault_sim.argtypes = [ctypes.c_void_p, WORD_P, WORD_P, ctypes.c_int, INT_P, INT_P,
                                                  INT_P, INT_P, ctypes.c_int, INT_P, WORD_P, INT_P, INT_P, INT_P,
                                                  INT_P, INT_P, INT_P, WORD_P, WORD_P, WORD_P]
        self.library.engine_fault_values.argtypes = [ctypes.c_void_p, WORD_P, WORD_P, ctypes.c_int, INT_P, INT_P,
                                                     INT_P, ctypes.c_int, INT_P, WORD_P, WORD_P]
        self.library.engine_free.argtypes = [ctypes.c_void_p]
        count = len(model.types)
        level = [0] * count
        for node in model.order:
            fanins = model.fanins[node]
            if fanins:
                level[node] = 1 + max(level[source] for source in fanins)
        self.level = level
        order = sorted(range(count), key=lambda node: (level[node], node))
        self.new = np.empty(count, dtype=np.int64)
        self.new[np.array(order)] = np.arange(count)
        kinds = np.array([model.types[node] for node in order], dtype=np.int32)
        levels = np.array([level[node] for node in order], dtype=np.int32)
        starts = [0]
        flat = []
        for node in order:
            flat.extend(int(self.new[source]) for source in model.fanins[node])
            starts.append(len(flat))
        self.count = count
        self._kinds = kinds
        self._levels = levels
        self._starts = np.array(starts, dtype=np.int32)
        self._flat = np.array(flat, dtype=np.int32)
        self.handle = self.library.engine_create(count, int_pointer(kinds), int_pointer(levels),
                                                 int_pointer(self._starts), int_pointer(self._flat), threads)

        # asynchronous clears of the flops
        self._reset_pins = np.ascontiguousarray(
            self.new[np.array([flop["pins"]["RESET_B"] for flop in model.flops])], dtype=np.int32)
        self._reset_q = np.ascontiguousarray(self.new[np.array([flop["q"] for flop in model.flops])], dtype=np.int32)
        self.library.engine_resets(self.handle, len(model.flops), int_pointer(self._reset_pins),
                                   int_pointer(self._reset_q))

    def blank(self):
        return Planes((np.zeros(self.count, dtype=np.uint64), np.zeros(self.count, dtype=np.uint64)))

    def set(self, planes, node, zero, one):
        planes[0][self.new[node]] = zero
        planes[1][self.new[node]] = one

    def good(self, planes, settle=True):
        """With settle, flops whose RESET_B goes low are cleared until nothing changes."""
        if not settle:
            self.library.engine_good(self.handle, word_pointer(planes[0]), word_pointer(planes[1]))
            return
        planes.loaded = (np.ascontiguousarray(planes[0][self._reset_q]),
                         np.ascontiguousarray(planes[1][self._reset_q]))
        self.library.engine_settle(self.handle, word_pointer(planes[0]), word_pointer(planes[1]))

    def value(self, planes, node):
        index = self.new[node]
        return planes[0][index], planes[1][index]

    def values(self, planes, nodes):
        index = self.new[np.asarray(nodes, dtype=np.int64)]
        return planes[0][index], planes[1][index]

    def load_faults(self, faults):
        """faults: list of (site nodes, stuck value)."""
        starts = [0]
        flat = []
        for sites, _ in faults:
            flat.extend(int(self.new[site]) for site in sites)
            starts.append(len(flat))
        self._fault_count = len(faults)
        self._fault_starts = np.array(starts, dtype=np.int32)
        self._fault_sites = np.array(flat if flat else [0], dtype=np.int32)
        self._fault_stuck = np.array([value for _, value in faults] or [0], dtype=np.int32)
        self.load_loops({}, {}, {})

    def load_loops(self, looped, blocked, unsure):
        """looped: faults that reach a RESET_B; blocked: {fault: observation indices not credited};
        unsure: {fault: flops whose loaded value the fault can spoil during the shift}."""
        flags = np.zeros(max(1, self._fault_count), dtype=np.int32)
        for fault in looped:
            flags[fault] = 1
        self._looped = flags

        def table(lists):
            starts = [0]
            flat = []
            for fault in range(self._fault_count):
                flat.extend(lists.get(fault, ()))
                starts.append(len(flat))
            return np.array(starts, dtype=np.int32), np.array(flat if flat else [0], dtype=np.int32)

        self._block_starts, self._blocked = table(blocked)
        self._unsure_starts, self._unsure = table(unsure)

    def load_observe(self, nodes, enables):
        self._observe_nodes = np.ascontiguousarray(self.new[np.asarray(nodes, dtype=np.int64)], dtype=np.int32)
        self._observe_enables = np.array([int(self.new[node]) if node >= 0 else -1 for node in enables],
                                         dtype=np.int32)

    def fault_sim(self, planes, active, observe_masks):
        """Detection word per loaded fault; inactive faults get 0."""
        active = np.ascontiguousarray(active, dtype=np.int32)
        masks = np.ascontiguousarray(observe_masks, dtype=np.uint64)
        detect = np.zeros(max(1, self._fault_count), dtype=np.uint64)
        if planes.loaded is None:
            raise ValueError("fault simulation needs planes from a settled good machine")
        loaded_zero, loaded_one = planes.loaded
        self.library.engine_fault_sim(self.handle, word_pointer(planes[0]), word_pointer(planes[1]),
                                      self._fault_count, int_pointer(self._fault_starts),
                                      int_pointer(self._fault_sites), int_pointer(self._fault_stuck),
                                      int_pointer(active), len(self._observe_nodes),
                                      int_pointer(self._observe_nodes), word_pointer(masks),
                                      int_pointer(self._observe_enables), int_pointer(self._looped),
                                      int_pointer(self._block_starts), int_pointer(self._blocked),
                                      int_pointer(self._unsure_starts), int_pointer(self._unsure),
                                      word_pointer(loaded_zero), word_pointer(loaded_one), word_pointer(detect))
        return detect[:self._fault_count]

    def fault_values(self, planes, faults, watch):
        """Faulty (zero, one) words of the watched nodes, an array row per fault."""
        starts = [0]
        flat = []
        for sites, _ in faults:
            flat.extend(int(self.new[site]) for site in sites)
            starts.append(len(flat))
        starts = np.array(starts, dtype=np.int32)
        flat = np.array(flat if flat else [0], dtype=np.int32)
        stuck = np.array([value for _, value in faults] or [0], dtype=np.int32)
        nodes = np.ascontiguousarray(self.new[np.asarray(watch, dtype=np.int64)], dtype=np.int32)
        zero = np.zeros((max(1, len(faults)), len(nodes)), dtype=np.uint64)
        one = np.zeros_like(zero)
        self.library.engine_fault_values(self.handle, word_pointer(planes[0]), word_pointer(planes[1]), len(faults),
                                         int_pointer(starts), int_pointer(flat), int_pointer(stuck), len(nodes),
                                         int_pointer(nodes), word_pointer(zero), word_pointer(one))
        return zero[:len(faults)], one[:len(faults)]
