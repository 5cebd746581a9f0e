#!/usr/bin/env python3
# ============================================================================
# run_proof.py  Equivalence proof of one RTL mutant against the design
# ============================================================================

import argparse
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def fail(message):
    print(f"PROOF ERROR: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


# ============================================================================
# Mutated copies of the units
# ============================================================================
def write_mutant(unit, out_dir):
    source = ROOT / unit["file"]
    text = source.read_text()
    for edit in unit["edits"]:
        count = text.count(edit["original"])
        if count != 1:
            fail(f"{unit['file']}: '{edit['original']}' found {count} times, expected once")
        text = text.replace(edit["original"], edit["mutated"])

    # the changed copy is a module of its own beside the original, unless it
    # takes the original's place
    suffix = unit.get("suffix", "_mutant")
    header = f"module {unit['module']}\n"
    if text.count(header) != 1:
        header = f"module {unit['module']} "
    if text.count(header) != 1:
        fail(f"{unit['file']}: module {unit['module']} not found once")
    text = text.replace(header, header.replace(unit["module"], unit["module"] + suffix))

    target = out_dir / f"{unit['module']}{suffix}.sv"
    target.write_text(text)
    return target


# ============================================================================
# Proof job
# ============================================================================
def write_job(spec, name, files, out_dir):
    names = " ".join(path.name for path in files)
    lines = [
        "[options]",
        "mode prove",
        f"multiclock {'on' if spec.get('multiclock', False) else 'off'}",
        f"timeout {spec.get('timeout_s', 600)}",
        "",
        "[engines]",
        spec.get("engine", "abc pdr"),
        "",
        "[script]",
        f"read_slang {names} --top {spec['top']}",
        f"prep -top {spec['top']}",
    ]
    lines += spec.get("script", [])
    lines += ["zinit -all", "", "[files]"]
    lines += [str(path) for path in files]
    job = out_dir / f"{name}.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("--mutation", help="a file whose [[unit]] entries replace the spec's")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    args = parser.parse_args()

    spec_path = pathlib.Path(args.spec)
    spec = load(spec_path)
    name = spec_path.stem
    units = spec.get("unit", [])
    if args.mutation:
        units = load(args.mutation)["unit"]
        name += "_" + pathlib.Path(args.mutation).stem

    out_dir = pathlib.Path(args.out).resolve() / name
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    replaced = [unit["file"] for unit in units if unit.get("suffix", "_mutant") == ""]
    files = [ROOT / path for path in spec["sources"] if path not in replaced]
    files += [write_mutant(unit, out_dir) for unit in units]
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")

    job = write_job(spec, name, files, out_dir)
    print(f"mutant {spec['mutant']}: {spec['change']}")
    try:
        result = subprocess.run(["sby", "-f", str(job)], cwd=out_dir,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"sby: {error}")
    (out_dir / "sby.log").write_text(result.stdout)
    status = out_dir / name / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"

    # A time-out, an undecided engine or an error fails like a counterexample.
    for line in result.stdout.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line):
            print("  " + line.split("summary:", 1)[1].strip())
    if verdict == "PASS" and result.returncode == 0:
        print(f"PROOF PASS {name}: {spec['claim']}")
        return 0
    print(f"PROOF FAIL {name}: {verdict}, see {out_dir / 'sby.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
