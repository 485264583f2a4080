# ==============================================================================
# targets_faults.py : faulty floorplans and bump maps for the targets check
# ==============================================================================
#
# Run as: openroad -python -exit tests/cases/targets_faults.py PART_START.odb
#         TOP.odb BUMP_MAP.csv OUTDIR

import sys

import odb

part_start, top, bump_map, outdir = sys.argv[1:5]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Partition core shrunk to three quarters of its height
db, block = load(part_start)
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(),
                           core.yMin() + 3 * (core.yMax() - core.yMin()) // 4))
odb.write_db(db, f"{outdir}/part_dense.odb")

# u_part1 moved 5 um east, which widens its west channel past 12 um
db, block = load(top)
inst = block.findInst("u_part1")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
inst.setPlacementStatus("FIRM")
odb.write_db(db, f"{outdir}/top_channel.odb")

# u_part6 in R0, its ports away from the spine
db, block = load(top)
inst = block.findInst("u_part6")
box = inst.getBBox()
inst.setPlacementStatus("PLACED")
inst.setOrient("R0")
x, y = inst.getLocation()
inst.setLocation(x + box.xMin() - inst.getBBox().xMin(), y + box.yMin() - inst.getBBox().yMin())
inst.setPlacementStatus("FIRM")
odb.write_db(db, f"{outdir}/top_flipped.odb")

# Bump maps: one bump over the notch, two neighbours on one net, one grid
# site without a bump, no generator line
with open(bump_map) as text:
    lines = text.read().splitlines()
title, header, rows = lines[0], lines[1], lines[2:]

over = [row for row in rows if row.startswith("B8_8,")]
moved = over[0].split(",")
moved[0], moved[2], moved[3], moved[5], moved[6] = "B9_8", "475.000", "425.000", "475.000", "425.000"
moved[1] = "VSS"
with open(f"{outdir}/bumps_notch.csv", "w") as text:
    text.write("\n".join([title, header] + rows + [",".join(moved)]) + "\n")

swapped = [row.replace(",VSS,", ",VDD,") if row.startswith("B1_0,") else row for row in rows]
with open(f"{outdir}/bumps_same_net.csv", "w") as text:
    text.write("\n".join([title, header] + swapped) + "\n")

with open(f"{outdir}/bumps_hole.csv", "w") as text:
    text.write("\n".join([title, header] + [row for row in rows if not row.startswith("B3_3,")]) + "\n")

with open(f"{outdir}/bumps_no_title.csv", "w") as text:
    text.write("\n".join([header] + rows) + "\n")
