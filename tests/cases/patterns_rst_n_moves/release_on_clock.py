#!/usr/bin/env python3
# ==============================================================================
# release_on_clock.py  Scan patterns that release rst_n on a clock pulse
# ==============================================================================

import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("release_on_clock: unbalanced braces")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # the reset pattern
    annotation = re.search(r"\{\*\s*pattern (\d+) domain reset\s*\*\}", text)
    if not annotation:
        sys.exit(f"release_on_clock: no reset pattern in {source}")
    number = annotation.group(1)

    # copy of capture_reset that pulses core_clk in its release vector
    definition = re.search(r'"capture_reset"\s*\{', text)
    if not definition:
        sys.exit("release_on_clock: no procedure capture_reset")
    end = block_end(text, definition.end() - 1)
    copy = text[definition.start():end].replace('"capture_reset"', '"capture_release_on_clock"', 1)
    release = re.compile(r'"rst_n"\s*=\s*1\s*;')
    if len(release.findall(copy)) != 1:
        sys.exit("release_on_clock: capture_reset does not release rst_n in exactly one vector")
    copy = release.sub(lambda match: match.group(0) + ' "core_clk"=P;', copy)

    call = re.compile(r'Call\s+"capture_reset"').search(text, annotation.end())
    if not call:
        sys.exit(f"release_on_clock: pattern {number} does not call capture_reset")
    text = (text[:end] + "\n  " + copy + text[end:call.start()] + 'Call "capture_release_on_clock"'
            + text[call.end():])
    with open(target, "w") as handle:
        handle.write(text)
    with open(target + ".pattern", "w") as handle:
        handle.write(number + "\n")
    print(f"release_on_clock: pattern {number} releases rst_n while core_clk pulses")


if __name__ == "__main__":
    main()
