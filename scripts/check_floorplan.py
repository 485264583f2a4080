# ==============================================================================
# check_floorplan.py : placed partition against floorplan and scan targets
# ==============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py --floorplan A.odb
#         --placed B.odb [--before-scan]

import argparse
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION      = 54.0
UTILIZATION_BAND = 2.0
HALO_X           = 2.16
HALO_Y           = 1.08
TOP_LAYER        = "M6"
SUPPLY_LAYER     = "M6"
CHAIN_FLOPS      = 1000
SCAN_CHAINS      = 8
FACING_STRIP     = 10.0

results = []


def record(item, passed, detail):
    results.append((item, "PASS" if passed else "FAIL", detail))


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def cut(a, b):
    """True where two boxes share area, not only an edge"""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Utilization at the start, cells, taps and macros over the core
# ------------------------------------------------------------------------------
def check_utilization(block):
    core = block.getCoreArea()
    used = sum(area(block, inst.getBBox()) for inst in block.getInsts())
    percent = 100.0 * used / area(block, core)
    record("utilization", abs(percent - UTILIZATION) <= UTILIZATION_BAND,
           f"{percent:.1f} % at the floorplan, target {UTILIZATION:.0f} +- {UTILIZATION_BAND:.0f} %")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# ------------------------------------------------------------------------------
# Keep-outs, no row and no cell within the halo of a macro
# ------------------------------------------------------------------------------
def check_keepouts(block):
    dbu = block.getDbUnitsPerMicron()
    halo_x = int(HALO_X * dbu) - 1
    halo_y = int(HALO_Y * dbu) - 1
    misses = []
    for macro in macros_of(block):
        x1, y1, x2, y2 = rect(macro.getBBox())
        keepout = (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)
        for row in block.getRows():
            if cut(rect(row.getBBox()), keepout):
                misses.append(f"row {row.getName()} in the keep-out of {macro.getName()}")
                break
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if cut(rect(inst.getBBox()), keepout):
                misses.append(f"{inst.getName()} in the keep-out of {macro.getName()}")
                break
    record("keep-outs", not misses and bool(macros_of(block)),
           f"{len(macros_of(block))} macros, halo {HALO_X} x {HALO_Y} um" if not misses else "; ".join(misses[:4]))


# ------------------------------------------------------------------------------
# Ports, every one on the north edge
# ------------------------------------------------------------------------------
def check_ports(block):
    die = block.getDieArea()
    off = []
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            off.append(f"{bterm.getName()} unplaced")
            continue
        if not all(box.yMax() == die.yMax() for box in boxes):
            off.append(bterm.getName())
    count = len(signals)
    record("ports", not off and count > 0,
           f"{count} ports on the north edge" if not off else f"{len(off)} off the north edge: {', '.join(off[:4])}")


# ------------------------------------------------------------------------------
# Macro orientation, upright with the signal pins toward a logic strip
# ------------------------------------------------------------------------------
def pin_side(macro):
    x1, _, x2, _ = rect(macro.getBBox())
    centre = (x1 + x2) / 2
    xs = []
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return None
    return "west" if sum(xs) / len(xs) < centre else "east"


def check_orientation(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    strip = int(FACING_STRIP * dbu)
    macros = macros_of(block)
    misses = []
    for macro in macros:
        x1, y1, x2, y2 = rect(macro.getBBox())
        if y2 - y1 < x2 - x1:
            misses.append(f"{macro.getName()} lies flat ({macro.getOrient()})")
            continue
        side = pin_side(macro)
        if side == "west":
            face = (x1 - strip, y1, x1, y2)
            open_edge = x1 - core.xMin() >= strip
        else:
            face = (x2, y1, x2 + strip, y2)
            open_edge = core.xMax() - x2 >= strip
        blocked = [other.getName() for other in macros
                   if other is not macro and cut(rect(other.getBBox()), face)]
        if side is None or not open_edge or blocked:
            misses.append(f"{macro.getName()} {macro.getOrient()} pins {side} face no logic strip")
    record("orientation", not misses and bool(macros),
           f"{len(macros)} macros upright, pins toward logic" if not misses else "; ".join(misses[:4]))


# ------------------------------------------------------------------------------
# Routing layers, signal pins and supply pins
# ------------------------------------------------------------------------------
def check_layers(block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    misses = []
    max_layer = block.getMaxRoutingLayer()
    if max_layer != top:
        misses.append(f"flow routes up to level {max_layer}, not {TOP_LAYER}")
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    misses.append(f"{bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            misses.append(f"special wiring on signal net {net.getName()}")
            break
    if supply_layers != {SUPPLY_LAYER}:
        misses.append(f"supply pins on {sorted(supply_layers)}, not {SUPPLY_LAYER}")
    record("layers", not misses,
           f"signals M1-{TOP_LAYER}, supply pins on {SUPPLY_LAYER}" if not misses else "; ".join(misses[:4]))


# ------------------------------------------------------------------------------
# Scan chains, traced from each scan_in port
# ------------------------------------------------------------------------------
def next_flop(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and master.getName().startswith(("BUF", "INV")):
            out = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
            if out and out[0].getNet():
                return next_flop(out[0].getNet())
    return None


def check_scan(block, before_scan):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        if before_scan:
            results.append(("scan", "OPEN", "not stitched, the flow has no scan stage yet"))
        else:
            record("scan", False, "not stitched")
        return
    lengths = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        count = 0
        flop = next_flop(bterm.getNet())
        while flop is not None and count <= len(scan_flops):
            count += 1
            out = [term for term in flop.getITerms() if term.isOutputSignal()]
            flop = next_flop(out[0].getNet()) if out and out[0].getNet() else None
        lengths.append(count)
    stitched = sum(lengths)
    passed = (len(lengths) == SCAN_CHAINS and max(lengths, default=0) <= CHAIN_FLOPS
              and stitched == len(scan_flops))
    record("scan", passed,
           f"{len(lengths)} chains, longest {max(lengths, default=0)}, {stitched} of {len(scan_flops)} scan flops")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the partition floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="database after taps")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--before-scan", action="store_true",
                        help="report missing chains as OPEN instead of FAIL")
    args = parser.parse_args()

    try:
        _, start = read(args.floorplan)
        _, placed = read(args.placed)
    except Exception as error:
        print(f"FAIL  read: {error}")
        return 1

    checks = [
        ("utilization", check_utilization, (start,)),
        ("keep-outs", check_keepouts, (placed,)),
        ("ports", check_ports, (placed,)),
        ("orientation", check_orientation, (placed,)),
        ("layers", check_layers, (placed,)),
        ("scan", check_scan, (placed, args.before_scan)),
    ]
    for item, check, inputs in checks:
        try:
            check(*inputs)
        except Exception as error:
            record(item, False, f"crashed: {error}")

    for item, verdict, detail in results:
        print(f"{verdict:<5} {item:<12} {detail}")
    failed = any(verdict == "FAIL" for _, verdict, _ in results)
    print("floorplan check", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
