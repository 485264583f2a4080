# ==============================================================================
# floorplan_faults.py : faulty copies of the placed partition
# ==============================================================================
#
# Run as: openroad -python -exit tests/cases/floorplan_faults.py PLACED.odb OUTDIR

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


placed, outdir = sys.argv[1], sys.argv[2]

# One port moved to the south edge
db, block = load(placed)
port = block.findBTerm("tile_valid")
for pin in port.getBPins():
    for box in pin.getBoxes():
        layer = box.getTechLayer()
        width = box.xMax() - box.xMin()
        height = box.yMax() - box.yMin()
        x = box.xMin()
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, x, 0, x + width, height)
pin.setPlacementStatus("PLACED")
odb.write_db(db, f"{outdir}/port_south.odb")

# The west column's lowest macro turned so that its pins face the die edge
db, block = load(placed)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
west = min(macros, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
x_before, y_before = west.getBBox().xMin(), west.getBBox().yMin()
west.setPlacementStatus("PLACED")
west.setOrient("R0")
x, y = west.getLocation()
west.setLocation(x + x_before - west.getBBox().xMin(), y + y_before - west.getBBox().yMin())
west.setPlacementStatus("FIRM")
odb.write_db(db, f"{outdir}/macro_rotated.odb")

# One scan chain cut in the middle, its second half left without a scan input
db, block = load(placed)
chain = block.findBTerm("scan_in[0]").getNet()
flop = None
for step in range(100):
    loads = [iterm for iterm in chain.getITerms() if iterm.getMTerm().getName() == "SI"]
    if not loads:
        break
    flop = loads[0].getInst()
    chain = flop.findITerm("QN").getNet()
cut_pin = flop.findITerm("SI")
cut_pin.disconnect()
cut_pin.connect(odb.dbNet.create(block, "scan_cut"))
odb.write_db(db, f"{outdir}/chain_cut.odb")
