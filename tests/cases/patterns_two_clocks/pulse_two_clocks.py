#!/usr/bin/env python3
# ==============================================================================
# pulse_two_clocks.py  Scan patterns whose first capture pulses two clocks
# ==============================================================================

import re
import sys

CLOCKS = {"core": "core_clk", "onfi": "onfi_clk", "host": "host_in_clk"}
EXTRA = {"core": "onfi_clk", "onfi": "host_in_clk", "host": "core_clk"}


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("pulse_two_clocks: unbalanced braces")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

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
    definition = re.search(r'"' + procedure + r'"\s*\{', text)
    if not definition:
        sys.exit(f"pulse_two_clocks: no procedure {procedure}")
    end = block_end(text, definition.end() - 1)
    copy = text[definition.start():end].replace(f'"{procedure}"', '"capture_two_clocks"', 1)
    pulse = re.compile(r'"' + CLOCKS[domain] + r'"\s*=\s*P\s*;')
    if not pulse.search(copy):
        sys.exit(f"pulse_two_clocks: {procedure} has no pulse of {CLOCKS[domain]}")
    copy = pulse.sub(lambda match: match.group(0) + f' "{EXTRA[domain]}" = P;', copy, count=1)

    call = re.compile(r'Call\s+"' + procedure + r'"').search(text, annotation.end())
    if not call:
        sys.exit(f"pulse_two_clocks: pattern {number} does not call {procedure}")
    text = (text[:end] + "\n  " + copy + text[end:call.start()] + 'Call "capture_two_clocks"'
            + text[call.end():])
    with open(target, "w") as handle:
        handle.write(text)
    with open(target + ".pattern", "w") as handle:
        handle.write(number + "\n")
    print(f"pulse_two_clocks: pattern {number} pulses {CLOCKS[domain]} and {EXTRA[domain]} in its capture")


if __name__ == "__main__":
    main()
