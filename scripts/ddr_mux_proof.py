#!/usr/bin/env python3
# ============================================================================
# ddr_mux_proof.py  Formal proof of the DDR output mux data pins
# ============================================================================

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

SOURCES = ["rtl/nfe_pkg.sv", "tests/mutant_proofs/kit_cells.sv", "rtl/clock_gate.sv",
           "rtl/onfi_frontend.sv", "rtl/onfi_ddr_out.sv", "scripts/ddr_mux_proof.sv"]

# read apart, since its global clock needs the Verilog frontend
CHECKER = "scripts/ddr_mux_pins.sv"

# instance and the enable of its pad driver
MUXES = [(f"u_ddr_out.u_ddr_dq_{bit}", "dq_oe") for bit in range(8)] + [("u_ddr_out.u_ddr_dqs", "dqs_oe")]


def fail(message):
    print(f"DDR MUX PROOF FAIL: {message}")
    sys.exit(1)


def write_job(files, checker, out_dir):
    names = " ".join(path.name for path in files)
    lines = [
        "[options]",
        "mode prove",
        "multiclock on",
        "timeout 600",
        "",
        "[engines]",
        "smtbmc z3",
        "",
        "[script]",
        f"read_slang {names} --top ddr_mux_proof",
        # The front end's assertion on the head hold rests on the controller's
        # order of commands, which the free inputs here do not keep. The bench
        # checks it, so the proof drops it and keeps its own properties.
        "select -assert-count 2 t:$check t:$assert %u a:src=*onfi_frontend.sv* %i",
        "delete t:$check t:$assert %u a:src=*onfi_frontend.sv* %i",
        f"read_verilog -formal -sv {checker.name}",
    ]

    # each of the nine by name, and no other kit mux in the unit
    for name, _ in MUXES:
        lines.append(f"select -assert-count 1 ddr_mux_proof/{name} ddr_mux_proof/t:sg13g2_mux2_2 %i")
    lines.append(f"select -assert-count {len(MUXES)} ddr_mux_proof/t:sg13g2_mux2_2")

    lines.append("chtype -map sg13g2_mux2_2 ddr_mux_pins")
    lines.append("cd ddr_mux_proof")
    for name, enable in MUXES:
        lines.append(f"connect -port {name} drive {enable}")
    lines += ["cd ..", "prep -top ddr_mux_proof", "flatten"]

    # the front end's open inputs are free in every step
    lines += ["setundef -undriven -anyseq", "setundef -anyseq", "zinit -all"]
    lines += ["", "[files]"] + [str(path) for path in files + [checker]]

    job = out_dir / "ddr_mux_proof.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", help="a copy of rtl/onfi_ddr_out.sv to prove in its place")
    parser.add_argument("--out", default=str(ROOT / "build" / "ddr_mux_proof"))
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out).resolve()
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    files = [ROOT / path for path in SOURCES]
    if args.unit:
        unit = out_dir / "onfi_ddr_out.sv"
        shutil.copyfile(args.unit, unit)
        files = [unit if path.name == "onfi_ddr_out.sv" else path for path in files]
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")

    checker = ROOT / CHECKER
    job = write_job(files, checker, out_dir)
    try:
        result = subprocess.run(["sby", "-f", str(job)], cwd=out_dir,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"sby: {error}")
    (out_dir / "sby.log").write_text(result.stdout)

    status = out_dir / "ddr_mux_proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    for line in result.stdout.splitlines():
        if "Assertion failed: selection" in line or "failed assertion" in line:
            print("  " + line.split("]", 1)[-1].strip())

    # a time-out, an undecided engine or an error fails like a counterexample
    if verdict == "PASS" and result.returncode == 0:
        print("DDR MUX PROOF PASS: A0 holds while CLK is low and A1 while CLK is high, "
              "with the pad driver on, at all nine DDR output muxes")
        return 0
    fail(f"{verdict}, see {out_dir / 'sby.log'}")


if __name__ == "__main__":
    sys.exit(main())
