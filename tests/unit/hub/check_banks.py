#!/usr/bin/env python3
# =============================================================================
# check_banks.py : bank states and takeover rule in Verilator
# =============================================================================

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


def build(work):
    command = [
        "verilator", "--binary", "-j", "2", "--timing", "--timescale", "1ns/1ps", "-Wno-WIDTHEXPAND", "--top-module", "bank_tb",
        "-Mdir", str(work / "obj"),
        str(ROOT / "rtl" / "ulrx_pkg.sv"),
        str(ROOT / "rtl" / "ulrx_bank_manager.sv"),
        str(pathlib.Path(__file__).with_name("bank_tb.sv")),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
    return work / "obj" / "Vbank_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "hub" / "unit_banks"))
    parser.add_argument("--wrong-expectation", action="store_true",
                        help="expect the wrong bank for P1(2), to see the check fail")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work)

    plusargs = ["+wrong_expectation"] if args.wrong_expectation else []
    run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, timeout=60)
    print(run.stdout.strip())
    if run.returncode != 0 or "BANK CHECK PASS" not in run.stdout:
        print("bank check FAILED")
        return 1
    print("bank check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
