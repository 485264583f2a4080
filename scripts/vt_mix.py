#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py : SLVT share of standard cells in a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.MULTILINE)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Fillers, taps and decaps carry no logic, so they are not counted
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count_flavours(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = Counter()
    for match in CELL.finditer(text):
        if PHYSICAL.match(match.group(1)):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of cells to its limit.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share in percent")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<12}{'cells':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'SLVT %':>9}  verdict")
    for item in args.netlists:
        level, _, path = item.rpartition("=")
        level = level or path
        try:
            counts = count_flavours(path)
        except OSError as error:
            print(f"{level:<12}FAIL  {error}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"{level:<12}FAIL  no ASAP7 cells in {path}")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= args.limit else f"FAIL (limit {args.limit:.0f} %)"
        failed |= share > args.limit
        print(f"{level:<12}{total:>9}{counts['LVT']:>9}{counts['RVT']:>9}{counts['SLVT']:>9}{share:>9.1f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
