#!/usr/bin/env python3
# ==============================================================================
# flip_bit.py  Scan patterns with one expected bit inverted
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import first_compare, read, write_case  # noqa: E402

PIN = "host_out_data[2]"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # second unload of the chain test, which compares the first load
    chain = text.find("{* chain test *}")
    if chain < 0:
        sys.exit(f"flip_bit: no chain test in {source}")
    calls = [match.end() for match in re.finditer(r'Call\s+"load_unload"\s*\{', text[chain:])]
    if len(calls) < 2:
        sys.exit(f"flip_bit: the chain test of {source} has fewer than two loads")
    start = chain + calls[1]
    end = text.index("}", start)

    position = first_compare(text, start, end, PIN, "the second chain test load", "flip_bit")
    old = text[position]
    new = "H" if old == "L" else "L"
    write_case(target, text[:position] + new + text[position + 1:])
    print(f"flip_bit: {PIN} in the chain test's second load, {old} made {new}")


if __name__ == "__main__":
    main()
