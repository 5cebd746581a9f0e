#!/usr/bin/env python3
# ==============================================================================
# pulse_two_clocks.py  Scan patterns whose first capture pulses two clocks
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import procedure_copy, read, redirect, write_case  # noqa: E402

CLOCKS = {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}
EXTRA = {"core": "onfi_clk", "onfi": "host_in_clk", "host": "core_clk"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # the first pattern that pulses a clock; the reset pattern pulses none
    annotation = None
    for match in re.finditer(r"\{\*\s*pattern (\d+) domain (\w+)\s*\*\}", text):
        if match.group(2) in CLOCKS:
            annotation = match
            break
    if not annotation:
        sys.exit(f"pulse_two_clocks: no capture pattern of a known domain in {source}")
    number = annotation.group(1)
    domain = annotation.group(2)
    procedure = f"capture_{domain}"

    # copy of the capture procedure with a second clock in its pulse vector
    end, copy = procedure_copy(text, procedure, "capture_two_clocks", "pulse_two_clocks")
    pulse = re.compile(r'"' + CLOCKS[domain] + r'"\s*=\s*P\s*;')
    if not pulse.search(copy):
        sys.exit(f"pulse_two_clocks: {procedure} has no pulse of {CLOCKS[domain]}")
    copy = pulse.sub(lambda match: match.group(0) + f' "{EXTRA[domain]}" = P;', copy, count=1)

    text = redirect(text, end, copy, procedure, "capture_two_clocks", annotation, number, "pulse_two_clocks")
    write_case(target, text, number)
    print(f"pulse_two_clocks: pattern {number} pulses {CLOCKS[domain]} and {EXTRA[domain]} in its capture")


if __name__ == "__main__":
    main()
