#!/usr/bin/env python3
# ==============================================================================
# fall_on_clock.py  Scan patterns that drop scan_en on the capture pulse
# ==============================================================================

import re
import sys

CLOCKS = {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("fall_on_clock: unbalanced braces")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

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
    definition = re.search(r'"' + procedure + r'"\s*\{', text)
    if not definition:
        sys.exit(f"fall_on_clock: no procedure {procedure}")
    end = block_end(text, definition.end() - 1)
    copy = text[definition.start():end].replace(f'"{procedure}"', '"capture_scan_en_on_clock"', 1)
    fall = re.compile(r'"scan_en"\s*=\s*0\s*;\s*')
    pulse = re.compile(r'"' + CLOCKS[domain] + r'"\s*=\s*P\s*;')
    if len(fall.findall(copy)) != 1 or not pulse.search(copy):
        sys.exit(f"fall_on_clock: {procedure} needs one scan_en=0 and a pulse of {CLOCKS[domain]}")
    copy = fall.sub("", copy)
    copy = pulse.sub(lambda match: '"scan_en"=0; ' + match.group(0), copy, count=1)

    call = re.compile(r'Call\s+"' + procedure + r'"').search(text, annotation.end())
    if not call:
        sys.exit(f"fall_on_clock: pattern {number} does not call {procedure}")
    text = (text[:end] + "\n  " + copy + text[end:call.start()] + 'Call "capture_scan_en_on_clock"'
            + text[call.end():])
    with open(target, "w") as handle:
        handle.write(text)
    with open(target + ".pattern", "w") as handle:
        handle.write(number + "\n")
    print(f"fall_on_clock: pattern {number} drops scan_en while {CLOCKS[domain]} pulses")


if __name__ == "__main__":
    main()
