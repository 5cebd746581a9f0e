#!/usr/bin/env python3
# ==============================================================================
# fall_on_clock.py  Scan patterns that drop scan_en on the capture pulse
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import procedure_copy, read, redirect, write_case  # noqa: E402

CLOCKS = {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # the first pattern that pulses a clock
    annotation = None
    for match in re.finditer(r"\{\*\s*pattern (\d+) domain (\w+)\s*\*\}", text):
        if match.group(2) in CLOCKS:
            annotation = match
            break
    if not annotation:
        sys.exit(f"fall_on_clock: no capture pattern of a known domain in {source}")
    number = annotation.group(1)
    domain = annotation.group(2)
    procedure = f"capture_{domain}"

    # copy of the capture procedure with scan_en moved into its pulse vector
    end, copy = procedure_copy(text, procedure, "capture_scan_en_on_clock", "fall_on_clock")
    fall = re.compile(r'"scan_en"\s*=\s*0\s*;\s*')
    pulse = re.compile(r'"' + CLOCKS[domain] + r'"\s*=\s*P\s*;')
    if len(fall.findall(copy)) != 1 or not pulse.search(copy):
        sys.exit(f"fall_on_clock: {procedure} needs one scan_en=0 and a pulse of {CLOCKS[domain]}")
    copy = fall.sub("", copy)
    copy = pulse.sub(lambda match: '"scan_en"=0; ' + match.group(0), copy, count=1)

    text = redirect(text, end, copy, procedure, "capture_scan_en_on_clock", annotation, number, "fall_on_clock")
    write_case(target, text, number)
    print(f"fall_on_clock: pattern {number} drops scan_en while {CLOCKS[domain]} pulses")


if __name__ == "__main__":
    main()
