# Floorplan and scan check
import math
import os
import re
import sys

from openroad import Design, Tech

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
MAX_CHANNEL = 12.0
# SRAMs keep 2 um clear; a hardened pipe keeps 1 um, since the strip under the pipes is 4.32 um tall
MIN_HALO = {"ccs_pipe": 1.0}
MIN_SRAM_HALO = 2.0
TOP_LAYER = {"ccs_pipe": "M6", "ccs_top": "M7"}
SPARE_SHARE = 0.03
ECO_KINDS = ("OR2", "AO22", "NAND2", "NOR2")

db_path, design_name, utilization_setting, layer_setting = sys.argv[1:5]
# A global placement is not legalized and has no spares yet, so those items wait for the placed database
global_only = len(sys.argv) > 5 and sys.argv[5] == "global"
failures = []


def check(name, passed, detail):
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


loaded = []


def load(path):
    # Keep the session objects alive, or the database is freed under the block
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    loaded.append((tech, design))
    return design.getBlock()


block = load(db_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def um(value):
    return value / dbu


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


def macros_of(name):
    return sorted((inst for inst in macros if inst.getMaster().getName() == name), key=lambda inst: inst.getName())


# Flow settings
check("utilization setting", abs(float(utilization_setting) - TARGET_UTILIZATION) < 1e-9,
      f"flow uses {utilization_setting}, target {TARGET_UTILIZATION}")
check("top layer setting", layer_setting == TOP_LAYER[design_name],
      f"flow uses {layer_setting}, target {TOP_LAYER[design_name]}")

# Routing layers held in the database
tech_layers = {layer.getRoutingLevel(): layer.getName() for layer in block.getTech().getLayers()
               if layer.getRoutingLevel() > 0}
top_level = block.getMaxRoutingLayer()
check("routing layers", tech_layers.get(top_level) == TOP_LAYER[design_name] and block.getMinRoutingLayer() >= 1,
      f"M{block.getMinRoutingLayer()} to {tech_layers.get(top_level, top_level)}")
pin_layers = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            pin_layers.add(box.getTechLayer().getName())
check("signal pin layer", pin_layers == {"M5"}, f"signal pins on {sorted(pin_layers)}")

# Starting utilization, from the floorplan database beside the placed one
if design_name == "ccs_pipe":
    start = load(os.path.join(os.path.dirname(db_path), "2_floorplan.odb"))
    start_core = start.getCoreArea()
    cell_area = sum(area(inst) for inst in start.getInsts())
    utilization = cell_area / (start_core.dx() / dbu) / (start_core.dy() / dbu)
    check("starting utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.2f}% of {start_core.dx() / dbu:.2f} x {start_core.dy() / dbu:.2f} um")
    check("outline kept", start_core.dx() == core.dx() and start_core.dy() == core.dy(),
          f"placed core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
placed_area = sum(area(inst) for inst in insts)
print(f"check_floorplan: placed utilization {100 * placed_area / (core.dx() / dbu) / (core.dy() / dbu):.1f}%")

# Macro orientation and columns
never_rotated = all(inst.getOrient() in ("R0", "MY", "MX", "R180") for inst in macros)
check("macros not rotated", never_rotated, ", ".join(sorted({inst.getOrient() for inst in macros})))
if design_name == "ccs_pipe":
    rings = macros_of("fakeram_256x64")
    banks = macros_of("fakeregfile_128x64")
    check("rings", len(rings) == 4 and all(inst.getOrient() == "MY" and inst.getBBox().xMin() == core.xMin()
                                           for inst in rings),
          f"{len(rings)} on the west core edge, pins east: {[inst.getOrient() for inst in rings]}")
    check("vote banks", len(banks) == 4 and all(inst.getOrient() == "R0" and core.xMax() - inst.getBBox().xMax() < 0.5 * dbu
                                                for inst in banks),
          f"{len(banks)} on the east core edge, pins west: {[inst.getOrient() for inst in banks]}")
    columns = [rings, banks]
else:
    pipes = sorted(macros_of("ccs_pipe"), key=lambda inst: inst.getBBox().xMin())
    histories = macros_of("fakeram_256x128")
    check("pipes", len(pipes) == 4 and all(inst.getOrient() == "R0" for inst in pipes) and
          [inst.getName() for inst in pipes] == sorted(inst.getName() for inst in pipes) and
          all(inst.getBBox().yMin() - die.yMin() < 10 * dbu for inst in pipes),
          f"{[inst.getName() for inst in pipes]} west to east along the south edge")
    check("history macros", len(histories) == 2 and all(inst.getOrient() == "MY" for inst in histories) and
          all(inst.getBBox().xMax() <= pipes[0].getBBox().xMin() for inst in histories),
          f"{len(histories)} west of pipe 0, pins east")
    band = um(die.yMax() - max(inst.getBBox().yMax() for inst in pipes))
    check("top band", 35 <= band <= 50, f"{band:.1f} um above the pipes")
    gaps = [um(pipes[index + 1].getBBox().xMin() - pipes[index].getBBox().xMax()) for index in range(3)]
    gaps.append(um(pipes[0].getBBox().xMin() - max(inst.getBBox().xMax() for inst in histories)))
    check("channels", all(0 < gap <= MAX_CHANNEL for gap in gaps), f"{[round(gap, 2) for gap in gaps]} um")
    columns = [histories]

# Stacked macros keep channels within the limit too
for column in columns:
    column = sorted(column, key=lambda inst: inst.getBBox().yMin())
    gaps = [um(column[index + 1].getBBox().yMin() - column[index].getBBox().yMax()) for index in range(len(column) - 1)]
    check(f"{column[0].getMaster().getName()} column", all(0 <= gap <= MAX_CHANNEL for gap in gaps),
          f"gaps {[round(gap, 2) for gap in gaps]} um")

# Keep-outs
small = []
intruders = []
for inst in macros:
    halo = inst.getHalo()
    least = MIN_HALO.get(inst.getMaster().getName(), MIN_SRAM_HALO)
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < least * dbu:
        small.append(inst.getName())
        continue
    box = inst.getBBox()
    x1, y1 = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
    x2, y2 = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
    for cell in insts:
        if cell.getMaster().isBlock():
            continue
        cell_box = cell.getBBox()
        if cell_box.xMin() < x2 and cell_box.xMax() > x1 and cell_box.yMin() < y2 and cell_box.yMax() > y1:
            intruders.append(cell.getName())
check("macro halos", not small, f"{len(macros) - len(small)} of {len(macros)} macros with their halo "
      f"({MIN_SRAM_HALO} um for SRAMs, {MIN_HALO['ccs_pipe']} um for pipes) {small[:3]}")
if global_only:
    print("check_floorplan: SKIP halos clear: cells are not legalized before detailed placement")
else:
    check("halos clear", not intruders, f"{len(intruders)} cells inside halos {intruders[:3]}")

# Pin sides


def side(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) // 2
    if box.yMax() >= die.yMax():
        return "north", x
    if box.yMin() <= die.yMin():
        return "south", x
    return "other", x


wrong = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    edge, x = side(term)
    if design_name == "ccs_pipe":
        wanted = "south" if name.startswith("desc_") else "north"
        span = (die.xMin(), die.xMax())
    else:
        width = die.dx()
        descriptor = re.match(r"desc(\d)_", name)
        if descriptor:
            pipe = pipes[int(descriptor.group(1))].getBBox()
            wanted, span = "south", (pipe.xMin(), pipe.xMax())
        elif name.startswith("s_axi_") or name == "irq":
            wanted, span = "north", (die.xMin(), die.xMin() + width // 3)
        elif name.startswith("scan_"):
            wanted, span = "north", (die.xMin() + 2 * width // 3, die.xMax())
        else:
            wanted, span = "north", (die.xMin() + width // 3, die.xMin() + 2 * width // 3)
    if edge != wanted or not span[0] <= x <= span[1]:
        wrong.append(f"{name} {edge}")
check("pin sides", not wrong, f"{len(wrong)} pins off their edge or span {wrong[:5]}")

# Supply pins of the level
supply_layers = sorted({box.getTechLayer().getName() for term in block.getBTerms()
                        if term.getSigType() in ("POWER", "GROUND")
                        for pin in term.getBPins() for box in pin.getBoxes()})
wanted_supply = {"ccs_pipe": ["M6"], "ccs_top": ["M9"]}[design_name]
check("supply pins", supply_layers == wanted_supply, f"on {supply_layers}")

# Scan flops and clock gates


def buffered_nets(net):
    """The net and every net that buffers drive from it, as repair leaves a buffer tree."""
    found = {net.getName(): net}
    pending = [net]
    while pending:
        for term in pending.pop().getITerms():
            master = term.getInst().getMaster().getName()
            if term.isInputSignal() and master.startswith("BUF"):
                for output in term.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() and output.getNet().getName() not in found:
                        found[output.getNet().getName()] = output.getNet()
                        pending.append(output.getNet())
    return set(found)


def net_name(term):
    return term.getNet().getName() if term.getNet() else None


scan_nets = buffered_nets(block.findBTerm("scan_en").getNet())
plain = [inst.getName() for inst in insts if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
loose = [inst.getName() for inst in flops
         if net_name(inst.findITerm("SE")) not in scan_nets or inst.findITerm("SI").getNet() is None]
gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
open_gates = [inst.getName() for inst in gates if net_name(inst.findITerm("SE")) not in scan_nets]
check("scan flops", flops and not plain and not loose,
      f"{len(flops)} SDFH, {len(plain)} other flops or latches, {len(loose)} with SE off scan_en or SI open")
check("clock gates", gates and not open_gates, f"{len(gates)} ICG, {len(open_gates)} with SE off scan_en")

# Spares, as a share of the cell area with the spares counted in
if global_only:
    print("check_floorplan: SKIP spares: they are placed after global placement")
else:
    spare_cells = [inst for inst in insts if inst.getName().startswith("spare_")]
    logic = [inst for inst in insts if not inst.getName().startswith("spare_") and not inst.getMaster().isBlock()
             and inst.getMaster().getType() == "CORE"]
    share = sum(area(inst) for inst in spare_cells) / sum(area(inst) for inst in logic + spare_cells)
    check("spare share", share >= SPARE_SHARE, f"{100 * share:.2f}% of the cell area in {len(spare_cells)} cells")
    spare_flops = [inst for inst in spare_cells if inst.getMaster().getName().startswith("SDFH")]
    check("spare flops", spare_flops and all(inst.findITerm("CLK").getNet() is not None for inst in spare_flops),
          f"{len(spare_flops)} on clock leaves")
    if design_name == "ccs_pipe":
        v4 = [term.getInst() for name in ("vote_replace", "vote_stale")
              for net in block.getNets() if net.getName().endswith(name)
              for term in net.getITerms()]
        eco = [inst for inst in spare_cells if inst.getMaster().getName().split("x")[0] in ECO_KINDS]

        def distance(a, b):
            first, second = a.getBBox(), b.getBBox()
            dx = (first.xMin() + first.xMax() - second.xMin() - second.xMax()) / 2
            dy = (first.yMin() + first.yMax() - second.yMin() - second.yMax()) / 2
            return math.hypot(dx, dy) / dbu

        near = [inst for inst in eco if v4 and min(distance(inst, cell) for cell in v4) <= 10.0]
        check("V4 spares", len(near) >= 30, f"{len(near)} OR2, AO22, NAND2 and NOR2 within 10 um of {len(v4)} V4 cells")


if failures:
    print(f"check_floorplan: FAIL {design_name}: {', '.join(failures)}")
    sys.exit(1)
print(f"check_floorplan: PASS {design_name}")
