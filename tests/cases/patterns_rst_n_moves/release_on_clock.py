#!/usr/bin/env python3
# ==============================================================================
# release_on_clock.py  Scan patterns that release rst_n on a clock pulse
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import procedure_copy, read, redirect, write_case  # noqa: E402


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # the reset pattern
    annotation = re.search(r"\{\*\s*pattern (\d+) domain reset\s*\*\}", text)
    if not annotation:
        sys.exit(f"release_on_clock: no reset pattern in {source}")
    number = annotation.group(1)

    # copy of capture_reset that pulses core_clk in its release vector
    end, copy = procedure_copy(text, "capture_reset", "capture_release_on_clock", "release_on_clock")
    release = re.compile(r'"rst_n"\s*=\s*1\s*;')
    if len(release.findall(copy)) != 1:
        sys.exit("release_on_clock: capture_reset does not release rst_n in exactly one vector")
    copy = release.sub(lambda match: match.group(0) + ' "core_clk"=P;', copy)

    text = redirect(text, end, copy, "capture_reset", "capture_release_on_clock", annotation, number,
                    "release_on_clock")
    write_case(target, text, number)
    print(f"release_on_clock: pattern {number} releases rst_n while core_clk pulses")


if __name__ == "__main__":
    main()
