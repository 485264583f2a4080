#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : four-state reset simulation of the top RTL
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH   = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.sv")
MODELS  = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
TIMEOUT = 900


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}")


def sources(replacements):
    """The RTL with the package first, and any file replaced by one of the same name."""
    package = os.path.join(ROOT, "rtl", "ulrx_pkg.sv")
    files = [package] + sorted(path for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")) if path != package)
    by_name = {os.path.basename(path): path for path in files}
    for replacement in replacements:
        name = os.path.basename(replacement)
        if name not in by_name:
            raise CheckError(f"{replacement} replaces no file of rtl/")
        if not os.path.isfile(replacement):
            raise CheckError(f"missing {replacement}")
        files[files.index(by_name[name])] = replacement
        print(f"reset_x: rtl/{name} replaced by {os.path.relpath(replacement, ROOT)}")
    return files


# ------------------------------------------------------------------------------
# Conversion for Icarus
# ------------------------------------------------------------------------------
# Icarus cannot read every construct of the RTL, so Yosys elaborates it and
# writes plain Verilog with the hierarchy and register names kept. Processes
# become multiplexers, so an unknown select gives an unknown result where an
# RTL 'if' would take its else branch.
def convert(files, work):
    converted = os.path.join(work, "ulrx_rtl.v")
    macros = [os.path.splitext(os.path.basename(path))[0] for path in MODELS]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in macros)
    script = os.path.join(work, "convert.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --no-proc --keep-hierarchy --top ulrx {blackboxes} "
                     + " ".join(files + MODELS) + "\n")
        handle.write("hierarchy -top ulrx\n")
        handle.write("proc -norom\n")
        handle.write("bwmuxmap\n")
        handle.write("setattr -unset init\n")
        handle.write(f"write_verilog -noattr {converted}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "convert.log"), TIMEOUT)

    with open(converted) as handle:
        text = handle.read()
    if re.search(r"\binitial\b", text) or re.search(r"^\s*reg\b[^;]*=", text, re.MULTILINE):
        raise CheckError(f"{converted} gives registers an initial value")
    if not re.search(r"^module ulrx\s*\(", text, re.MULTILINE):
        raise CheckError(f"{converted} holds no module ulrx")
    return converted


def simulate(converted, work):
    image = os.path.join(work, "reset_x.vvp")
    package = os.path.join(ROOT, "rtl", "ulrx_pkg.sv")
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", package, BENCH, converted] + MODELS,
        os.path.join(work, "iverilog.log"), TIMEOUT)
    log = os.path.join(work, "vvp.log")
    run(["vvp", "-n", image], log, TIMEOUT)
    with open(log) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "simscripts", "reset_x"))
    args = parser.parse_args()

    passed = False
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for path in [BENCH] + MODELS:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)

        started = time.time()
        converted = convert(sources(args.replace), args.work)
        converted_at = time.time()
        lines = simulate(converted, args.work)
        finished = time.time()

        summary = None
        unknown = {}
        for line in lines:
            match = re.match(r"reset_x_tb: unknown (.+) at ([\d.]+) ns$", line)
            if match:
                name, moment = match.group(1), float(match.group(2))
                count, first = unknown.get(name, (0, moment))
                unknown[name] = (count + 1, first)
                continue
            if line.startswith("reset_x_tb:"):
                print(line)
            match = re.match(r"reset_x_tb: (\d+) checks, (\d+) unknown", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        for name, (count, first) in sorted(unknown.items(), key=lambda item: item[1][1]):
            print(f"reset_x: {name} unknown in {count} checked cycles, first at {first:.3f} ns")
        print(f"reset_x: {len(unknown)} control signals unknown after reset")
        print(f"reset_x: conversion {converted_at - started:.0f} s, Icarus build and run {finished - converted_at:.0f} s")
        if summary is None:
            raise CheckError("the bench ended without its summary line")
        if summary[0] == 0:
            raise CheckError("the bench made no checks")
        passed = summary[1] == 0 and not unknown
    except CheckError as error:
        print(f"reset_x: {error}")

    print("RESET X PASS" if passed else "RESET X FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
