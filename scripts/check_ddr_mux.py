#!/usr/bin/env python3
# ==============================================================================
# check_ddr_mux.py  DDR output muxes and their nets in a netlist
# ==============================================================================

import re
import sys

CLOCK_PAD = "u_pad_onfi_clk"
MUX_CELL = "sg13g2_mux2_2"
FRONT_END = "u_core.u_onfi_fe"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")

# instance, A0 register or None for a tie-low, A1 register, pad
MUXES = [(f"u_ddr_out.u_ddr_dq_{bit}", f"{FRONT_END}.fall_data[{bit}]",
          f"{FRONT_END}.rise_out[{bit}]", f"u_pad_onfi_dq_{bit}") for bit in range(8)]
MUXES.append(("u_ddr_out.u_ddr_dqs", None, f"{FRONT_END}.rise_out[8]", "u_pad_onfi_dqs"))

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def name_of(text):
    return text.strip().lstrip("\\")


# ==============================================================================
# Netlist
# ==============================================================================
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"ddr_mux_unreadable {path}: {error}")
        sys.exit(1)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    cells = {}
    drivers = {}
    loads = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, instance = match.group(1), name_of(match.group(2))
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells.setdefault(instance, []).append((cell, pins))
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((instance, pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
    if not cells:
        print(f"ddr_mux_unreadable {path}: no instances")
        sys.exit(1)
    return cells, drivers, loads


def trace_back(netlist, net):
    """Follows a net back through buffers and inverters to its source."""
    cells, drivers, _ = netlist
    inversions = 0
    path = []
    while True:
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", net), inversions, path
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return ("driven by", f"{len(sources)} cells"), inversions, path
        instance, pin = sources[0]
        cell, pins = cells[instance][0]
        if not REPEATER.match(cell) or "A" not in pins:
            return (instance, cell, pin), inversions, path
        inversions += "inv" in cell
        path.append(instance)
        net = pins["A"]


def reaches_pad(netlist, net, pad):
    """Follows a net forward through buffers to the c2p pin of a pad."""
    cells, _, loads = netlist
    for _ in range(16):
        sinks = [sink for sink in loads.get(net, []) if not cells[sink[0]][0][0].startswith("sg13g2_antenna")]
        if len(sinks) != 1:
            return False
        instance, pin = sinks[0]
        if instance == pad and pin == "c2p":
            return True
        cell, pins = cells[instance][0]
        if not REPEATER.match(cell) or "inv" in cell or pin != "A":
            return False
        net = pins.get("X", "")
    return False


# ==============================================================================
# Checks of one mux
# ==============================================================================
def clock_edge(netlist, pins):
    """Edge of the onfi clock pad that a pin follows, or None."""
    source, inversions, _ = trace_back(netlist, pins.get("CLK", pins.get("S", "")))
    if source[:2] != (CLOCK_PAD, "sg13g2_IOPadIn") or source[2] != "p2c":
        return None
    return "falling" if inversions % 2 else "rising"


def check_register(netlist, mux, pin, net, register, edge):
    cells, _, _ = netlist
    source, inversions, path = trace_back(netlist, net)
    if inversions % 2:
        return [f"{mux}: {pin} is inverted on its way from {source[0]}"]
    if register is None:
        if source[0] == "constant" and source[1] == "1'b0":
            return []
        if len(source) == 3 and source[1].startswith("sg13g2_tielo") and source[2] == "L_LO":
            return []
        return [f"{mux}: {pin} is driven by {' '.join(source[:2])}, expected a tie-low"]
    instance = source[0]
    if instance != register and not instance.startswith(register + "$"):
        return [f"{mux}: {pin} is driven by {instance}, expected register {register}"]
    cell, pins = cells[instance][0]
    if "CLK" not in pins or source[2] != "Q":
        return [f"{mux}: {pin} is driven by {instance} ({cell}), which is not a flip-flop"]
    seen = clock_edge(netlist, pins)
    if seen != edge:
        return [f"{mux}: register {instance} on {pin} is clocked by the {seen or 'wrong'} "
                f"clock edge, expected the {edge} edge of {CLOCK_PAD}"]
    return []


def check_mux(netlist, mux, a0_register, a1_register, pad):
    cells, _, _ = netlist
    found = cells.get(mux, [])
    if len(found) != 1:
        return [f"{mux}: {len(found)} instances of that name, expected one"]
    cell, pins = found[0]
    if cell != MUX_CELL:
        return [f"{mux}: cell {cell}, expected {MUX_CELL}"]

    faults = []
    if clock_edge(netlist, pins) != "rising":
        faults.append(f"{mux}: S does not follow {CLOCK_PAD} without inversion")
    faults += check_register(netlist, mux, "A0", pins.get("A0", ""), a0_register, "rising")
    faults += check_register(netlist, mux, "A1", pins.get("A1", ""), a1_register, "falling")
    if not reaches_pad(netlist, pins.get("X", ""), pad):
        faults.append(f"{mux}: X does not reach {pad}/c2p through buffers alone")
    return faults


def main():
    if len(sys.argv) < 2:
        print("usage: check_ddr_mux.py NETLIST...")
        return 1
    status = 0
    for path in sys.argv[1:]:
        netlist = read_netlist(path)
        passed = 0
        for mux, a0_register, a1_register, pad in MUXES:
            faults = check_mux(netlist, mux, a0_register, a1_register, pad)
            for fault in faults:
                print(f"ddr_mux_failed {fault}")
            passed += not faults
        result = "pass" if passed == len(MUXES) else "FAIL"
        print(f"ddr_mux_pins {result} {passed} of {len(MUXES)} muxes, {path}")
        status |= passed != len(MUXES)
    return status


if __name__ == "__main__":
    sys.exit(main())
