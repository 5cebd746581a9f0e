#!/usr/bin/env python3
# ==============================================================================
# stil_vectors.py  Flat vector file from the scan pattern STIL
# ==============================================================================

import argparse
import os
import re
import shutil
import sys

SETUP = -2
CHAIN = -1

DRIVE_EVENTS = {"D": "0", "U": "1", "Z": "Z"}
COMPARE_EVENTS = {"L": "L", "H": "H", "X": "X"}
DIRECTIONS = {"In": "in", "Out": "out", "InOut": "inout"}
TIME_UNITS = {"ps": 1, "ns": 1000, "us": 1000000}


class StilError(Exception):
    pass


# ==============================================================================
# Tokens
# ==============================================================================
# Annotations keep their text as one token, and a quoted name or a quoted time
# expression is one token as well.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};="':]+)
""", re.S | re.X)


class Tokens:
    def __init__(self, text, path):
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise StilError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
            kind = match.lastgroup
            value = match.group(kind)
            if kind not in ("space", "comment"):
                self.items.append((kind, value, line))
            line += value.count("\n")
            position = match.end()
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.items):
            return self.items[index]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def where(self, item=None):
        item = item or self.peek()
        return f"{self.path}:{item[2]}"

    def expect(self, value):
        item = self.take()
        if item[1] != value:
            raise StilError(f"{self.where(item)}: expected '{value}', found '{item[1]}'")
        return item

    def name(self):
        kind, value, line = self.take()
        if kind == "string":
            return value[1:-1]
        if kind == "word":
            return value
        raise StilError(f"{self.path}:{line}: expected a name, found '{value}'")

    def skip_block(self):
        self.expect("{")
        depth = 1
        while depth:
            kind, value, line = self.take()
            if kind == "end":
                raise StilError(f"{self.path}: file ends inside a block")
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1


# ==============================================================================
# Blocks
# ==============================================================================
class Stil:
    def __init__(self):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.exec_burst = None
        self.chains = {}

    def signal_list(self, name, where):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise StilError(f"{where}: unknown signal or group '{name}'")


def refuse(tokens, item, what):
    raise StilError(f"{tokens.where(item)}: {what} is not implemented")


def read_signals(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.peek()
        name = tokens.name()
        kind, direction, line = tokens.take()
        if direction not in DIRECTIONS:
            refuse(tokens, item, f"signal type '{direction}' of '{name}'")
        if name in stil.signals:
            raise StilError(f"{tokens.where(item)}: signal '{name}' declared twice")
        stil.signals[name] = DIRECTIONS[direction]
        stil.order.append(name)
        read_declaration_end(tokens, name, "signal")
    tokens.expect("}")


# A declaration ends in ';' or in a block of scan attributes.
def read_declaration_end(tokens, name, what):
    end = tokens.take()
    if end[1] == "{":
        read_scan_attributes(tokens, name)
    elif end[1] != ";":
        raise StilError(f"{tokens.where(end)}: expected ';' after {what} '{name}'")


# ScanIn and ScanOut only label a signal, so they are read and dropped.
def read_scan_attributes(tokens, name):
    while tokens.peek()[1] != "}":
        item = tokens.take()
        if item[1] not in ("ScanIn", "ScanOut"):
            refuse(tokens, item, f"attribute '{item[1]}' of '{name}'")
        if tokens.peek()[1] != ";":
            tokens.take()
        tokens.expect(";")
    tokens.expect("}")


def read_groups(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.peek()
        name = tokens.name()
        tokens.expect("=")
        kind, value, line = tokens.take()
        if kind != "expression":
            raise StilError(f"{tokens.where(item)}: group '{name}' needs a quoted signal list")
        members = []
        for part in value[1:-1].split("+"):
            part = part.strip()
            if part.startswith('"') and part.endswith('"'):
                part = part[1:-1]
            if not part or '"' in part or "-" in part:
                refuse(tokens, item, f"group expression '{value}'")
            members.extend(stil.signal_list(part, tokens.where(item)))
        if name in stil.groups or name in stil.signals:
            raise StilError(f"{tokens.where(item)}: group '{name}' declared twice")
        stil.groups[name] = members
        read_declaration_end(tokens, name, "group")
    tokens.expect("}")


# Each 'keyword NAME' entry of a braced block; the caller reads the rest of the entry.
def named_entries(tokens, keyword, block):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.take()
        if item[1] != keyword:
            refuse(tokens, item, f"'{item[1]}' in {block}")
        yield item, tokens.name()
    tokens.expect("}")


# The chains are read to check the scan data length of every load.
def read_scan_structures(tokens, stil):
    for item, name in named_entries(tokens, "ScanChain", "ScanStructures"):
        chain = {}
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            key = tokens.take()
            if key[1] not in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"):
                refuse(tokens, key, f"'{key[1]}' in ScanChain '{name}'")
            value = tokens.name()
            if key[1] == "ScanLength":
                if not value.isdigit():
                    raise StilError(f"{tokens.where(key)}: ScanLength '{value}'")
                value = int(value)
            elif value not in stil.signals:
                raise StilError(f"{tokens.where(key)}: {key[1]} names unknown signal '{value}'")
            chain[key[1]] = value
            tokens.expect(";")
        tokens.expect("}")
        if "ScanLength" not in chain or "ScanIn" not in chain or "ScanOut" not in chain:
            raise StilError(f"{tokens.where(item)}: ScanChain '{name}' lacks its length, input or output")
        stil.chains[name] = chain


def read_time(tokens, item, text):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)?\s*", text)
    if not match:
        refuse(tokens, item, f"time expression '{text}'")
    value = float(match.group(1)) * TIME_UNITS[match.group(2) or "ns"]
    if value != int(value):
        refuse(tokens, item, f"time '{text}' finer than 1 ps")
    return int(value)


def read_timing(tokens, stil):
    for item, name in named_entries(tokens, "WaveformTable", "Timing"):
        stil.tables[name] = read_table(tokens, stil, name)


def read_table(tokens, stil, table_name):
    period = None
    waveforms = {}
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.take()
        if item[1] == "Period":
            kind, value, line = tokens.take()
            if kind != "expression":
                refuse(tokens, item, f"period '{value}'")
            period = read_time(tokens, item, value[1:-1])
            tokens.expect(";")
        elif item[1] == "Waveforms":
            read_waveforms(tokens, stil, waveforms)
        else:
            refuse(tokens, item, f"'{item[1]}' in WaveformTable '{table_name}'")
    tokens.expect("}")
    if not period:
        raise StilError(f"{tokens.path}: WaveformTable '{table_name}' has no period")
    return {"period": period, "waveforms": waveforms}


# A definition such as 01 { '5ns' D/U; } gives one waveform to each character,
# taking the events of a slashed list in order.
def read_waveforms(tokens, stil, waveforms):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.peek()
        signals = stil.signal_list(tokens.name(), tokens.where(item))
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            kind, characters, line = tokens.take()
            if kind != "word":
                raise StilError(f"{tokens.path}:{line}: expected waveform characters, found '{characters}'")
            events = [[] for _ in characters]
            tokens.expect("{")
            while tokens.peek()[1] != "}":
                time_item = tokens.take()
                if time_item[0] != "expression":
                    refuse(tokens, time_item, f"waveform statement '{time_item[1]}'")
                time = read_time(tokens, time_item, time_item[1][1:-1])
                event_item = tokens.take()
                choices = event_item[1].split("/")
                if len(choices) == 1:
                    choices = choices * len(characters)
                if len(choices) != len(characters):
                    raise StilError(f"{tokens.where(event_item)}: '{event_item[1]}' does not match "
                                    f"the characters '{characters}'")
                for index, event in enumerate(choices):
                    if event not in DRIVE_EVENTS and event not in COMPARE_EVENTS:
                        refuse(tokens, event_item, f"event '{event}'")
                    events[index].append((time, event))
                tokens.expect(";")
            tokens.expect("}")
            for index, character in enumerate(characters):
                for signal in signals:
                    key = (signal, character)
                    if key in waveforms:
                        raise StilError(f"{tokens.path}:{line}: waveform '{character}' of '{signal}' "
                                        "defined twice")
                    waveforms[key] = events[index]
        tokens.expect("}")
    tokens.expect("}")


# ==============================================================================
# Statements of patterns, procedures and macros
# ==============================================================================
# A statement list holds ("V", assignments), ("W", table), ("Call", name,
# parameters), ("Macro", name, parameters), ("Shift", statements) and
# ("Ann", text).
def read_data(tokens, item, text):
    data = ""
    parts = text.split()
    index = 0
    while index < len(parts):
        part = parts[index]
        repeat = re.fullmatch(r"\\r(\d+)", part)
        if repeat:
            if index + 1 >= len(parts):
                raise StilError(f"{tokens.where(item)}: '\\r' without data")
            data += parts[index + 1] * int(repeat.group(1))
            index += 2
            continue
        if "\\" in part:
            refuse(tokens, item, f"data escape in '{part}'")
        data += part
        index += 1
    return data


def read_assignments(tokens):
    assignments = []
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.peek()
        if item[0] == "annotation":
            tokens.take()
            continue
        name = tokens.name()
        tokens.expect("=")
        pieces = []
        while tokens.peek()[1] != ";":
            piece = tokens.take()
            if piece[0] != "word":
                raise StilError(f"{tokens.where(piece)}: bad data for '{name}'")
            pieces.append(piece[1])
        tokens.expect(";")
        assignments.append((name, read_data(tokens, item, " ".join(pieces)), tokens.where(item)))
    tokens.expect("}")
    return assignments


def read_statements(tokens, context):
    statements = []
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.take()
        kind, word, line = item
        where = tokens.where(item)
        if kind == "end":
            raise StilError(f"{tokens.path}: file ends inside {context}")
        if kind in ("word", "string") and tokens.peek()[1] == ":":
            tokens.take()
            continue
        if word in ("V", "Vector"):
            statements.append(("V", read_assignments(tokens), where))
        elif word in ("W", "WaveformTable"):
            statements.append(("W", tokens.name(), where))
            tokens.expect(";")
        elif word in ("Call", "Macro"):
            name = tokens.name()
            parameters = []
            if tokens.peek()[1] == "{":
                parameters = read_assignments(tokens)
            else:
                tokens.expect(";")
            statements.append((word, name, parameters, where))
        elif word == "Shift":
            statements.append(("Shift", read_statements(tokens, "Shift"), where))
        elif word == "Ann":
            text = tokens.take()
            if text[0] != "annotation":
                raise StilError(f"{where}: Ann needs {{* text *}}")
            statements.append(("Ann", text[1][2:-2].strip(), where))
        else:
            refuse(tokens, item, f"statement '{word}' in {context}")
    tokens.expect("}")
    return statements


def read_definitions(tokens, table, context):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        name = tokens.name()
        table[name] = read_statements(tokens, f"{context} '{name}'")
    tokens.expect("}")


def read_burst(tokens, stil, name):
    tokens.expect("{")
    patterns = []
    while tokens.peek()[1] != "}":
        item = tokens.take()
        if item[1] != "PatList":
            refuse(tokens, item, f"'{item[1]}' in PatternBurst")
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            patterns.append(tokens.name())
            if tokens.peek()[1] == "{":
                refuse(tokens, tokens.peek(), "PatList options")
            tokens.expect(";")
        tokens.expect("}")
    tokens.expect("}")
    stil.bursts[name] = patterns


def read_exec(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        item = tokens.take()
        if item[1] != "PatternBurst":
            refuse(tokens, item, f"'{item[1]}' in PatternExec")
        if stil.exec_burst is not None:
            refuse(tokens, item, "a second PatternBurst in PatternExec")
        stil.exec_burst = tokens.name()
        tokens.expect(";")
    tokens.expect("}")


def read_stil(path):
    with open(path) as handle:
        tokens = Tokens(handle.read(), path)
    stil = Stil()
    first = tokens.take()
    if first[1] != "STIL":
        raise StilError(f"{tokens.where(first)}: the file does not start with 'STIL'")
    version = tokens.take()
    if not re.fullmatch(r"1\.0", version[1]):
        refuse(tokens, version, f"STIL version '{version[1]}'")
    if tokens.peek()[1] == "{":
        refuse(tokens, tokens.peek(), "a STIL extension block")
    tokens.expect(";")

    # blocks that the pattern file writes without a name
    unnamed_blocks = {
        "SignalGroups": lambda: read_groups(tokens, stil),
        "ScanStructures": lambda: read_scan_structures(tokens, stil),
        "Timing": lambda: read_timing(tokens, stil),
        "Procedures": lambda: read_definitions(tokens, stil.procedures, "procedure"),
        "MacroDefs": lambda: read_definitions(tokens, stil.macros, "macro"),
    }
    while tokens.peek()[0] != "end":
        item = tokens.take()
        word = item[1]
        if word == "Header":
            tokens.skip_block()
        elif word == "Ann":
            tokens.take()
        elif word == "Signals":
            read_signals(tokens, stil)
        elif word in unnamed_blocks:
            if tokens.peek()[1] != "{":
                refuse(tokens, item, f"a named {word} block")
            unnamed_blocks[word]()
        elif word == "PatternBurst":
            read_burst(tokens, stil, tokens.name())
        elif word == "PatternExec":
            if tokens.peek()[1] != "{":
                refuse(tokens, item, "a named PatternExec")
            read_exec(tokens, stil)
        elif word == "Pattern":
            name = tokens.name()
            stil.patterns[name] = read_statements(tokens, f"Pattern '{name}'")
        else:
            refuse(tokens, item, f"block '{word}'")
    return stil


# ==============================================================================
# Pin timing
# ==============================================================================
# Every pin gets one drive time, one pulse (rise, fall) and one strobe time.
# The bench schedules the events of each vector from these.
def pin_timing(stil, table_name):
    table = stil.tables[table_name]
    period = table["period"]
    timing = {}
    for signal in stil.order:
        direction = stil.signals[signal]
        entry = {"drive": None, "pulse": None, "strobe": None, "characters": {}}
        for (name, character), events in table["waveforms"].items():
            if name != signal:
                continue
            entry["characters"][character] = classify(signal, direction, character, events, entry, period)
        if not entry["characters"]:
            raise StilError(f"signal '{signal}' has no waveform in '{table_name}'")
        timing[signal] = entry
    return period, timing


def set_once(entry, key, value, signal, character):
    if entry[key] is not None and entry[key] != value:
        raise StilError(f"waveform '{character}' of '{signal}' has its {key} at {value} ps, another "
                        f"character at {entry[key]} ps; one {key} time a pin is implemented")
    entry[key] = value


def classify(signal, direction, character, events, entry, period):
    for time, event in events:
        if time >= period:
            raise StilError(f"waveform '{character}' of '{signal}': event at {time} ps is not within "
                            f"the period of {period} ps")
    if any(later[0] <= earlier[0] for earlier, later in zip(events, events[1:])):
        raise StilError(f"waveform '{character}' of '{signal}': events are not in rising time order")
    kinds = "".join("d" if event in DRIVE_EVENTS else "c" for time, event in events)
    what = f"waveform '{character}' of '{signal}' ({' '.join(f'{t}ps {e}' for t, e in events)})"

    if kinds == "d" and direction != "out":
        time, event = events[0]
        if event == "Z" and direction != "inout":
            raise StilError(f"{what}: Z on an input pin is not implemented")
        set_once(entry, "drive", time, signal, character)
        return (DRIVE_EVENTS[event], "X")
    if kinds == "dd" and direction == "in" and [e for t, e in events] == ["U", "D"]:
        set_once(entry, "pulse", (events[0][0], events[1][0]), signal, character)
        return ("P", "X")
    if kinds == "c" and direction != "in":
        time, event = events[0]
        if event != "X":
            set_once(entry, "strobe", time, signal, character)
        return (".", COMPARE_EVENTS[event])
    if kinds == "dc" and direction == "inout" and events[0][1] == "Z":
        set_once(entry, "drive", events[0][0], signal, character)
        if events[1][1] != "X":
            set_once(entry, "strobe", events[1][0], signal, character)
        return ("Z", COMPARE_EVENTS[events[1][1]])
    raise StilError(f"{what} on a pin of direction {direction} is not implemented")


def check_times(period, timing):
    edges = {}
    for signal, entry in timing.items():
        if entry["drive"] is not None:
            edges.setdefault(entry["drive"], signal)
        if entry["pulse"] is not None:
            for time in entry["pulse"]:
                edges.setdefault(time, signal)
    for signal, entry in timing.items():
        strobe = entry["strobe"]
        if strobe is not None and strobe in edges:
            raise StilError(f"'{signal}' is strobed at {strobe} ps, when '{edges[strobe]}' changes; "
                            "a compare at the time of a drive is a race")


# ==============================================================================
# Expansion into vectors
# ==============================================================================
class Expander:
    def __init__(self, stil, table_name, output):
        self.stil = stil
        self.table_name = table_name
        self.period, self.timing = pin_timing(stil, table_name)
        check_times(self.period, self.timing)
        self.index = {signal: position for position, signal in enumerate(stil.order)}
        self.state = [None] * len(stil.order)
        self.drive = ["."] * len(stil.order)
        self.expect = ["X"] * len(stil.order)
        self.output = output
        self.count = 0
        self.tag = SETUP
        self.mask = False
        self.scan_length = max((chain["ScanLength"] for chain in stil.chains.values()), default=0)

    def emit(self, where):
        if None in self.state:
            signal = self.stil.order[self.state.index(None)]
            raise StilError(f"{where}: '{signal}' has no waveform character yet")
        expect = "X" * len(self.expect) if self.mask else "".join(self.expect)
        self.output.write(f"v {self.tag} {''.join(self.drive)} {expect}\n")
        self.count += 1

    def assign(self, name, data, where, parameters):
        signals = self.stil.signal_list(name, where)
        if len(data) != len(signals):
            raise StilError(f"{where}: '{name}' has {len(signals)} signals but {len(data)} characters")
        for signal, character in zip(signals, data):
            if character == "#":
                character = self.parameter(name, signal, where, parameters)
            characters = self.timing[signal]["characters"]
            if character not in characters:
                raise StilError(f"{where}: '{signal}' has no waveform '{character}' in "
                                f"'{self.table_name}'")
            position = self.index[signal]
            self.state[position] = character
            self.drive[position], self.expect[position] = characters[character]

    # A parameter named after the group of the assignment gives one character
    # per signal in group order, else the signal's own parameter is used.
    def parameter(self, name, signal, where, parameters):
        if parameters is None:
            raise StilError(f"{where}: '#' outside a procedure or macro")
        for key in (name, signal):
            if key in parameters:
                data, used = parameters[key]
                if used >= len(data):
                    raise StilError(f"{where}: parameter '{key}' runs out of data")
                parameters[key][1] = used + 1
                return data[used]
        raise StilError(f"{where}: no parameter for '#' of '{signal}'")

    def run(self, statements, parameters):
        for statement in statements:
            kind = statement[0]
            if kind == "V":
                for name, data, where in statement[1]:
                    self.assign(name, data, where, parameters)
                self.emit(statement[2])
            elif kind == "W":
                if statement[1] != self.table_name:
                    raise StilError(f"{statement[2]}: a second WaveformTable '{statement[1]}' "
                                    "is not implemented")
            elif kind in ("Call", "Macro"):
                self.call(statement)
            elif kind == "Shift":
                self.shift(statement, parameters)
            elif kind == "Ann":
                pass

    def call(self, statement):
        kind, name, assignments, where = statement
        table = self.stil.procedures if kind == "Call" else self.stil.macros
        if name not in table:
            raise StilError(f"{where}: {kind} of undefined '{name}'")
        parameters = {}
        for key, data, place in assignments:
            self.stil.signal_list(key, place)
            if key in parameters:
                raise StilError(f"{place}: parameter '{key}' given twice")
            parameters[key] = [data, 0]
            if name == "load_unload" and self.scan_length and len(data) != self.scan_length + 1:
                raise StilError(f"{place}: '{key}' has {len(data)} characters, the longest chain "
                                f"{self.scan_length} flops")
        self.run(table[name], parameters)
        for key, (data, used) in parameters.items():
            if used != len(data):
                raise StilError(f"{where}: {kind} '{name}' used {used} of {len(data)} characters "
                                f"of parameter '{key}'")

    # The body repeats while its parameters hold data. Scan data of unequal
    # length would need padding rules, which the generator does not use.
    def shift(self, statement, parameters):
        body, where = statement[1], statement[2]
        if parameters is None:
            raise StilError(f"{where}: Shift outside a procedure or macro")
        use = {}
        for inner in body:
            if inner[0] != "V":
                raise StilError(f"{inner[-1]}: only vectors are implemented inside Shift")
            for name, data, place in inner[1]:
                for signal, character in zip(self.stil.signal_list(name, place), data):
                    if character == "#":
                        key = name if name in parameters else signal
                        use[key] = use.get(key, 0) + 1
        if not use:
            raise StilError(f"{where}: Shift uses no parameter")
        counts = set()
        for key, per_pass in use.items():
            if key not in parameters:
                raise StilError(f"{where}: no parameter for '#' of '{key}'")
            data, used = parameters[key]
            remaining = len(data) - used
            if remaining % per_pass:
                raise StilError(f"{where}: parameter '{key}' leaves {remaining} characters for "
                                f"{per_pass} a pass")
            counts.add(remaining // per_pass)
        if len(counts) != 1:
            raise StilError(f"{where}: scan data of unequal length ({sorted(counts)} passes)")
        for _ in range(counts.pop()):
            self.run(body, parameters)


# ==============================================================================
# Pattern units
# ==============================================================================
ANNOTATION = re.compile(r"pattern\s+(\d+)\s+domain\s+(\w+)$")


def split_units(statements):
    units = [(SETUP, [])]
    for statement in statements:
        if statement[0] == "Ann":
            text = statement[1]
            match = ANNOTATION.match(text)
            if text == "chain test":
                units.append((CHAIN, [statement]))
                continue
            if match:
                index = int(match.group(1))
                expected = units[-1][0] + 1 if units[-1][0] >= 0 else 0
                if index != expected:
                    raise StilError(f"{statement[2]}: pattern {index} follows pattern {expected - 1}")
                units.append((index, [statement]))
                continue
        units[-1][1].append(statement)
    return units


def is_load(statement):
    return statement[0] == "Call" and statement[1] == "load_unload"


def select(units, first, last, chain_only, with_chain):
    setup = [unit for unit in units if unit[0] == SETUP]
    chain = [unit for unit in units if unit[0] == CHAIN]
    patterns = [unit for unit in units if unit[0] >= 0]
    if not chain:
        raise StilError("the Pattern has no chain test (Ann {* chain test *})")
    plan = [(SETUP, setup[0][1], False), (CHAIN, chain[0][1], False)]
    if chain_only:
        return plan, "chain test"
    if not patterns:
        raise StilError("the Pattern has no scan pattern (Ann {* pattern N domain D *})")
    last_index = patterns[-1][0]
    last = last_index if last is None else last
    if not 0 <= first <= last <= last_index:
        raise StilError(f"pattern range {first} to {last} is not within 0 to {last_index}")
    description = f"patterns {first} to {last}"
    if first > 0:
        if with_chain:
            description = "chain test and " + description
        else:
            plan = plan[:1]

    # The range's first load unloads a pattern that was not captured in this
    # run, so its compares are masked. The load after the range's last
    # pattern unloads that pattern.
    for index in range(first, last + 1):
        plan.append((index, patterns[index][1], index == first and first > 0))
    if last < last_index:
        following = patterns[last + 1][1]
        loads = [position for position, statement in enumerate(following) if is_load(statement)]
        if not loads:
            raise StilError(f"pattern {last + 1} has no load_unload")
        plan.append((last + 1, following[:loads[0] + 1], False))
    return plan, description


# The chain test's second load is unloaded by pattern 0's first load, which
# is added where the file has one; the flag says whether it did.
def chain_plan(units):
    plan, description = select(units, 0, None, True, False)
    body = next((unit[1] for unit in units if unit[0] == 0), [])
    loads = [index for index, statement in enumerate(body) if is_load(statement)]
    if loads:
        plan.append((0, body[:loads[0] + 1], False))
    return plan, description, bool(loads)


# Without a PatternExec the file must hold exactly one Pattern block.
def pattern_statements(stil):
    if stil.exec_burst is None:
        names = list(stil.patterns)
        if len(names) != 1:
            raise StilError(f"no PatternExec, and {len(names)} Pattern blocks")
    else:
        if stil.exec_burst not in stil.bursts:
            raise StilError(f"PatternExec names unknown burst '{stil.exec_burst}'")
        names = stil.bursts[stil.exec_burst]
        if len(names) != 1 or names[0] not in stil.patterns:
            raise StilError(f"the burst must list exactly one Pattern block, found {names}")
    statements = stil.patterns[names[0]]
    if not statements or statements[0][0] != "W":
        raise StilError(f"Pattern '{names[0]}' does not start with W")
    if statements[0][1] not in stil.tables:
        raise StilError(f"{statements[0][2]}: unknown WaveformTable '{statements[0][1]}'")
    return statements


# Vectors of a load are tagged with the unit whose response they unload.
def expand(stil, statements, plan, output):
    expander = Expander(stil, statements[0][1], output)
    previous = CHAIN
    for unit, body, masked in plan:
        for statement in body:
            if is_load(statement):
                if masked:
                    expander.tag = unit - 1
                else:
                    expander.tag = previous if previous >= 0 else CHAIN
                expander.mask = masked
                expander.run([statement], None)
                expander.mask = False
                previous = unit
            else:
                expander.tag = unit
                expander.run([statement], None)
    return expander


# ==============================================================================
# Output
# ==============================================================================
def write_vectors(path, stil, statements, plan, description):
    body = path + ".body"
    with open(body, "w") as output:
        expander = expand(stil, statements, plan, output)
        output.write(f"end {expander.count}\n")

    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write(f"vectors {expander.count} period {expander.period} pins {len(stil.order)}\n")
        for signal in stil.order:
            entry = expander.timing[signal]
            rise, fall = entry["pulse"] if entry["pulse"] else (-1, -1)
            drive = -1 if entry["drive"] is None else entry["drive"]
            strobe = -1 if entry["strobe"] is None else entry["strobe"]
            handle.write(f"pin {signal} {stil.signals[signal]} {drive} {rise} {fall} {strobe}\n")
        with open(body) as vectors:
            shutil.copyfileobj(vectors, handle, 1 << 20)
    os.remove(body)
    os.replace(temporary, path)
    return expander.count


def main():
    parser = argparse.ArgumentParser(description="Flat vector file from a scan pattern STIL file")
    parser.add_argument("stil")
    parser.add_argument("vectors", nargs="?")
    parser.add_argument("--first", type=int, default=0, help="first scan pattern")
    parser.add_argument("--last", type=int, help="last scan pattern (default: the last)")
    parser.add_argument("--chain-only", action="store_true", help="test_setup and the chain test alone")
    parser.add_argument("--with-chain", action="store_true",
                        help="keep the chain test ahead of a range that starts after pattern 0")
    parser.add_argument("--count", action="store_true", help="print the number of scan patterns and stop")
    arguments = parser.parse_args()
    if not arguments.count and not arguments.vectors:
        parser.error("the vector file is missing")

    try:
        stil = read_stil(arguments.stil)
        statements = pattern_statements(stil)
        units = split_units(statements)
        if arguments.count:
            print(sum(1 for unit in units if unit[0] >= 0))
            return 0
        plan, description = select(units, arguments.first, arguments.last,
                                   arguments.chain_only, arguments.with_chain)
        count = write_vectors(arguments.vectors, stil, statements, plan, description)
    except (StilError, OSError) as error:
        print(f"stil_vectors_failed {error}")
        return 1

    print(f"stil_vectors {arguments.vectors}: {count} vectors, {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
