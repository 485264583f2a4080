#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat setup and hold across both levels
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT  = Path(__file__).resolve().parent.parent
MODES    = ["func", "shift", "mbist"]
CORNERS  = ["slow", "fast"]
TIMEOUT  = 1800

# Log lines that fail a session whatever its slack. Taps, fillers and decaps
# have no Liberty view and stand as black boxes.
FATAL    = re.compile(r"^(Error|\[ERROR)|undefined|not found|unknown cell|no liberty cell|"
                      r"is not defined|couldn't", re.IGNORECASE)
PHYSICAL = re.compile(r"module (TAPCELL|FILLER|FILLCELL|DECAP)\w* not found")


def run_session(mode, corner, args):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "result.txt"
    log = folder / "sta.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ,
               PROJECT_DIR=str(PROJECT),
               FLAT_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_RESULT=str(result),
               FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_PART_NETLIST=args.part_netlist,
               FLAT_SDC_DIR=args.sdc_dir,
               FLAT_PART_SDC_DIR=args.part_sdc_dir,
               FLAT_TOP_SPEF="" if args.no_spef else args.top_spef,
               FLAT_PART_SPEF="" if args.no_spef else args.part_spef)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(PROJECT / "scripts" / "flat_timing.tcl")]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = str(error)
    return judge(mode, corner, code, result, log, args.no_spef)


def judge(mode, corner, code, result, log, dry):
    row = {"mode": mode, "corner": corner, "setup": None, "setup_tns": None,
           "hold": None, "hold_tns": None, "problems": []}
    problems = row["problems"]
    if code != 0:
        problems.append(f"sta exit {code}")
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if FATAL.search(line) and not PHYSICAL.search(line):
                problems.append(f"log: {line.strip()[:120]}")
                break
    lines = result.read_text().splitlines() if result.exists() else []
    for line in lines:
        word, _, rest = line.partition(" ")
        values = rest.split()
        if word == "error":
            problems.append(rest)
        elif word == "setup":
            row["setup"], row["setup_tns"] = float(values[0]), float(values[1])
        elif word == "hold":
            row["hold"], row["hold_tns"] = float(values[0]), float(values[1])
        elif word == "clocks" and (int(values[0]) == 0 or int(values[2]) == 0):
            problems.append(f"{values[0]} clocks and {values[2]} registers")
        elif word == "parasitics" and values[0] != "none":
            unannotated, partial, unloaded = int(values[0]), int(values[1]), int(values[2])
            row["unloaded"] = unloaded
            if unannotated or partial:
                problems.append(f"{unannotated} unannotated and {partial} partly annotated drivers")
        elif word == "parasitics" and not dry:
            problems.append("no SPEF read")
    if "done" not in lines:
        problems.append("session did not finish")
    for check in ("setup", "hold"):
        if row[check] is None or row[check] > 1e20:
            problems.append(f"no {check} path")
            row[check] = None
        elif row[check] < 0:
            problems.append(f"{check} slack negative")
    return row


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    build = PROJECT / "build"
    parser = argparse.ArgumentParser(description="Flat timing of the top with its eight partitions.")
    parser.add_argument("--top-netlist", default=str(build / "ulrx" / "final.v"))
    parser.add_argument("--part-netlist", default=str(build / "ulrx_part" / "final.v"))
    parser.add_argument("--top-spef", default=str(build / "ulrx" / "final.spef"))
    parser.add_argument("--part-spef", default=str(build / "ulrx_part" / "final.spef"))
    parser.add_argument("--no-spef", action="store_true",
                        help="dry run without parasitics; always ends in FAIL")
    parser.add_argument("--sdc-dir", default=str(PROJECT / "flow" / "ulrx" / "constraints"),
                        help="folder of MODE.sdc")
    parser.add_argument("--part-sdc-dir", default=str(PROJECT / "flow" / "ulrx_part" / "constraints"),
                        help="folder of the partition's MODE.sdc, whose holds on pins apply to every instance")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default=str(build / "physscripts" / "flat_timing"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    sessions = [(mode, corner) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda session: run_session(*session, args), sessions))

    print(f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>15}{'hold WNS':>11}{'hold TNS':>15}  verdict")
    failed = False
    for row in rows:
        problems = row["problems"]
        verdict = "PASS" if not problems else "FAIL  " + "; ".join(problems[:3])
        if len(problems) > 3:
            verdict += f" and {len(problems) - 3} more"
        failed |= bool(row["problems"])
        print(f"{row['mode']:<7}{row['corner']:<8}{show(row['setup']):>11}{show(row['setup_tns']):>15}"
              f"{show(row['hold']):>11}{show(row['hold_tns']):>15}  {verdict}")
    print("slack in ps; logs under", args.out)
    unloaded = max((row.get("unloaded", 0) for row in rows), default=0)
    if unloaded:
        print(f"{unloaded} drivers without loads have no parasitics and are not counted")
    if args.no_spef:
        print("flat timing FAILED: dry run without parasitics, not a result")
        return 1
    print("flat timing", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
