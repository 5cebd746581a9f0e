#!/usr/bin/env python3
# ==============================================================================
# flip_bit.py  Scan patterns with one expected bit inverted
# ==============================================================================

import re
import sys

PIN = "host_out_data[2]"


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # second unload of the chain test, which compares the first load
    chain = text.find("{* chain test *}")
    if chain < 0:
        sys.exit(f"flip_bit: no chain test in {source}")
    calls = [match.end() for match in re.finditer(r'Call\s+"load_unload"\s*\{', text[chain:])]
    if len(calls) < 2:
        sys.exit(f"flip_bit: the chain test of {source} has fewer than two loads")
    start = chain + calls[1]
    end = text.index("}", start)

    match = re.compile(r'"' + re.escape(PIN) + r'"\s*=\s*([^;]*);').search(text, start, end)
    if not match:
        sys.exit(f"flip_bit: no data for {PIN} in the second chain test load")
    data = match.group(1)
    for token in re.finditer(r"\S+", data):
        if token.group().startswith("\\r"):
            sys.exit(f"flip_bit: repeated data for {PIN} is not handled")
        found = re.search(r"[LH]", token.group())
        if found:
            position = match.start(1) + token.start() + found.start()
            break
    else:
        sys.exit(f"flip_bit: {PIN} has no L or H in the second chain test load")

    old = text[position]
    new = "H" if old == "L" else "L"
    with open(target, "w") as handle:
        handle.write(text[:position] + new + text[position + 1:])
    print(f"flip_bit: {PIN} in the chain test's second load, {old} made {new}")


if __name__ == "__main__":
    main()
