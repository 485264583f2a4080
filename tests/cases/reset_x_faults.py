#!/usr/bin/env python3
# ==============================================================================
# reset_x_faults.py : RTL copy with one control flop left unreset
# ==============================================================================
#
# Run as: python3 tests/cases/reset_x_faults.py OUTDIR
#
# The partition's MBIST done flag loses its reset, so bist_done stays
# unknown until the first BIST start.

import os
import sys

ROOT   = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "ulrx_part_mbist.sv")


def main():
    outdir = sys.argv[1]
    with open(SOURCE) as handle:
        lines = handle.read().splitlines(keepends=True)

    removed = None
    for index in range(len(lines) - 2):
        if lines[index].strip() == "if (!rst_n) begin" and lines[index + 2].strip() == "done <= 1'b0;":
            removed = index + 2
            break
    if removed is None:
        sys.exit(f"reset_x_faults: no reset of done found in {SOURCE}")

    os.makedirs(outdir, exist_ok=True)
    target = os.path.join(outdir, os.path.basename(SOURCE))
    with open(target, "w") as handle:
        handle.writelines(lines[:removed] + lines[removed + 1:])
    print(f"reset_x_faults: line {removed + 1} of rtl/ulrx_part_mbist.sv ('done <= 1'b0;') removed in {target}")


if __name__ == "__main__":
    main()
