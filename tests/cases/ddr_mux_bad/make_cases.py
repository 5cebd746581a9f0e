#!/usr/bin/env python3
# ==============================================================================
# make_cases.py  Swapped and renamed DDR output muxes
# ==============================================================================

import pathlib
import re
import sys

SWAPPED = "u_ddr_out.u_ddr_dq_3"
RENAMED = "u_ddr_out.u_ddr_dq_5"


def fail(text):
    print(f"make_cases: {text}")
    sys.exit(1)


def swap_pins(statement):
    return re.sub(r"\.A([01])(\s*\()", lambda match: f".A{1 - int(match.group(1))}{match.group(2)}", statement)


# the instance statement of one mux, from its name up to its semicolon
def edit_instance(text, pattern, edit, where):
    match = re.search(pattern + r"[^;]*;", text)
    if not match:
        fail(f"{where}: no instance matches {pattern}")
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def main():
    if len(sys.argv) < 3:
        fail("usage: make_cases.py OUT_DIR FILE...")
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for path in map(pathlib.Path, sys.argv[2:]):
        text = path.read_text()
        if path.suffix == ".sv":
            swap_at = r"\b" + re.escape(SWAPPED.split(".")[-1]) + r"\s*\("
            rename_at = r"\b" + re.escape(RENAMED.split(".")[-1]) + r"\s*\("
        else:
            swap_at = re.escape("\\" + SWAPPED) + r"\s"
            rename_at = re.escape("\\" + RENAMED) + r"\s"
        swapped = edit_instance(text, swap_at, swap_pins, path)
        renamed = edit_instance(text, rename_at,
                                lambda statement: statement.replace(RENAMED.split(".")[-1], "u_ddr_dq5", 1), path)
        (out / f"{path.stem}_swapped{path.suffix}").write_text(swapped)
        (out / f"{path.stem}_renamed{path.suffix}").write_text(renamed)


if __name__ == "__main__":
    main()
