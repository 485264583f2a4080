# ==============================================================================
# check_targets.py : floorplan, Vt and bump targets of both levels
# ==============================================================================
#
# Run as: openroad -python -exit scripts/check_targets.py [options]

import argparse
import csv
import os
import re
import sys
from pathlib import Path

import odb

SCRIPTS = Path(__file__).resolve().parent
PROJECT = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
sys.dont_write_bytecode = True

from check_floorplan import UTILIZATION, UTILIZATION_BAND  # noqa: E402
from vt_mix import count_flavours                          # noqa: E402

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
CHANNEL_MAX  = 12.0
SLVT_MAX     = 35.0
BUMP_PITCH   = 50.0
BUMP_PAD     = 16.0
PARTITIONS   = [f"u_part{index}" for index in range(8)]
TOLERANCE    = 0.001

results = []


def record(item, verdict, detail):
    results.append((item, verdict, detail))


def judge(item, passed, detail):
    record(item, "PASS" if passed else "FAIL", detail)


def read(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def polygon_points(block, polygon):
    points = [(microns(block, point.getX()), microns(block, point.getY())) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def polygon_area(points):
    twice = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        twice += x1 * y2 - x2 * y1
    return abs(twice) / 2


def box(block, rect):
    return (microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax()))


# ------------------------------------------------------------------------------
# Utilization, cells, taps and macros over the core
# ------------------------------------------------------------------------------
# Fill and decap cells are left out, as signoff leaves them out
def utilization(block):
    core = polygon_area(polygon_points(block, block.getCoreAreaPolygon()))
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        x1, y1, x2, y2 = box(block, inst.getBBox())
        used += (x2 - x1) * (y2 - y1)
    return 100.0 * used / core


def check_utilization(part_start, part_final, top):
    start = utilization(part_start)
    judge("partition start", abs(start - UTILIZATION) <= UTILIZATION_BAND,
          f"{start:.1f} % at the floorplan, target {UTILIZATION:.0f} +- {UTILIZATION_BAND:.0f} %")
    record("partition final", "INFO", f"{utilization(part_final):.1f} %, no limit")
    record("top", "INFO", f"{utilization(top):.1f} % with the partitions as macros, no limit")


# ------------------------------------------------------------------------------
# The L outline, its inner corner and notch
# ------------------------------------------------------------------------------
def outline(block):
    points = polygon_points(block, block.getDieAreaPolygon())
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(points) != 6 or len(inner) != 1:
        raise ValueError(f"die outline {points} is not an L")
    corner_x, corner_y = inner[0]
    if (corner_x, max(ys)) not in points or (max(xs), corner_y) not in points:
        raise ValueError("the notch is not the northeast quarter")
    notch = (corner_x, corner_y, max(xs), max(ys))
    return (min(xs), min(ys), max(xs), max(ys)), notch


def partitions(block):
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "ulrx_part"}
    if sorted(found) != PARTITIONS:
        raise ValueError(f"partition instances {sorted(found)}, expected u_part0 to u_part7")
    return found


# ------------------------------------------------------------------------------
# Channels between neighbours in a row
# ------------------------------------------------------------------------------
# A gap wide enough for another partition is a slot (the hub's), not a channel
def check_channels(top):
    instances = partitions(top)
    boxes = {name: box(top, inst.getBBox()) for name, inst in instances.items()}
    width = min(x2 - x1 for x1, _, x2, _ in boxes.values())
    channels = []
    slots = []
    for name, (x1, y1, x2, y2) in boxes.items():
        east = [(other, ox1 - x2) for other, (ox1, oy1, ox2, oy2) in boxes.items()
                if other != name and oy1 < y2 and y1 < oy2 and ox1 >= x2 - TOLERANCE]
        if not east:
            continue
        other, gap = min(east, key=lambda item: item[1])
        (slots if gap >= width else channels).append((name, other, gap))
    if not channels:
        judge("channels", False, "no two partitions side by side")
        return
    over = [f"{a}-{b} {gap:.3f} um" for a, b, gap in channels if gap > CHANNEL_MAX + TOLERANCE]
    if len(slots) != 1:
        over.append(f"{len(slots)} gaps wide enough for a partition, where the hub's slot is the one")
    gaps = [gap for _, _, gap in channels]
    detail = f"{len(channels)} channels of {min(gaps):.3f} to {max(gaps):.3f} um, limit {CHANNEL_MAX:.0f} um"
    for a, b, gap in slots:
        detail += f", slot of {gap:.3f} um between {a} and {b}"
    judge("channels", not over, detail if not over else "over the limit: " + ", ".join(over))


# ------------------------------------------------------------------------------
# Orientation and port side, every partition facing the spine
# ------------------------------------------------------------------------------
def check_facing(top):
    _, notch = outline(top)
    spine_y = notch[1]
    misses = []
    rows = {"R0": 0, "MX": 0}
    for name, inst in sorted(partitions(top).items()):
        x1, y1, x2, y2 = box(top, inst.getBBox())
        south_row = (y1 + y2) / 2 < spine_y
        expected = "R0" if south_row else "MX"
        rows[expected] += 1
        if inst.getOrient() != expected:
            misses.append(f"{name} {inst.getOrient()}, expected {expected}")
            continue
        edge = y2 if south_row else y1
        off = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            px1, py1, px2, py2 = box(top, iterm.getBBox())
            if abs((py2 if south_row else py1) - edge) > TOLERANCE:
                off += 1
        if off:
            misses.append(f"{name} has {off} pins off its {'north' if south_row else 'south'} edge")
    judge("facing", not misses,
          f"{rows['R0']} partitions R0 with ports north, {rows['MX']} MX with ports south, all toward the spine"
          if not misses else "; ".join(misses[:4]))


# Each partition should sit alike on the top's M7 straps. Reported only,
# since the floorplan check owns the slot geometry.
def report_origins(top):
    net = top.findNet("VDD")
    straps = sorted({microns(top, (wire.xMin() + wire.xMax()) // 2)
                     for swire in net.getSWires() for wire in swire.getWires()
                     if not wire.isVia() and wire.getTechLayer().getName() == "M7"
                     and wire.yMax() - wire.yMin() > wire.xMax() - wire.xMin()})
    if not straps:
        record("origins", "FAIL", "no M7 straps on VDD")
        return
    offsets = {}
    for name, inst in sorted(partitions(top).items()):
        x1 = box(top, inst.getBBox())[0]
        offsets[name] = min(strap - x1 for strap in straps if strap >= x1)
    spread = max(offsets.values()) - min(offsets.values())
    record("origins", "INFO",
           f"first VDD M7 strap {min(offsets.values()):.3f} to {max(offsets.values()):.3f} um inside the "
           f"partitions' west edges, spread {1000 * spread:.0f} nm"
           + ("" if spread < TOLERANCE else " (" + ", ".join(f"{n} {o:.3f}" for n, o in offsets.items()) + ")"))


# ------------------------------------------------------------------------------
# Vt mix, by scripts/vt_mix.py
# ------------------------------------------------------------------------------
def check_vt(netlists):
    for level, path in netlists:
        counts = count_flavours(path)
        total = sum(counts.values())
        if not total:
            judge(f"vt {level}", False, f"no ASAP7 cells in {path}")
            continue
        share = 100.0 * counts["SLVT"] / total
        judge(f"vt {level}", share <= SLVT_MAX,
              f"SLVT {share:.1f} % of {total} cells (LVT {counts['LVT']}, RVT {counts['RVT']}, "
              f"SLVT {counts['SLVT']}), limit {SLVT_MAX:.0f} %")


# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
def check_clock_slew(files):
    if not files:
        judge("clock slew", False, "no SDC found")
        return
    limited = []
    for sdc in files:
        for line in Path(sdc).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                limited.append(sdc)
    if limited:
        judge("clock slew", False,
              "the SDC limits clock slew in " + ", ".join(sorted(set(limited)))
              + ", which needs a measurement of its own on the final layout")
    else:
        record("clock slew", "PASS",
               "the SDC does not limit clock slew, so no own measurement is required; "
               "signoff's clocks check holds ASAP7's 60 ps typical limit")


# ------------------------------------------------------------------------------
# Bump map, 50 um pitch, VDD and VSS alternating, none over the notch
# ------------------------------------------------------------------------------
def read_bumps(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or not re.match(r"#\s*Generated by scripts/\S+", lines[0]):
        raise ValueError(f"{path} does not open with the line naming its generator")
    rows = list(csv.DictReader(lines[1:]))
    bumps = []
    for row in rows:
        try:
            bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]),
                          float(row["land_x_um"]), float(row["land_y_um"])))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"unreadable bump row {row}")
    if not bumps:
        raise ValueError(f"{path} holds no bumps")
    return bumps


def inside(x, y, area):
    return area[0] < x < area[2] and area[1] < y < area[3]


def check_bumps(top, path, pad):
    bumps = read_bumps(path)
    die, notch = outline(top)
    misses = {}
    where = {}

    def miss(kind, example):
        misses.setdefault(kind, []).append(example)

    half = pad / 2
    for name, net, x, y, land_x, land_y in bumps:
        if net not in ("VDD", "VSS"):
            miss("on another net", name)
        if not inside(x, y, die) or not (x < notch[0] or y < notch[1]):
            miss("centred over the notch or off the die", f"{name} at {x:.1f} {y:.1f}")
        elif not (die[0] <= x - half and x + half <= die[2] and die[1] <= y - half and y + half <= die[3]):
            miss("with pads off the die", name)
        elif x + half > notch[0] and y + half > notch[1]:
            miss("with pads over the notch", f"{name} by {min(x + half - notch[0], y + half - notch[1]):.2f} um")
        if not inside(land_x, land_y, die) or not (land_x < notch[0] or land_y < notch[1]):
            miss("landing over the notch or off the die", name)
        where[(round(x / BUMP_PITCH, 6), round(y / BUMP_PITCH, 6))] = (name, net)

    origin_x = min(x for _, _, x, _, _, _ in bumps)
    origin_y = min(y for _, _, _, y, _, _ in bumps)
    for name, net, x, y, _, _ in bumps:
        steps_x = (x - origin_x) / BUMP_PITCH
        steps_y = (y - origin_y) / BUMP_PITCH
        if abs(steps_x - round(steps_x)) > 1e-6 or abs(steps_y - round(steps_y)) > 1e-6:
            miss(f"off the {BUMP_PITCH:.0f} um grid", name)
            continue
        for dx, dy in ((1, 0), (0, 1)):
            neighbour = where.get((round(x / BUMP_PITCH + dx, 6), round(y / BUMP_PITCH + dy, 6)))
            if neighbour and neighbour[1] == net:
                miss("beside a bump of their own net", f"{name} and {neighbour[0]} both {net}")

    # Every grid site whose whole pad lies over the L carries a bump
    site_y = origin_y
    while site_y < die[3]:
        site_x = origin_x
        while site_x < die[2]:
            on_die = (die[0] <= site_x - half and site_x + half <= die[2]
                      and die[1] <= site_y - half and site_y + half <= die[3])
            over_l = on_die and not (site_x + half > notch[0] and site_y + half > notch[1])
            key = (round(site_x / BUMP_PITCH, 6), round(site_y / BUMP_PITCH, 6))
            if over_l and key not in where:
                miss("missing from sites of the grid over the L", f"{site_x:.0f} {site_y:.0f}")
            site_x += BUMP_PITCH
        site_y += BUMP_PITCH

    clearance = min(max(notch[0] - x, notch[1] - y) for _, _, x, y, _, _ in bumps) - half
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in ("VDD", "VSS")}
    if misses:
        judge("bumps", False, "; ".join(f"{len(names)} bumps {kind} ({', '.join(names[:3])}"
                                         + (", ...)" if len(names) > 3 else ")")
                                         for kind, names in misses.items()))
        return
    judge("bumps", True,
          f"{len(bumps)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) on a {BUMP_PITCH:.0f} um pitch, "
          f"alternating, {pad:.0f} um pads, nearest {clearance:.2f} um from the notch")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    build = PROJECT / "build"
    parser = argparse.ArgumentParser(description="Check the floorplan, Vt and bump targets of both levels.")
    parser.add_argument("--part-start", default=str(build / "ulrx_part" / "4_taps.odb"))
    parser.add_argument("--part-final", default=str(build / "ulrx_part" / "final.odb"))
    parser.add_argument("--top", default=str(build / "ulrx" / "final.odb"))
    parser.add_argument("--part-netlist", default=str(build / "ulrx_part" / "final.v"))
    parser.add_argument("--top-netlist", default=str(build / "ulrx" / "final.v"))
    parser.add_argument("--bumps", default=str(PROJECT / "doc" / "bump_map.csv"))
    parser.add_argument("--pad", type=float, default=BUMP_PAD, help="bump pad width in um")
    parser.add_argument("--sdc", nargs="*",
                        default=[str(path)
                                 for path in sorted(PROJECT.glob("flow/*/constraints/*.sdc"))])
    args = parser.parse_args()

    loaded = {}
    for key in ("part_start", "part_final", "top"):
        try:
            loaded[key] = read(getattr(args, key))
        except Exception as error:
            record(key.replace("_", " "), "FAIL", f"read: {error}")

    checks = [
        ("utilization", check_utilization, ("part_start", "part_final", "top"), ()),
        ("channels", check_channels, ("top",), ()),
        ("facing", check_facing, ("top",), ()),
        ("origins", report_origins, ("top",), ()),
        ("vt", check_vt, (), ([("ulrx_part", args.part_netlist), ("ulrx", args.top_netlist)],)),
        ("clock slew", check_clock_slew, (), (args.sdc,)),
        ("bumps", check_bumps, ("top",), (args.bumps, args.pad)),
    ]
    for item, check, databases, extra in checks:
        if any(key not in loaded for key in databases):
            record(item, "FAIL", "not run, a database could not be read")
            continue
        try:
            check(*[loaded[key] for key in databases], *extra)
        except Exception as error:
            record(item, "FAIL", f"crashed: {error}")

    for item, verdict, detail in results:
        print(f"{verdict:<5} {item:<16} {detail}")
    failed = any(verdict == "FAIL" for _, verdict, _ in results)
    print("targets check", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
