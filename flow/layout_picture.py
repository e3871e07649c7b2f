# Layout picture from a database
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_png import write_png  # noqa: E402

database_path, picture_path = sys.argv[1], sys.argv[2]
pixels_per_um = float(os.environ.get("PIXELS_PER_UM", "2"))
spare_prefix = os.environ.get("SPARE_PREFIX", "spare_")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / units * pixels_per_um) + 1
height = int((die.yMax() - die.yMin()) / units * pixels_per_um) + 1
print(f"picture: {block.getName()} {width} x {height} pixels")

# Colours by kind
WHITE = (255, 255, 255)
CORE = (236, 236, 236)
LOGIC = (120, 150, 200)
FLOP = (60, 90, 160)
CLOCK_GATE = (230, 140, 20)
SPARE = (210, 40, 40)
SRAM = (40, 40, 60)
BLOCK = (150, 200, 150)
BLOCK_EDGE = (40, 110, 40)

image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = WHITE


def paint(box, colour, edge=None):
    x0 = int((box.xMin() - die.xMin()) / units * pixels_per_um)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * pixels_per_um))
    y0 = int((box.yMin() - die.yMin()) / units * pixels_per_um)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * pixels_per_um))
    rows = slice(height - y1, height - y0)
    image[rows, x0:x1] = colour
    if edge:
        image[height - y1:height - y0, x0] = edge
        image[height - y1:height - y0, x1 - 1] = edge
        image[height - y1, x0:x1] = edge
        image[height - y0 - 1, x0:x1] = edge


paint(block.getCoreArea(), CORE)

# Draw standard cells first, then macros and blocks over them
counts = {"logic": 0, "flop": 0, "gate": 0, "spare": 0, "sram": 0, "block": 0}
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced() or master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP":
        continue
    if master.isBlock():
        macros.append(instance)
        continue
    name = master.getName()
    if instance.getName().startswith(spare_prefix):
        colour, kind = SPARE, "spare"
    elif name.startswith("ICG"):
        colour, kind = CLOCK_GATE, "gate"
    elif name.startswith(("SDF", "DFF")):
        colour, kind = FLOP, "flop"
    else:
        colour, kind = LOGIC, "logic"
    counts[kind] += 1
    paint(instance.getBBox(), colour)

for instance in macros:
    if instance.getMaster().getName().startswith("fake"):
        counts["sram"] += 1
        paint(instance.getBBox(), SRAM)
    else:
        counts["block"] += 1
        paint(instance.getBBox(), BLOCK, BLOCK_EDGE)

print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

write_png(picture_path, image)
print(f"picture: wrote {picture_path}")
