# ==============================================================================
# instance_ir.py : static drop of each partition instance
# ==============================================================================
#
# Run as: openroad -python -exit scripts/instance_ir.py [options]

import argparse
import csv
import json
import math
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
PEAK_LIMIT    = 2.4
SCALED_LIMIT  = 3.0
SCALE         = 1.25
NETS          = ("VDD", "VSS")
PIN_LAYER     = "M6"
PARTITIONS    = [f"u_part{index}" for index in range(8)]

# The worst drop found in a CSV must agree with the report's own figure, or
# the file is taken to be read wrongly
AGREEMENT_PCT = 0.05

VOLTAGE_NAMES = {"voltage": 1.0, "voltage_v": 1.0, "v": 1.0, "volts": 1.0, "voltage_mv": 1e-3, "mv": 1e-3}
X_NAMES       = {"x": 1.0, "x_um": 1.0, "x_dbu": None}
Y_NAMES       = {"y": 1.0, "y_um": 1.0, "y_dbu": None}
LAYER_NAMES   = ("layer", "metal")
NAME_NAMES    = ("instance", "inst", "pin", "name", "node")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------
def walk(node, path=()):
    """Every dictionary in the report with the keys that lead to it"""
    if isinstance(node, dict):
        yield path, node
        for key, value in node.items():
            yield from walk(value, path + (str(key),))
    elif isinstance(node, list):
        for index, value in enumerate(node):
            yield from walk(value, path + (str(index),))


def number(value):
    if isinstance(value, bool):
        return None
    if isinstance(value, (int, float)):
        return float(value)
    if isinstance(value, dict):
        for key in ("value", "figure", "measured"):
            if key in value:
                return number(value[key])
    return None


def ir_figures(path):
    """Worst drop in percent for each net, and the supply in volts"""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    overall_pct = overall_mv = None
    per_net = {}
    for keys, node in walk(report):
        by_net = node.get("ir_drop_pct")
        if isinstance(by_net, dict) and set(by_net) & set(NETS):
            for net in NETS:
                mv = node.get("ir_drop_mv")
                if net in by_net:
                    per_net[net] = (number(by_net[net]), number(mv.get(net)) if isinstance(mv, dict) else None)
            continue
        pct = number(node.get("ir_drop_pct"))
        mv = number(node.get("ir_drop_mv"))
        if pct is None:
            continue
        label = " ".join(keys + tuple(str(node.get(key, "")) for key in ("name", "net", "item")))
        nets = [net for net in NETS if net in label.split("/") + label.replace("/", " ").split()]
        if len(nets) == 1:
            per_net[nets[0]] = (pct, mv)
        elif overall_pct is None or pct > overall_pct:
            overall_pct, overall_mv = pct, mv
    if overall_pct is None and not per_net:
        raise Unreadable(f"{path} has no ir_drop_pct figure")
    pairs = [pair for pair in list(per_net.values()) + [(overall_pct, overall_mv)]
             if pair[0] is not None and pair[1] is not None and pair[0] > 0]
    if not pairs:
        raise Unreadable(f"{path}: no ir_drop_mv beside a non-zero ir_drop_pct, so the supply is unknown")
    supply = pairs[0][1] / pairs[0][0] * 100 / 1000
    drops = {net: per_net[net][0] if net in per_net else overall_pct for net in NETS}
    if any(value is None for value in drops.values()):
        raise Unreadable(f"{path}: no drop for {[net for net, value in drops.items() if value is None]}")
    source = "per net" if all(net in per_net for net in NETS) else "worst of both nets"
    return drops, supply, source


# ------------------------------------------------------------------------------
# Voltage CSV
# ------------------------------------------------------------------------------
def column(header, names):
    for index, name in enumerate(header):
        if name in names:
            return index, name
    return None, None


def read_voltages(path, dbu):
    """(x um, y um, layer or None, name or None, volts) for every node"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    rows = [(number, line) for number, line in enumerate(lines, 1)
            if line.strip() and not line.lstrip().startswith("#")]
    if not rows:
        raise Unreadable(f"{path} is empty")
    header = [field.strip().lower() for field in next(csv.reader([rows[0][1]]))]
    volts_at, volts_name = column(header, VOLTAGE_NAMES)
    x_at, x_name = column(header, X_NAMES)
    y_at, y_name = column(header, Y_NAMES)
    layer_at, _ = column(header, LAYER_NAMES)
    name_at, _ = column(header, NAME_NAMES)
    if volts_at is None or ((x_at is None or y_at is None) and name_at is None):
        raise Unreadable(f"{path}: header {header} names no voltage and location")
    volt_scale = VOLTAGE_NAMES[volts_name]
    x_scale = X_NAMES.get(x_name) or 1.0 / dbu
    y_scale = Y_NAMES.get(y_name) or 1.0 / dbu

    nodes = []
    for line_number, line in rows[1:]:
        fields = [field.strip() for field in next(csv.reader([line]))]
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{line_number}: {len(fields)} fields, header has {len(header)}")
        try:
            volts = float(fields[volts_at]) * volt_scale
            x = float(fields[x_at]) * x_scale if x_at is not None else None
            y = float(fields[y_at]) * y_scale if y_at is not None else None
        except ValueError:
            raise Unreadable(f"{path}:{line_number}: cannot read '{line.strip()}'")
        if not math.isfinite(volts):
            raise Unreadable(f"{path}:{line_number}: voltage {fields[volts_at]}")
        nodes.append((x, y, fields[layer_at] if layer_at is not None else None,
                      fields[name_at] if name_at is not None else None, volts))
    if not nodes:
        raise Unreadable(f"{path} holds a header and no nodes")
    return nodes


def drop_pct(volts, net, supply):
    nominal = supply if net == "VDD" else 0.0
    return 100.0 * abs(nominal - volts) / supply


# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
def instance_boxes(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None:
            raise Unreadable(f"{path} has no instance {name}")
        rect = inst.getBBox()
        boxes[name] = (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)
    die = block.getDieArea()
    return boxes, (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu), dbu


def at_instance(node, name, box):
    x, y, layer, label, _ = node
    if label is not None and (label == name or label.startswith(name + "/") or label.startswith(name + ":")):
        return True
    if x is None:
        return False
    if layer is not None and layer != PIN_LAYER:
        return False
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    build = PROJECT / "build"
    parser = argparse.ArgumentParser(description="Hold each partition instance's summed static drop to its limit.")
    parser.add_argument("--top-report", default=str(build / "signoff" / "ulrx" / "report.json"))
    parser.add_argument("--part-report", default=str(build / "signoff" / "ulrx_part" / "report.json"))
    parser.add_argument("--top-ir", default=str(build / "signoff" / "ulrx" / "ir"))
    parser.add_argument("--top-odb", default=str(build / "ulrx" / "final.odb"))
    args = parser.parse_args()

    try:
        top_drops, top_supply, top_source = ir_figures(args.top_report)
        part_drops, part_supply, part_source = ir_figures(args.part_report)
        if abs(top_supply - part_supply) > 0.001:
            raise Unreadable(f"the levels' supplies differ, {top_supply:.3f} and {part_supply:.3f} V")
        boxes, die, dbu = instance_boxes(args.top_odb)
        voltages = {net: read_voltages(Path(args.top_ir) / f"{net}.voltage.csv", dbu) for net in NETS}
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("instance IR check FAILED")
        return 1

    print(f"supply {top_supply:.3f} V from the reports; partition drop from its report ({part_source}): "
          f"VDD {part_drops['VDD']:.3f} %, VSS {part_drops['VSS']:.3f} %")
    failed = False
    worst = {}
    for net in NETS:
        nodes = voltages[net]
        outside = sum(1 for x, y, _, _, _ in nodes
                      if x is not None and not (die[0] <= x <= die[2] and die[1] <= y <= die[3]))
        if outside:
            print(f"FAIL  {net}: {outside} of {len(nodes)} nodes lie off the die, so the coordinates are misread")
            failed = True
        worst[net] = max(drop_pct(node[4], net, top_supply) for node in nodes)

    # With one figure for both nets, only the worse net can be compared
    compared = NETS if top_source == "per net" else [max(NETS, key=worst.get)]
    for net in compared:
        if abs(worst[net] - top_drops[net]) > AGREEMENT_PCT:
            print(f"FAIL  {net}: worst drop in the CSV {worst[net]:.3f} % against {top_drops[net]:.3f} % "
                  f"in the top's report ({top_source})")
            failed = True

    print(f"{'instance':<10}{'net':<5}{'top %':>8}{'own %':>8}{'sum %':>8}{'x1.25 %':>9}  verdict")
    for name in PARTITIONS:
        for net in NETS:
            pins = [node for node in voltages[net] if at_instance(node, name, boxes[name])]
            if not pins:
                print(f"{name:<10}{net:<5}{'-':>8}{'-':>8}{'-':>8}{'-':>9}  FAIL  no {PIN_LAYER} node of {net} found")
                failed = True
                continue
            top = max(drop_pct(node[4], net, top_supply) for node in pins)
            total = top + part_drops[net]
            scaled = SCALE * total
            passed = total <= PEAK_LIMIT and scaled <= SCALED_LIMIT
            failed |= not passed
            verdict = "PASS" if passed else f"FAIL (limits {PEAK_LIMIT} and {SCALED_LIMIT} %)"
            print(f"{name:<10}{net:<5}{top:>8.3f}{part_drops[net]:>8.3f}{total:>8.3f}{scaled:>9.3f}  {verdict}")
    print(f"limit {PEAK_LIMIT} % at peak power, {SCALED_LIMIT} % at {SCALE} times")
    print("instance IR check", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
