# Placed picture of a database by unit: each unit (the first level of the instance's hierarchy) in a colour of
# its own, registers darker than its logic, clock gates orange, spares red, memories dark grey, hardened blocks
# green with their names' unit colour as an edge, and the pins outside the die edge (inputs green, outputs
# purple), so that the pin sides can be seen. The legend is printed, one "picture: legend" line a colour.
#
#   openroad -python flow/unit_picture.py DATABASE PICTURE.png     (PIXELS_PER_UM, default 4)
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_png import write_png  # noqa: E402

database_path, picture_path = sys.argv[1], sys.argv[2]
pixels_per_um = float(os.environ.get("PIXELS_PER_UM", "4"))
spare_prefix = os.environ.get("SPARE_PREFIX", "spare_")
margin = 12

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / units * pixels_per_um) + 1 + 2 * margin
height = int((die.yMax() - die.yMin()) / units * pixels_per_um) + 1 + 2 * margin
print(f"picture: {block.getName()} {width} x {height} pixels")

WHITE = (255, 255, 255)
CORE = (238, 238, 238)
DIE = (200, 200, 200)
CLOCK_GATE = (240, 140, 0)
SPARE = (220, 30, 30)
SRAM = (70, 70, 80)
BLOCK = (190, 225, 190)
BLOCK_EDGE = (30, 110, 30)
INPUT = (0, 150, 0)
OUTPUT = (150, 0, 150)
OTHER = (150, 150, 150)
PALETTE = [(31, 119, 180), (44, 160, 44), (23, 190, 207), (148, 103, 189), (140, 86, 75), (227, 119, 194),
           (188, 189, 34), (255, 187, 120), (152, 223, 138), (174, 199, 232), (197, 176, 213), (196, 156, 148),
           (127, 127, 127), (219, 219, 141), (158, 218, 229), (57, 59, 121)]

image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = WHITE


def pixel_box(x_min, y_min, x_max, y_max):
    x0 = margin + int((x_min - die.xMin()) / units * pixels_per_um)
    x1 = max(x0 + 1, margin + int((x_max - die.xMin()) / units * pixels_per_um))
    y0 = margin + int((y_min - die.yMin()) / units * pixels_per_um)
    y1 = max(y0 + 1, margin + int((y_max - die.yMin()) / units * pixels_per_um))
    return x0, x1, height - y1, height - y0


def paint(box, colour, edge=None):
    x0, x1, r0, r1 = pixel_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    image[r0:r1, x0:x1] = colour
    if edge:
        image[r0:r1, x0] = edge
        image[r0:r1, x1 - 1] = edge
        image[r0, x0:x1] = edge
        image[r1 - 1, x0:x1] = edge


def unit_of(name):
    """The RTL unit of an instance; cells that the flow added (buffers, the tree, ties) go together."""
    name = name.replace("\\", "")
    first = name.split(".")[0]
    if "." in name and first.startswith("u_"):
        return first
    return "(flow: buffers, tree, ties)" if not name.startswith(spare_prefix) else "(spares)"


paint(die, DIE)
paint(block.getCoreArea(), CORE)

# A cell that synthesis or the flow named without a hierarchy takes the unit of the first named cell that its
# output reaches (a breadth-first walk of up to eight levels of logic), so that each unit's logic is coloured
# with its registers; cells that reach none stay with the flow's cells.
named_unit = {}


def reached_unit(inst):
    key = inst.getName()
    if key in named_unit:
        return named_unit[key]
    named_unit[key] = None
    frontier, seen = [inst], {key}
    for _ in range(8):
        following = []
        for cell in frontier:
            for term in cell.getITerms():
                if not term.isOutputSignal() or term.getNet() is None:
                    continue
                for load in term.getNet().getITerms():
                    other = load.getInst()
                    name = other.getName()
                    if name in seen:
                        continue
                    seen.add(name)
                    own = unit_of(name)
                    if not own.startswith("("):
                        named_unit[key] = own
                        return own
                    following.append(other)
        frontier = following
        if not frontier:
            break
    return None


def unit_of_cell(inst):
    own = unit_of(inst.getName())
    if own.startswith("(") and own != "(spares)" and not inst.getMaster().isBlock():
        return reached_unit(inst) or own
    return own


# Units in order of their cell count, so that the largest get the first colours
instances = [inst for inst in block.getInsts() if inst.isPlaced()]
counts = {}
for inst in instances:
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP":
        continue
    unit = unit_of_cell(inst)
    counts[unit] = counts.get(unit, 0) + 1
ordered = [unit for unit in sorted(counts, key=lambda u: -counts[u]) if not unit.startswith("(")]
colours = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(ordered)}
colours["(flow: buffers, tree, ties)"] = (175, 175, 175)
colours["(spares)"] = SPARE

macros = []
for inst in instances:
    master = inst.getMaster()
    if master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP":
        continue
    if master.isBlock():
        macros.append(inst)
        continue
    name = master.getName()
    if inst.getName().startswith(spare_prefix):
        colour = SPARE
    elif name.startswith("ICG"):
        colour = CLOCK_GATE
    else:
        colour = colours[unit_of_cell(inst)]
        if name.startswith(("SDF", "DFF")):
            colour = tuple(int(c * 0.6) for c in colour)
    paint(inst.getBBox(), colour)

for inst in macros:
    if inst.getMaster().getName().startswith("fake"):
        paint(inst.getBBox(), SRAM, colours.get(unit_of(inst.getName())))
    else:
        paint(inst.getBBox(), BLOCK, BLOCK_EDGE)

# Pins: a mark from the pin out to the picture's edge margin
sides = {"N": 0, "S": 0, "E": 0, "W": 0}
for term in block.getBTerms():
    io = term.getIoType()
    colour = INPUT if io == "INPUT" else OUTPUT if io == "OUTPUT" else OTHER
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x0, x1, r0, r1 = pixel_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            cx, cr = (x0 + x1) // 2, (r0 + r1) // 2
            distances = {"W": box.xMin() - die.xMin(), "E": die.xMax() - box.xMax(),
                         "S": box.yMin() - die.yMin(), "N": die.yMax() - box.yMax()}
            side = min(distances, key=distances.get)
            sides[side] += 1
            if side == "W":
                image[max(0, cr - 1):cr + 1, 0:margin] = colour
            elif side == "E":
                image[max(0, cr - 1):cr + 1, width - margin:width] = colour
            elif side == "S":
                image[height - margin:height, max(0, cx - 1):cx + 1] = colour
            else:
                image[0:margin, max(0, cx - 1):cx + 1] = colour
            break

print("picture: pins by side " + ", ".join(f"{side} {count}" for side, count in sides.items()))
for unit in sorted(counts, key=lambda u: -counts[u]):
    print(f"picture: legend {unit} rgb{colours[unit]} ({counts[unit]} cells; registers darker)")
print(f"picture: legend clock gates rgb{CLOCK_GATE}, spares rgb{SPARE}, memories rgb{SRAM}, "
      f"hardened blocks rgb{BLOCK}, input pins rgb{INPUT}, output pins rgb{OUTPUT}")

write_png(picture_path, image)
print(f"picture: wrote {picture_path}")
