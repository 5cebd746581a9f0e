# ==============================================================================
# chains.py  Clock domains and scan chains traced through the netlist
# ==============================================================================

import re

from netlist import AND, BUF, INPUT, NOT, REPEATER, NetlistError

CLOCK_PINS = ("core_clk", "onfi_clk", "host_in_clk")
DOMAINS = {"core_clk": "core", "onfi_clk": "onfi", "host_in_clk": "host"}
CHAINS = 8
INVERTER = re.compile(r"^sg13g2_inv_")


# ==============================================================================
# Clock domains
# ==============================================================================

def trace_clock(model, pin_node, gate_of_and):
    parity = 0
    gates = []
    path = []
    node = model.fanins[pin_node][0]
    while True:
        path.append(node)
        kind = model.types[node]
        if kind == INPUT:
            if model.labels[node] not in CLOCK_PINS:
                raise NetlistError(f"clock root {model.labels[node]} is not a clock pin")
            return model.labels[node], parity, gates, path
        if kind == BUF:
            node = model.fanins[node][0]
        elif kind == NOT:
            parity ^= 1
            node = model.fanins[node][0]
        elif kind == AND and node in gate_of_and:
            gate = gate_of_and[node]
            gates.append(gate)
            node = model.gates[gate]["pins"]["CLK"]
        else:
            raise NetlistError(f"clock path through {model.labels[node]} is not a buffer, inverter or clock gate")


def assign_domains(model):
    gate_of_and = {}
    for index, gate in enumerate(model.gates):
        gate_of_and[gate["clock"]] = index
    for gate in model.gates:
        root, parity, _, _ = trace_clock(model, gate["pins"]["CLK"], gate_of_and)
        gate["domain"] = DOMAINS[root]
    for flop in model.flops:
        root, parity, gates, _ = trace_clock(model, flop["pins"]["CLK"], gate_of_and)
        flop["domain"] = DOMAINS[root]
        flop["falling"] = bool(parity)
        flop["gates"] = gates
    return gate_of_and


# ==============================================================================
# Scan chains
# ==============================================================================

def net_maps(model):
    loads = {}
    drivers = {}
    for index, cell in enumerate(model.cells):
        for pin, nets in cell["connections"].items():
            if not nets:
                continue
            if pin in cell["inputs"]:
                loads.setdefault(nets[0], []).append((index, pin))
            else:
                drivers[nets[0]] = (index, pin)
    return loads, drivers


def forward_to_scan_data(model, loads, start_net):
    """Flops whose SCD the net reaches through repeaters, each with its path."""
    found = []
    queue = [(start_net, [])]
    seen = {start_net}
    while queue:
        net, path = queue.pop(0)
        for cell_index, pin in loads.get(net, []):
            cell = model.cells[cell_index]
            if cell["type"].startswith("sg13g2_sdfrbpq") and pin == "SCD":
                found.append((cell_index, path + [(cell_index, "SCD")]))
            elif (REPEATER.match(cell["type"]) or INVERTER.match(cell["type"])) and pin == "A":
                out = cell["connections"].get("X", cell["connections"].get("Y", [None]))[0]
                if out and out not in seen:
                    seen.add(out)
                    out_pin = "X" if "X" in cell["connections"] else "Y"
                    queue.append((out, path + [(cell_index, "A"), (cell_index, out_pin)]))
    return found


def read_scan_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "chain":
                continue
            values = dict(zip(fields[2::2], fields[3::2]))
            try:
                chains[int(fields[1])] = {
                    "domain": values["domain"], "flops": int(values["flops"]),
                    "falling": int(values["falling"]),
                    "first": values["first"].replace("\\", ""), "last": values["last"].replace("\\", "")}
            except (KeyError, ValueError) as error:
                raise NetlistError(f"unparsed scan report line: {line.strip()}") from error
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"scan report {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def trace_chains(model, shift_value):
    """shift_value(node) gives the node's value under the shift constants (0, 1 or None)."""
    loads, drivers = net_maps(model)
    node_net = {node: net for net, node in model.driver.items()}
    flop_of_cell = {flop["cell"]: index for index, flop in enumerate(model.flops)}
    chains = []
    for k in range(CHAINS):
        start = node_net[model.inputs[f"host_in_data[{k}]"]]
        links = []
        flops = []
        net = start
        visited = set()
        while True:
            found = forward_to_scan_data(model, loads, net)
            if len(found) > 1:
                names = [model.cells[cell]["name"] for cell, _ in found]
                raise NetlistError(f"chain {k}: net {net} reaches the scan data of {names}")
            if not found:
                break
            cell_index, path = found[0]
            flop = flop_of_cell[cell_index]
            if flop in visited:
                raise NetlistError(f"chain {k} loops at {model.flops[flop]['name']}")
            visited.add(flop)
            if flops:
                path = [(model.flops[flops[-1]]["cell"], "Q")] + path
            links.append(path)
            flops.append(flop)
            net = model.flops[flop]["connections"]["Q"][0]
        if not flops:
            raise NetlistError(f"chain {k}: host_in_data[{k}] reaches no scan flop")

        # scan-out path, traced back from the pad under the shift constants
        port = f"host_out_data[{k}]"
        pad_node = dict(model.outputs)[port]
        net = node_net_of_fanin(model, pad_node, node_net)
        path = []
        while True:
            if net not in drivers:
                raise NetlistError(f"chain {k}: scan-out net {net} has no driver")
            cell_index, pin = drivers[net]
            cell = model.cells[cell_index]
            if cell["type"].startswith("sg13g2_sdfrbpq"):
                if flop_of_cell[cell_index] != flops[-1]:
                    raise NetlistError(f"chain {k}: {port} shows {cell['name']}, not the last flop "
                                       f"{model.flops[flops[-1]]['name']}")
                path.append((cell_index, "Q"))
                break
            if REPEATER.match(cell["type"]) or INVERTER.match(cell["type"]):
                path += [(cell_index, pin), (cell_index, "A")]
                net = cell["connections"]["A"][0]
            elif cell["type"].startswith("sg13g2_mux2"):
                select = shift_value(cell["pins"]["S"])
                if select is None:
                    raise NetlistError(f"chain {k}: scan-out mux {cell['name']} select unknown in shift")
                data = "A1" if select else "A0"
                path += [(cell_index, "X"), (cell_index, data)]
                net = cell["connections"][data][0]
            else:
                raise NetlistError(f"chain {k}: scan-out path passes {cell['type']} {cell['name']}")
        links.append(list(reversed(path)))
        for index, link in enumerate(links):
            inversions = sum(1 for cell, pin in link if pin == "Y")
            if inversions % 2:
                raise NetlistError(f"chain {k}: link {index} inverts the scan data")
        chains.append({"flops": flops, "links": links, "in": start, "out": port})
    return chains


def node_net_of_fanin(model, node, node_net):
    return node_net[model.fanins[node][0]]


def check_chains(model, chains, report):
    problems = []
    for k, chain in enumerate(chains):
        expected = report[k]
        names = [model.flops[flop]["name"] for flop in chain["flops"]]
        falling = sum(model.flops[flop]["falling"] for flop in chain["flops"])
        domains = {model.flops[flop]["domain"] for flop in chain["flops"]}
        if len(names) != expected["flops"]:
            problems.append(f"chain {k}: {len(names)} flops traced, report gives {expected['flops']}")
        if names[0] != expected["first"]:
            problems.append(f"chain {k}: first flop {names[0]}, report gives {expected['first']}")
        if names[-1] != expected["last"]:
            problems.append(f"chain {k}: last flop {names[-1]}, report gives {expected['last']}")
        if falling != expected["falling"]:
            problems.append(f"chain {k}: {falling} falling-edge flops traced, report gives {expected['falling']}")
        if domains != {expected["domain"]}:
            problems.append(f"chain {k}: domains {sorted(domains)}, report gives {expected['domain']}")
        seen_rising = False
        for flop in chain["flops"]:
            if not model.flops[flop]["falling"]:
                seen_rising = True
            elif seen_rising:
                problems.append(f"chain {k}: falling-edge flop {model.flops[flop]['name']} after a rising one")
                break
    in_chains = sum(len(chain["flops"]) for chain in chains)
    if in_chains != len(model.flops):
        problems.append(f"{len(model.flops) - in_chains} scan flops are on no chain")
    return problems
