#!/usr/bin/env python3
"""Bench cases for mutant survivors: each must pass on the RTL and fail with its mutant."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = "7.407"


def sram_models():
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    names = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models = [folder / name for name in names]
    missing = [str(model) for model in models if not model.exists()]
    if missing:
        raise FileNotFoundError(f"RAM models missing: {', '.join(missing)}")
    return models


def rtl_files(source):
    design = json.loads((ROOT / "designs/prach_top_135.json").read_text())
    return [source / name for name in design["files"]], design["bench"]["files"]


def build(source, work, jobs):
    """Builds the top's bench from the RTL under source into work; returns the binary."""
    files, bench = rtl_files(source)
    models = sram_models() + [ROOT / "tb/scan/sg13g2_slgcp_1.v"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "prach_top_tb",
               "--Mdir", str(work), "-o", "bench", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [str(path) for path in models + files] + [str(ROOT / name) for name in bench]
    log = work.parent / f"{work.name}_build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"bench build failed, see {log}")
    return work / "bench"


def run(binary, plusargs, log, timeout):
    """Runs the bench; returns 'pass', 'fail' or 'timeout'."""
    command = [str(binary), "+verilator+seed+1"] + plusargs + [f"+period_ns={PERIOD_NS}"]
    try:
        with open(log, "w") as out:
            subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout"
    # Verilator's closing report lines start with "- "
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    text = "\n".join(lines)
    failed = "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not failed
    return "pass" if passed else "fail"


def mutate(source, entry):
    """Applies the entry's change to its line in the copy under source."""
    path = source / entry["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = entry["line"]
    if number < 1 or number > len(lines) or lines[number - 1].count(entry["find"]) != 1:
        raise ValueError(f"{entry['file']}:{number} does not hold '{entry['find']}' exactly once")
    lines[number - 1] = lines[number - 1].replace(entry["find"], entry["replace"])
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=str(ROOT / "tests/cases/survivors.toml"))
    parser.add_argument("--work", default=str(ROOT / "build/survivor_tests"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    table = tomllib.loads(Path(args.table).read_text())
    entries = table.get("survivor", [])
    if not entries:
        print(f"MISS survivor_tests: no survivor in {args.table}")
        return 1
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    misses = 0
    try:
        reference = build(ROOT, work / "rtl", args.jobs)
    except (RuntimeError, FileNotFoundError) as error:
        print(f"MISS survivor_tests: {error}")
        return 1
    for entry in entries:
        name = entry["name"]
        plusargs = entry["plusargs"].split()
        label = f"{entry['level']} survivor {entry['survivor']}"

        # the case on the RTL
        result = run(reference, plusargs, work / f"{name}_rtl.log", args.timeout)
        if result != "pass":
            print(f"MISS survivor_tests {name}: {result} on the RTL ({' '.join(plusargs)})")
            misses += 1
            continue

        # the case with the mutant
        with tempfile.TemporaryDirectory(dir=work) as copy:
            source = Path(copy)
            shutil.copytree(ROOT / "rtl", source / "rtl")
            try:
                mutate(source, entry)
                binary = build(source, work / f"{name}_mutant", args.jobs)
            except (ValueError, RuntimeError, FileNotFoundError) as error:
                print(f"MISS survivor_tests {name}: {error}")
                misses += 1
                continue
            result = run(binary, plusargs, work / f"{name}_mutant.log", args.timeout)
        if result == "pass":
            print(f"MISS survivor_tests {name}: {label} ({entry['change']}) passes the case")
            misses += 1
        else:
            print(f"ok   survivor_tests {name}: passes on the RTL, {result} with {label} ({entry['change']})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
