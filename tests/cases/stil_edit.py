# ==============================================================================
# stil_edit.py  Edits of the pattern file for the faulty cases
# ==============================================================================

import re
import sys


def block_end(text, start, name):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{name}: unbalanced braces")


def read(path):
    with open(path) as handle:
        return handle.read()


def procedure_copy(text, procedure, renamed, name, start=0, stop=None):
    """End of the procedure's definition and its text under the new name."""
    definition = re.compile(r'"' + procedure + r'"\s*\{').search(text, start, len(text) if stop is None else stop)
    if not definition:
        sys.exit(f"{name}: no procedure {procedure}")
    end = block_end(text, definition.end() - 1, name)
    return end, text[definition.start():end].replace(f'"{procedure}"', f'"{renamed}"', 1)


def redirect(text, end, copy, procedure, renamed, annotation, number, name, stop=None):
    """The copy placed after the original, and the pattern's call made to it."""
    call = re.compile(r'Call\s+"' + procedure + r'"').search(
        text, annotation.end(), len(text) if stop is None else stop)
    if not call:
        sys.exit(f"{name}: pattern {number} does not call {procedure}")
    return text[:end] + "\n  " + copy + text[end:call.start()] + f'Call "{renamed}"' + text[call.end():]


def write_case(target, text, number=None):
    with open(target, "w") as handle:
        handle.write(text)
    if number is not None:
        with open(target + ".pattern", "w") as handle:
            handle.write(number + "\n")


def first_compare(text, start, end, pin, where, name):
    """Position of the first L or H of the pin's data between start and end."""
    match = re.compile(r'"' + re.escape(pin) + r'"\s*=\s*([^;]*);').search(text, start, end)
    if not match:
        sys.exit(f"{name}: no data for {pin} in {where}")
    for token in re.finditer(r"\S+", match.group(1)):
        if token.group().startswith("\\r"):
            sys.exit(f"{name}: repeated data for {pin} is not handled")
        found = re.search(r"[LH]", token.group())
        if found:
            return match.start(1) + token.start() + found.start()
    sys.exit(f"{name}: {pin} has no L or H in {where}")
