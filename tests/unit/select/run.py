#!/usr/bin/env python3
# ==============================================================================
# run.py : BIST select window check on the top bench
# ==============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT          = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
DESIGN        = os.path.join(ROOT, "designs", "ulrx.json")
CHECKER       = os.path.join(ROOT, "tests", "unit", "select", "select_check.sv")
MODELS        = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
PARTITIONS    = [f"u_part{index}" for index in range(8)]
ERROR_LIMIT   = 1000
BUILD_TIMEOUT = 1800
RUN_TIMEOUT   = 300


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    return result.returncode


# ------------------------------------------------------------------------------
# Design and runs
# ------------------------------------------------------------------------------
def read_design():
    try:
        with open(DESIGN) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {DESIGN}: {error}")


# The sign-off bench runs that move the select, each with the clk period
# that the sign-off command adds
def select_runs(design, chosen):
    plusargs = design["bench"]["plusargs"]
    if chosen:
        runs = chosen
    else:
        runs = [entry for entry in plusargs if entry.split()[0] == "+test=mbist" or entry == "+test=resets"]
        if "+test=mbist" not in runs:
            raise CheckError("designs/ulrx.json holds no +test=mbist run")
        if not any("+stuck_macro=" in entry for entry in runs):
            raise CheckError("designs/ulrx.json holds no +test=mbist run with a stuck macro")
        if "+test=resets" not in runs:
            raise CheckError("designs/ulrx.json holds no +test=resets run")

    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CheckError("designs/ulrx.json gives no single clk period")
    return [entry.split() + [f"+period_ns={periods[0]:g}"] for entry in runs]


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The RTL and the bench carry width and zero-delay warnings, so warnings are
# logged without stopping the build.
def build(design, extras, work, jobs):
    bench = design["bench"]
    files = [os.path.join(ROOT, path) for path in design["files"] + bench["files"]]
    for path in MODELS + files + [CHECKER] + extras:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    if not MODELS:
        raise CheckError("tb/models holds no macro model")

    binary = os.path.join(work, bench["top"])
    command = ["verilator", "--binary", "--timing",
               "--timescale", bench["timescale"],
               "--top-module", bench["top"],
               "--x-initial", "unique",
               "--x-assign", "unique",
               "-Wno-fatal",
               "-j", str(jobs),
               "-CFLAGS", "-O1",
               "--Mdir", os.path.join(work, "obj"),
               "-o", binary] + MODELS + files + [CHECKER] + extras
    log = os.path.join(work, "build.log")
    status = run(command, log, BUILD_TIMEOUT)
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"verilator failed with exit code {status}, see {log}")
    return binary


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
SUMMARY = re.compile(r"select_check \S*\.(u_part\d+)\.u_select_check: (\d+) select changes, "
                     r"(\d+) left out at a core reset, (\d+) failures$")
ASSERT  = re.compile(r"%Error: .*Assertion failed in \S*\.(u_part\d+)\.u_select_check: (.*)$")


def judge(lines, status):
    """Problems of one run and its counts of select changes and left-out edges."""
    problems = []
    counts = {}
    verdicts = []
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            part = match.group(1)
            if part in counts:
                problems.append(f"{part} reported twice")
            counts[part] = tuple(int(match.group(index)) for index in (2, 3, 4))
        elif line.startswith("select_check"):
            problems.append(f"unparsed line: {line}")
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        elif re.search(r"%(Error|Fatal)", line):
            match = ASSERT.search(line)
            problems.append(f"{match.group(1)}: {match.group(2)}" if match else line)

    if status != 0:
        problems.append(f"bench exit code {status}")
    if not verdicts:
        problems.append("no BENCH PASS or BENCH FAIL line")
    elif verdicts[-1] != "BENCH PASS":
        problems.append(verdicts[-1])
    for part in PARTITIONS:
        if part not in counts:
            problems.append(f"{part} gave no select_check summary")
        elif counts[part][0] == 0:
            problems.append(f"{part} saw no select change")
        elif counts[part][2] != 0:
            failed_edges = counts[part][2]
            problems.append(f"{part} counted {failed_edges} failed edge{'' if failed_edges == 1 else 's'}")
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description="Check that no macro samples its enable around a BIST select change.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "select", "check"))
    parser.add_argument("--extra", action="append", default=[], metavar="FILE",
                        help="add FILE to the build, such as a bad input")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="bench plusargs of one run in place of the select runs")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build threads")
    args = parser.parse_args()

    passed = False
    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not installed")
        design = read_design()
        runs = select_runs(design, args.run)
        extras = [os.path.abspath(path) for path in args.extra]
        for path in extras:
            print(f"select_check: built with {os.path.relpath(path, ROOT)}")
        os.makedirs(args.work, exist_ok=True)

        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"select_check: {version or 'verilator gave no version'}")

        started = time.time()
        binary = build(design, extras, args.work, args.jobs)
        print(f"select_check: build {time.time() - started:.0f} s")

        failed = 0
        changes = 0
        left_out = 0
        print(f"select_check: {'result':6}  {'changes':>7}  {'left out':>8}  {'seconds':>7}  run")
        for index, plusargs in enumerate(runs):
            log = os.path.join(args.work, f"run{index}.log")
            begun = time.time()
            status = run([binary, f"+verilator+error+limit+{ERROR_LIMIT}"] + plusargs, log, RUN_TIMEOUT)
            seconds = time.time() - begun
            with open(log, errors="replace") as handle:
                problems, counts = judge(handle.read().splitlines(), status)

            run_changes = sum(count[0] for count in counts.values())
            run_left_out = sum(count[1] for count in counts.values())
            changes += run_changes
            left_out += run_left_out
            outcome = "FAIL" if problems else "PASS"
            print(f"select_check: {outcome:6}  {run_changes:7}  {run_left_out:8}  {seconds:7.1f}  {' '.join(plusargs)}")
            for problem in problems[:5]:
                print(f"select_check:   {problem}")
            if len(problems) > 5:
                print(f"select_check:   {len(problems) - 5} more, see {log}")
            if problems:
                failed += 1

        print(f"select_check: {len(runs)} runs, {len(runs) - failed} passed, {changes} select changes "
              f"in {len(PARTITIONS)} partitions, {left_out} left out at a core reset")
        passed = failed == 0
    except CheckError as error:
        print(f"select_check: {error}")

    print("SELECT CHECK PASS" if passed else "SELECT CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
