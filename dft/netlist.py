# ==============================================================================
# netlist.py  Gate model of the routed netlist for test generation
# ==============================================================================

import re

# node types, shared with the engine
CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, OR, XOR, HOLD, PADIO, PADOBS = range(12)

OUTPUT_PADS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadOut4mA", "sg13g2_IOPadOut30mA")
SKIPPED = re.compile(r"^sg13g2_(fill|decap|Filler|Corner|IOPad)|^bondpad")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
FLOP = "sg13g2_sdfrbpq"
CLOCK_GATE = "sg13g2_slgcp_1"
SRAM = "RM_IHPSG13_"


class NetlistError(Exception):
    pass


# ==============================================================================
# Liberty functions
# ==============================================================================

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function: {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_or():
        terms = [parse_and()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = parse_or()
    if position[0] != len(tokens):
        raise NetlistError(f"unparsed function: {text}")
    return tree


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"name": match.group(1), "inputs": [], "outputs": {}, "next_state": None}
                cells[cell["name"]] = cell
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"(function|state_function)\s*:\s*\"(.*)\"", stripped)
                if match:
                    cell["outputs"][pin] = match.group(2)
            match = re.match(r"next_state\s*:\s*\"(.*)\"", stripped)
            if match and cell is not None and cell["next_state"] is None:
                cell["next_state"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def read_pad_directions(path):
    directions = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions[module] = {}
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match and module:
                directions[module][match.group(4)] = match.group(1)
    return directions


# ==============================================================================
# Verilog netlist
# ==============================================================================

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        items = re.findall(r"\\\S+|[^,{}\s]+", text[1:-1])
        return [net_name(item) for item in items]
    return [net_name(text)] if text else []


def read_verilog(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//[^\n]*", "", source)
    ports = {}
    instances = []
    for statement in re.split(r";(?=\s)", source):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule", "assign")):
            if statement.startswith("assign"):
                raise NetlistError(f"assign statement not supported: {statement[:80]}")
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if match:
            ports[match.group(4)] = (match.group(1), match.group(2), match.group(3))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        cell_type, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        position = 0
        while True:
            start = body.find(".", position)
            if start < 0:
                break
            open_at = body.index("(", start)
            pin = body[start + 1:open_at].strip()
            close_at = open_at + 1
            while body[close_at] != ")":
                if body[close_at] == "\\":
                    while not body[close_at].isspace():
                        close_at += 1
                close_at += 1
            connections[pin] = split_nets(body[open_at + 1:close_at])
            position = close_at + 1
        instances.append((cell_type, name, connections))
    return ports, instances


# ==============================================================================
# Gate model
# ==============================================================================

def walk(starts, step, reach=None):
    """Nodes reached from starts through step[node] (fan-in or fan-out lists),
    depth first; with reach, the walk stops once that many nodes are seen."""
    seen = set()
    stack = list(starts)
    while stack and (reach is None or len(seen) < reach):
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(step[node])
    return seen


def cone_of(model, roots):
    """Fan-in cone of roots; inputs have no fan-in, so the walk ends there."""
    return walk(roots, model.fanins)


class Model:
    """Flat gate graph: cells split into operators, pins kept as nodes."""

    def __init__(self):
        self.types = []
        self.fanins = []
        self.labels = []
        self.driver = {}
        self.inputs = {}
        self.flops = []
        self.idle_flops = []
        self.gates = []
        self.sites = []
        self.cells = []
        self.sram_sinks = set()
        self.named_loads = {}
        self.sram_sources = set()
        self.macros = []
        self.undriven = set()
        self.outputs = []
        self.bidirs = []
        self.tristates = []

    def add(self, kind, fanins=(), label=""):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        self.labels.append(label)
        return len(self.types) - 1

    def build_expression(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.add(CONST1 if tree[1] else CONST0)
        if kind == "not":
            return self.add(NOT, [self.build_expression(tree[1], pins)])
        operator = {"and": AND, "or": OR, "xor": XOR}[kind]
        return self.add(operator, [self.build_expression(item, pins) for item in tree[1]])


def build_model(netlist_path, liberty_path, pad_verilog, sram_verilogs):
    ports, instances = read_verilog(netlist_path)
    library = read_liberty(liberty_path)
    pad_directions = read_pad_directions(pad_verilog)
    for path in sram_verilogs:
        pad_directions.update(read_pad_directions(path))
    model = Model()
    pending = []

    def net_ref(net):
        return ("net", net)

    # input pads and pseudo-inputs
    blind = model.add(INPUT, label="dq_blind")
    model.inputs["dq_blind"] = blind
    for cell_type, name, connections in instances:
        if cell_type.startswith("sg13g2_IOPad") and "p2c" in connections:
            port = connections["pad"][0]
            if cell_type.startswith("sg13g2_IOPadInOut"):
                drive = model.add(INPUT, label=f"{port}:drive")
                value = model.add(INPUT, label=f"{port}:value")
                model.inputs[f"{port}:drive"] = drive
                model.inputs[f"{port}:value"] = value
                node = model.add(PADIO, [net_ref(connections["c2p_en"][0]), net_ref(connections["c2p"][0]),
                                         drive, value, blind], label=port)
                observe = model.add(PADOBS, [net_ref(connections["c2p_en"][0]), net_ref(connections["c2p"][0])],
                                    label=port)
                model.bidirs.append((port, observe, drive, value, net_ref(connections["c2p_en"][0])))
            else:
                node = model.add(INPUT, label=port)
                model.inputs[port] = node
            model.driver[connections["p2c"][0]] = node

    # cells
    for cell_type, name, connections in instances:
        if cell_type.startswith(("sg13g2_IOPad", SRAM)):
            for pin in ("c2p", "c2p_en") if cell_type.startswith("sg13g2_IOPad") else connections:
                if cell_type.startswith(SRAM) and pad_directions.get(cell_type, {}).get(pin) != "input":
                    continue
                for net in connections.get(pin, []):
                    model.named_loads.setdefault(net, []).append(name)
        if cell_type.startswith("sg13g2_IOPad"):
            if cell_type in OUTPUT_PADS:
                port = connections["pad"][0]
                model.outputs.append((port, model.add(BUF, [net_ref(connections["c2p"][0])], label=port)))
            elif cell_type.startswith("sg13g2_IOPadTriOut"):
                port = connections["pad"][0]
                node = model.add(PADOBS, [net_ref(connections["c2p_en"][0]), net_ref(connections["c2p"][0])],
                                 label=port)
                model.outputs.append((port, node))
            continue
        if SKIPPED.match(cell_type):
            continue
        if cell_type.startswith(SRAM):
            directions = pad_directions.get(cell_type)
            if directions is None:
                raise NetlistError(f"no Verilog model for {cell_type}")

            # pin lists run from bit 0 up; the netlist gives buses most significant bit first
            macro = {"name": name, "type": cell_type, "inputs": {}, "outputs": {}}
            for pin, nets in connections.items():
                if directions.get(pin) == "output":
                    nodes = []
                    for bit, net in enumerate(nets):
                        node = model.add(CONSTX, label=f"{name}.{pin}[{bit}]")
                        model.driver[net] = node
                        model.sram_sources.add(node)
                        nodes.append(node)
                    macro["outputs"][pin] = nodes[::-1]
                elif directions.get(pin) == "input":
                    nodes = []
                    for net in nets:
                        node = model.add(BUF, [net_ref(net)], label=f"{name}.{pin}")
                        model.sram_sinks.add(node)
                        nodes.append(node)
                    macro["inputs"][pin] = nodes[::-1]
                else:
                    raise NetlistError(f"pin {pin} of {cell_type} has no direction")
            model.macros.append(macro)
            continue
        cell = library.get(cell_type)
        if cell is None:
            raise NetlistError(f"cell {cell_type} ({name}) not in the Liberty file")
        for pin in connections:
            if pin not in cell["inputs"] and pin not in cell["outputs"]:
                raise NetlistError(f"pin {pin} not on {cell_type} ({name})")
        pins = {}
        record = {"name": name, "type": cell_type, "pins": {}, "inputs": cell["inputs"],
                  "outputs": list(cell["outputs"])}
        for pin in cell["inputs"]:
            nets = connections.get(pin, [])
            source = net_ref(nets[0]) if nets else model.add(CONSTX, label=f"{name}.{pin}:open")
            pins[pin] = model.add(BUF, [source], label=f"{name}.{pin}")
            record["pins"][pin] = pins[pin]
        if cell_type.startswith(FLOP):
            q_net = connections["Q"][0] if connections.get("Q") else None
            q_node = model.add(INPUT, label=f"{name}.Q")
            record["pins"]["Q"] = q_node
            if q_net:
                model.driver[q_net] = q_node
            next_state = model.build_expression(parse_expression(cell["next_state"]), pins)
            model.flops.append({"name": name, "q": q_node, "next": next_state, "pins": pins,
                                "connections": connections, "cell": len(model.cells)})
        elif cell_type == CLOCK_GATE:
            enable = model.add(OR, [pins["GATE"], pins["SCE"]], label=f"{name}:enable")
            clock = model.add(AND, [pins["CLK"], enable])
            node = model.add(BUF, [clock], label=f"{name}.GCLK")
            record["pins"]["GCLK"] = node
            model.driver[connections["GCLK"][0]] = node
            model.gates.append({"name": name, "enable": enable, "clock": clock, "pins": pins,
                                "connections": connections, "cell": len(model.cells)})
        else:
            for pin, function in cell["outputs"].items():
                if function is None:
                    continue
                root = model.build_expression(parse_expression(function), pins)
                node = model.add(BUF, [root], label=f"{name}.{pin}")
                record["pins"][pin] = node
                if connections.get(pin):
                    model.driver[connections[pin][0]] = node
        record["connections"] = connections
        record["function"] = {pin: cell["outputs"][pin] for pin in cell["outputs"]}
        model.cells.append(record)

    # resolve nets
    constants = {"1'b0": model.add(CONST0), "1'b1": model.add(CONST1)}
    for index, fanins in enumerate(model.fanins):
        for slot, item in enumerate(fanins):
            if isinstance(item, tuple):
                net = item[1]
                node = model.driver.get(net, constants.get(net))
                if node is None:
                    node = model.add(CONSTX, label=f"{net}:undriven")
                    model.driver[net] = node
                    model.undriven.add(node)
                fanins[slot] = node
    model.bidirs = [(port, observe, drive, value, model.fanins[observe][0])
                    for port, observe, drive, value, _ in model.bidirs]

    # A flop whose clock is a constant and whose Q is read by nothing (the
    # spare_* flops of the spare groups) holds no state that a pattern can set
    # or see. Its Q becomes an unknown constant, and it joins no chain or domain.
    read = {source for fanins in model.fanins for source in fanins}
    model.idle_flops = [flop for flop in model.flops
                        if flop["q"] not in read and constant_source(model, flop["pins"]["CLK"])]
    for flop in model.idle_flops:
        model.types[flop["q"]] = CONSTX
    idle = {id(flop) for flop in model.idle_flops}
    model.flops = [flop for flop in model.flops if id(flop) not in idle]
    model.ports = ports
    model.library = library
    return model


def constant_source(model, node):
    while model.types[node] in (BUF, NOT) and len(model.fanins[node]) == 1:
        node = model.fanins[node][0]
    return model.types[node] in (CONST0, CONST1)


def topological_order(model):
    count = len(model.types)
    fanouts = [[] for _ in range(count)]
    pending = [0] * count
    for node, fanins in enumerate(model.fanins):
        pending[node] = len(fanins)
        for source in fanins:
            fanouts[source].append(node)
    ready = [node for node in range(count) if pending[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for sink in fanouts[node]:
            pending[sink] -= 1
            if pending[sink] == 0:
                ready.append(sink)
    if len(order) != count:
        loop = [model.labels[node] for node in range(count) if pending[node] > 0][:10]
        raise NetlistError(f"combinational loop through {loop}")
    return order, fanouts
