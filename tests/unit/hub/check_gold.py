#!/usr/bin/env python3
# =============================================================================
# check_gold.py : ulrx_gold against the pilot model
# =============================================================================

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pilot  # noqa: E402

CASES = [(0, 0, 40), (19, 65535, 24), (7, 1007, 36), (12, 40000, 16)]


def build(work):
    command = [
        "verilator", "--binary", "-j", "2", "--top-module", "gold_tb",
        "-Mdir", str(work / "obj"),
        str(ROOT / "rtl" / "ulrx_gold.sv"),
        str(pathlib.Path(__file__).with_name("gold_tb.sv")),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=120)
    return work / "obj" / "Vgold_tb"


def expected(slot, dmrs_id, subcarriers, slot_offset):
    rows = []
    sequences = [pilot.pilot(slot + slot_offset, l, dmrs_id, subcarriers) for l in pilot.DMRS_SYMBOLS]
    for k in range(subcarriers):
        for m in range(4):
            s_i, s_q = sequences[m][k]
            rows.append(f"{k} {m} {int(s_i < 0)} {int(s_q < 0)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "hub" / "unit_gold"))
    parser.add_argument("--slot-offset", type=int, default=0,
                        help="compare against a wrong slot, to see the check fail")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work)

    failures = 0
    for slot, dmrs_id, subcarriers in CASES:
        run = subprocess.run([str(binary), f"+slot={slot}", f"+id={dmrs_id}",
                              f"+subcarriers={subcarriers}"],
                             capture_output=True, text=True, timeout=60, check=True)
        seen = [line for line in run.stdout.splitlines() if line and line[0].isdigit()]
        want = expected(slot, dmrs_id, subcarriers, args.slot_offset)
        if seen != want:
            failures += 1
            print(f"FAIL slot {slot} id {dmrs_id}: {len(seen)} rows, first mismatch "
                  f"{next((i for i, (a, b) in enumerate(zip(seen, want)) if a != b), None)}")
        else:
            print(f"ok   slot {slot} id {dmrs_id}: {len(seen)} pilot pairs")

    if failures:
        print(f"gold check FAILED in {failures} of {len(CASES)} cases")
        return 1
    print("gold check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
