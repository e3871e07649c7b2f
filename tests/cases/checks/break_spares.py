# Spare placement faults for the spares check
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()

# Release the spares' dont_touch marks
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(False)

# Remove the spares in the south-west quarter of the core and beside V4
removed = 0
for inst in list(block.getInsts()):
    if not inst.getName().startswith("spare_"):
        continue
    x, y = inst.getLocation()
    south_west = x < core.xMin() + core.dx() // 4 and y < core.yMin() + core.dy() // 4
    if south_west or inst.getName().startswith("spare_v4_"):
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
        removed += 1

# Move one spare flop onto a clock net of its own
flop = next(inst for inst in block.getInsts()
            if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDF"))
flop.setDoNotTouch(False)
flop.findITerm("CLK").disconnect()
flop.findITerm("CLK").connect(odb.dbNet.create(block, "spare_orphan_clk"))

# Move another spare flop's scan enable off scan_en
other = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_")
             and inst.getMaster().getName().startswith("SDF") and inst != flop)
other.setDoNotTouch(False)
other.findITerm("SE").disconnect()
other.findITerm("SE").connect(odb.dbNet.create(block, "spare_orphan_se"))

odb.write_db(db, target)
print(f"break_spares: removed {removed} spares, {flop.getName()} on spare_orphan_clk, "
      f"{other.getName()} on spare_orphan_se, wrote {target}")
