# ==============================================================================
# faults.py  Stuck-at fault list and equivalence collapsing
# ==============================================================================

from netlist import FLOP, PADIO, PADOBS, parse_expression


def cell_unit(name, named_unit=None):
    if name.startswith("u_core."):
        parts = []
        depth = 0
        current = ""
        for char in name:
            if char == "[":
                depth += 1
            elif char == "]":
                depth -= 1
            if char == "." and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        unit = parts[:2]
        if len(parts) > 3 and parts[1].startswith("g_"):
            unit = parts[:3]
        return ".".join(unit)
    if name.startswith("u_") or name.startswith("onfi_port") or name.startswith("onfi_clock"):
        return "pads/top-level"
    if named_unit is not None:
        return named_unit
    return "layout"


def simple_gate(function):
    """Polarity view of a single-level function: (output inverted, operator, [(pin, inverted)])."""
    if function is None:
        return None
    tree = parse_expression(function)
    inverted = False
    if tree[0] == "not":
        inverted = True
        tree = tree[1]
    if tree[0] == "var":
        return inverted, "buf", [(tree[1], False)]
    if tree[0] not in ("and", "or"):
        return None
    literals = []
    for term in tree[1]:
        if term[0] == "var":
            literals.append((term[1], False))
        elif term[0] == "not" and term[1][0] == "var":
            literals.append((term[1][1], True))
        else:
            return None
    return inverted, tree[0], literals


class FaultList:
    def __init__(self, model, fanouts):
        self.model = model
        self.keys = []
        self.index = {}
        for cell_index, cell in enumerate(model.cells):
            for pin in cell["inputs"] + cell["outputs"]:
                for value in (0, 1):
                    self.index[(cell_index, pin, value)] = len(self.keys)
                    self.keys.append((cell_index, pin, value))
        self.parent = list(range(len(self.keys)))
        self._collapse(fanouts)
        self.representatives = sorted({self.find(i) for i in range(len(self.keys))})
        self.members = {}
        for i in range(len(self.keys)):
            self.members.setdefault(self.find(i), []).append(i)

    def find(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def _collapse(self, fanouts):
        model = self.model
        pin_owner = {}
        for cell_index, cell in enumerate(model.cells):
            for pin, node in cell["pins"].items():
                pin_owner[node] = (cell_index, pin)

        # gate equivalences
        for cell_index, cell in enumerate(model.cells):
            if cell["type"].startswith(FLOP) or len(cell["outputs"]) != 1:
                continue
            out = cell["outputs"][0]
            view = simple_gate(cell["function"].get(out))
            if view is None:
                continue
            inverted, operator, literals = view
            for pin, negated in literals:
                if pin not in cell["pins"]:
                    continue
                if operator == "buf":
                    for value in (0, 1):
                        out_value = value ^ inverted ^ negated
                        self.union(self.index[(cell_index, pin, value)], self.index[(cell_index, out, out_value)])
                    continue
                controlling = 0 if operator == "and" else 1
                in_value = controlling ^ negated
                out_value = controlling ^ inverted
                self.union(self.index[(cell_index, pin, in_value)], self.index[(cell_index, out, out_value)])

        # single-fanout stems
        for cell_index, cell in enumerate(model.cells):
            for pin in cell["outputs"]:
                node = cell["pins"].get(pin)
                if node is None:
                    continue
                sinks = fanouts[node]
                if len(sinks) != 1 or sinks[0] not in pin_owner:
                    continue
                load_cell, load_pin = pin_owner[sinks[0]]
                if load_pin in model.cells[load_cell]["outputs"]:
                    continue
                for value in (0, 1):
                    self.union(self.index[(cell_index, pin, value)], self.index[(load_cell, load_pin, value)])

    def site(self, key_index):
        cell_index, pin, value = self.keys[key_index]
        return self.model.cells[cell_index]["pins"].get(pin), value
