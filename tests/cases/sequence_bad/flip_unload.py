#!/usr/bin/env python3
# ==============================================================================
# flip_unload.py  Scan patterns with one chain test reset bit inverted
# ==============================================================================

import re
import sys

PIN = "host_out_data[4]"


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # first unload of the chain test, which compares the flops' reset values
    chain = text.find("{* chain test *}")
    if chain < 0:
        sys.exit(f"flip_unload: no chain test in {source}")
    call = re.compile(r'Call\s+"load_unload"\s*\{').search(text, chain)
    if not call:
        sys.exit(f"flip_unload: the chain test of {source} has no load")
    end = text.index("}", call.end())

    match = re.compile(r'"' + re.escape(PIN) + r'"\s*=\s*([^;]*);').search(text, call.end(), end)
    if not match:
        sys.exit(f"flip_unload: no data for {PIN} in the first chain test load")
    data = match.group(1)
    for token in re.finditer(r"\S+", data):
        if token.group().startswith("\\r"):
            sys.exit(f"flip_unload: repeated data for {PIN} is not handled")
        found = re.search(r"[LH]", token.group())
        if found:
            position = match.start(1) + token.start() + found.start()
            break
    else:
        sys.exit(f"flip_unload: {PIN} has no L or H in the first chain test load")

    old = text[position]
    new = "H" if old == "L" else "L"
    with open(target, "w") as handle:
        handle.write(text[:position] + new + text[position + 1:])
    print(f"flip_unload: {PIN} in the chain test's first load, {old} made {new}")


if __name__ == "__main__":
    main()
