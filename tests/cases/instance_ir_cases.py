# ==============================================================================
# instance_ir_cases.py : sign-off IR outputs for the instance IR check
# ==============================================================================
#
# Run as: openroad -python -exit tests/cases/instance_ir_cases.py TOP.odb OUTDIR

import json
import sys
from pathlib import Path

import odb

SUPPLY = 0.7

# Top drop at each partition's pins in percent, and the partition's own
CASES = {
    "good":    {"top": 1.5, "own": 0.6, "hot": None},
    "over":    {"top": 1.5, "own": 0.6, "hot": ("u_part6", "VDD", 2.0)},
    "garbled": {"top": 1.5, "own": 0.6, "hot": None},
    "no_vss":  {"top": 1.5, "own": 0.6, "hot": None},
}

top_odb, outdir = sys.argv[1], Path(sys.argv[2])
db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def volts(net, pct):
    drop = SUPPLY * pct / 100
    return SUPPLY - drop if net == "VDD" else drop


def report(path, vdd_pct, vss_pct):
    figures = {"ir_drop_pct": max(vdd_pct, vss_pct), "ir_drop_mv": 1000 * SUPPLY * max(vdd_pct, vss_pct) / 100}
    items = [{"name": f"ir/{net}", "ir_drop_pct": pct, "ir_drop_mv": 1000 * SUPPLY * pct / 100}
             for net, pct in (("VDD", vdd_pct), ("VSS", vss_pct))]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"verdict": "PASS", "figures": figures,
                                "checks": [{"name": "ir", "items": items}]}, indent=1))


for case, setting in CASES.items():
    folder = outdir / case
    hot = setting["hot"]
    worst = setting["top"] if hot is None else hot[2]
    report(folder / "top" / "report.json", worst, setting["top"])
    report(folder / "part" / "report.json", setting["own"], setting["own"])
    ir = folder / "top" / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        if case == "no_vss" and net == "VSS":
            (ir / "VSS.voltage.csv").unlink(missing_ok=True)
            continue
        lines = ["x_um,y_um,layer,voltage"]
        lines.append(f"{die.xMin() / dbu + 25:.3f},{die.yMin() / dbu + 25:.3f},M9,{volts(net, 0.1):.6f}")
        for inst in block.getInsts():
            if inst.getMaster().getName() != "ulrx_part":
                continue
            box = inst.getBBox()
            pct = setting["top"]
            if hot and hot[0] == inst.getName() and hot[1] == net:
                pct = hot[2]
            for fx in (0.25, 0.75):
                x = (box.xMin() + fx * (box.xMax() - box.xMin())) / dbu
                y = (box.yMin() + box.yMax()) / 2 / dbu
                lines.append(f"{x:.3f},{y:.3f},M6,{volts(net, pct * fx / 0.75):.6f}")
                lines.append(f"{x:.3f},{y:.3f},M7,{volts(net, pct * fx / 0.75 * 0.5):.6f}")
        if case == "garbled" and net == "VDD":
            lines.insert(5, "120.5,88.1,M6,0.69x")
        (ir / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
    print(f"case {case} written to {folder}")
