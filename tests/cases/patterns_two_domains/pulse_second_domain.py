#!/usr/bin/env python3
# ==============================================================================
# pulse_second_domain.py  Scan patterns whose SRAM capture also pulses onfi_clk
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from stil_edit import block_end, procedure_copy, read, redirect, write_case  # noqa: E402


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = read(source)

    # the first SRAM capture
    annotation = re.search(r"\{\*\s*pattern (\d+) domain sram\s*\*\}", text)
    if not annotation:
        sys.exit(f"pulse_second_domain: no SRAM capture pattern in {source}")
    number = annotation.group(1)

    # capture_sram inside the Procedures block
    procedures = re.search(r"\bProcedures\s*\{", text)
    if not procedures:
        sys.exit(f"pulse_second_domain: no Procedures block in {source}")
    procedures_end = block_end(text, procedures.end() - 1, "pulse_second_domain")
    end, copy = procedure_copy(text, "capture_sram", "capture_sram_two_domains", "pulse_second_domain",
                               procedures.end(), procedures_end)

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
    text = redirect(text, end, copy, "capture_sram", "capture_sram_two_domains", annotation, number,
                    "pulse_second_domain", following.start() if following else None)
    write_case(target, text, number)
    print(f"pulse_second_domain: pattern {number} pulses onfi_clk in the third pulse of its SRAM capture")


if __name__ == "__main__":
    main()
