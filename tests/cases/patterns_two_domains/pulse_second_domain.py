#!/usr/bin/env python3
# ==============================================================================
# pulse_second_domain.py  Scan patterns whose SRAM capture also pulses onfi_clk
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
    sys.exit("pulse_second_domain: unbalanced braces")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # the first SRAM capture
    annotation = re.search(r"\{\*\s*pattern (\d+) domain sram\s*\*\}", text)
    if not annotation:
        sys.exit(f"pulse_second_domain: no SRAM capture pattern in {source}")
    number = annotation.group(1)

    # capture_sram inside the Procedures block
    procedures = re.search(r"\bProcedures\s*\{", text)
    if not procedures:
        sys.exit(f"pulse_second_domain: no Procedures block in {source}")
    procedures_end = block_end(text, procedures.end() - 1)
    definition = re.compile(r'"capture_sram"\s*\{').search(text, procedures.end(), procedures_end)
    if not definition:
        sys.exit("pulse_second_domain: no procedure capture_sram")
    end = block_end(text, definition.end() - 1)
    copy = text[definition.start():end].replace('"capture_sram"', '"capture_sram_two_domains"', 1)

    # Waveform characters hold from one vector to the next, so core_clk is
    # driven back to 0 where onfi_clk takes over its pulse.
    pulse = re.compile(r'"core_clk"\s*=\s*P\s*;')
    vectors = [vector for vector in re.finditer(r"\bV\s*\{[^{}]*\}", copy) if pulse.search(vector.group(0))]
    if len(vectors) < 3:
        sys.exit(f"pulse_second_domain: capture_sram pulses core_clk in {len(vectors)} vectors, not three")
    third = vectors[2]
    changed = pulse.sub('"core_clk"=0; "onfi_clk"=P;', third.group(0), count=1)
    copy = copy[:third.start()] + changed + copy[third.end():]

    # call of this pattern alone
    following = re.compile(r"\{\*\s*pattern \d+ domain").search(text, annotation.end())
    limit = following.start() if following else len(text)
    call = re.compile(r'Call\s+"capture_sram"').search(text, annotation.end(), limit)
    if not call:
        sys.exit(f"pulse_second_domain: pattern {number} does not call capture_sram")
    text = (text[:end] + "\n  " + copy + text[end:call.start()] + 'Call "capture_sram_two_domains"'
            + text[call.end():])
    with open(target, "w") as handle:
        handle.write(text)
    with open(target + ".pattern", "w") as handle:
        handle.write(number + "\n")
    print(f"pulse_second_domain: pattern {number} pulses onfi_clk in the third pulse of its SRAM capture")


if __name__ == "__main__":
    main()
