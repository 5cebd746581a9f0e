#!/usr/bin/env python3
# ==============================================================================
# flip_unload.py  Scan patterns with one chain test reset bit inverted
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import first_compare, read, write_case  # noqa: E402

PIN = "host_out_data[4]"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # first unload of the chain test, which compares the flops' reset values
    chain = text.find("{* chain test *}")
    if chain < 0:
        sys.exit(f"flip_unload: no chain test in {source}")
    call = re.compile(r'Call\s+"load_unload"\s*\{').search(text, chain)
    if not call:
        sys.exit(f"flip_unload: the chain test of {source} has no load")
    end = text.index("}", call.end())

    position = first_compare(text, call.end(), end, PIN, "the first chain test load", "flip_unload")
    old = text[position]
    new = "H" if old == "L" else "L"
    write_case(target, text[:position] + new + text[position + 1:])
    print(f"flip_unload: {PIN} in the chain test's first load, {old} made {new}")


if __name__ == "__main__":
    main()
