# Spare cells
import fnmatch
import math
import os

import odb

# Size the spares at 3.6% of the logic area, because the clock tree and hold repair add about a
# tenth to the cell area and the target is 3% of the final cell area, spares included
SPARE_SHARE = 0.036
GRID_GATES = ["NAND2x1", "NOR2x1", "OR2x2", "AO22x1", "INVx1", "BUFx2"]
ECO_GATES = ["OR2x2", "AO22x1", "NAND2x1", "NOR2x1"]
VT = "L"


def spare_target(logic_area):
    """Spare area to place, from SPARE_FINAL_SHARE and SPARE_GROWTH where the level sets them.

    The share is of the final cell area, spares included. The growth is the final area of the other cells
    over their area here, since the tree, its strips, hold repair and the ECO all come after this stage.
    """
    final_share = os.environ.get("SPARE_FINAL_SHARE", "")
    if not final_share:
        return SPARE_SHARE * logic_area
    final_share = float(final_share)
    growth = float(os.environ["SPARE_GROWTH"])
    return final_share * growth * logic_area / (1.0 - final_share)


def master(db, name):
    found = db.findMaster(f"{name}_ASAP7_75t_{VT}")
    if found is None:
        raise SystemExit(f"spares: no master {name}_ASAP7_75t_{VT}")
    return found


def area_of(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def is_logic(inst):
    master_ = inst.getMaster()
    return not master_.isBlock() and master_.getType() == "CORE"


class Spares:
    def __init__(self, block):
        self.block = block
        self.db = block.getDb()
        self.dbu = block.getDbUnitsPerMicron()
        self.scan_en = block.findNet("scan_en")
        self.count = 0
        self.area = 0
        self.rows = list(block.getRows())
        self.tie_nets = []
        self.frozen = []

    def snap(self, x, y):
        """Nearest row origin and site for a point, so that the placer starts from a legal spot."""
        row = min(self.rows, key=lambda row: abs(row.getBBox().yMin() - y) +
                  max(0, row.getBBox().xMin() - x, x - row.getBBox().xMax()))
        box = row.getBBox()
        site = row.getSite().getWidth()
        x = min(max(x, box.xMin()), box.xMax() - 10 * site)
        x = int(box.xMin() + (x - box.xMin()) // site * site)
        return x, box.yMin(), row.getOrient()

    def tie(self, label, x, y):
        cell = odb.dbInst.create(self.block, master(self.db, "TIELOx1"), f"spare_{label}_tie")
        net = odb.dbNet.create(self.block, f"spare_{label}_low")
        cell.findITerm("L").connect(net)
        self.tie_nets.append(net)
        self.place(cell, x, y)
        return net

    def place(self, inst, x, y):
        sx, sy, orient = self.snap(x, y)
        inst.setOrient(orient)
        inst.setLocation(sx, sy)
        inst.setPlacementStatus("PLACED")
        self.count += 1
        self.area += area_of(inst)

    def gate(self, label, kind, low, x, y):
        cell = odb.dbInst.create(self.block, master(self.db, kind), f"spare_{label}_{kind.lower()}")
        for term in cell.getITerms():
            if term.isInputSignal():
                term.connect(low)
        self.frozen.append(cell)
        self.place(cell, x, y)
        return cell

    def flop(self, label, low, clock, x, y):
        # Spare flops stay free of dont_touch, which stops the tree builder (ODB-0370).
        cell = odb.dbInst.create(self.block, master(self.db, "SDFHx1"), f"spare_{label}_flop")
        output = odb.dbNet.create(self.block, f"spare_{label}_qn")
        cell.findITerm("QN").connect(output)
        cell.findITerm("CLK").connect(clock)
        cell.findITerm("D").connect(low)
        cell.findITerm("SE").connect(self.scan_en)
        cell.findITerm("SI").connect(output)
        self.place(cell, x, y)
        return cell


def clock_leaves(block):
    """Clock nets at flop clock pins, with the flops' positions, ungated leaves first."""
    leaves = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH") or inst.getName().startswith("spare_"):
            continue
        net = inst.findITerm("CLK").getNet()
        ungated = len(list(net.getBTerms())) > 0
        leaves.append((0 if ungated else 1, inst.getLocation(), net))
    return leaves


def nearest_leaf(leaves, x, y, ungated_first=True):
    return min(leaves, key=lambda leaf: (leaf[0] if ungated_first else 0,
                                         abs(leaf[1][0] - x) + abs(leaf[1][1] - y)))[2]


def anchor_insts(block, patterns):
    """Cells on the named nets, and the named cells themselves."""
    found = {}
    for inst in block.getInsts():
        if is_logic(inst) and any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
            found[inst.getName()] = inst
    for net in block.getNets():
        if any(fnmatch.fnmatchcase(net.getName(), pattern) for pattern in patterns):
            for term in net.getITerms():
                if is_logic(term.getInst()):
                    found[term.getInst().getName()] = term.getInst()
    return list(found.values())


def add_spares(block, anchors, ungated_first=True):
    """Spread spare clusters on a regular grid, and put ECO gates beside the named logic."""
    spares = Spares(block)
    dbu = spares.dbu
    logic_area = sum(area_of(inst) for inst in block.getInsts() if is_logic(inst))
    leaves = clock_leaves(block)

    # ECO gates beside each anchor group
    for label, patterns, per_kind, flops in anchors:
        insts = anchor_insts(block, patterns)
        if not insts:
            raise SystemExit(f"spares: no logic on nets {patterns}")
        cx = sum(inst.getLocation()[0] for inst in insts) // len(insts)
        cy = sum(inst.getLocation()[1] for inst in insts) // len(insts)
        low = spares.tie(label, cx, cy)
        row_height = spares.rows[0].getSite().getHeight()
        for index in range(per_kind * len(ECO_GATES)):
            kind = ECO_GATES[index % len(ECO_GATES)]
            x = int(cx + (index % 6 - 3) * dbu)
            y = int(cy + (index // 6 - 3) * row_height)
            spares.gate(f"{label}_{index}", kind, low, x, y)
        # Flops for a revision B register hang on the clk port's own net, since a gated leaf can stop in the
        # cycles that the new register must see, and axi_clk is not the status register's clock
        port_leaves = [leaf for leaf in leaves if leaf[0] == 0 and
                       any(term.getName() == "clk" for term in leaf[2].getBTerms())]
        if flops and not port_leaves:
            raise SystemExit("spares: no register hangs on the clk port for the spare flops of " + label)
        for index in range(flops):
            x = int(cx + (index % 4 - 2) * 2 * dbu)
            y = int(cy + 4 * row_height)
            spares.flop(f"{label}_{index}", low, nearest_leaf(port_leaves, x, y, True), x, y)
        print(f"spares: {per_kind * len(ECO_GATES)} gates and {flops} flops beside {len(insts)} cells of {label} "
              f"at {cx / dbu:.1f} {cy / dbu:.1f}")

    # Clusters on a grid until the spares reach their share of the cell area
    cluster_area = sum(master(spares.db, kind).getWidth() * master(spares.db, kind).getHeight()
                       for kind in GRID_GATES + ["SDFHx1", "TIELOx1"])
    clusters = max(1, math.ceil((spare_target(logic_area) - spares.area) / cluster_area))

    # Grid points over the core outside the macros, made denser until there are enough
    core = block.getCoreArea()
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            margin = 3 * dbu
            keepouts.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    aspect = core.dy() / core.dx()
    density = 1.0
    while True:
        columns = max(1, round(math.sqrt(clusters * density / aspect)))
        rows = math.ceil(clusters * density / columns)
        points = []
        for row in range(rows):
            for column in range(columns):
                x = int(core.xMin() + (column + 0.5) * core.dx() / columns)
                y = int(core.yMin() + (row + 0.5) * core.dy() / rows)
                if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in keepouts):
                    points.append((x, y))
        if len(points) >= clusters:
            break
        density *= 1.1

    # Thin the points evenly to the number of clusters
    step = len(points) / clusters
    points = [points[int(index * step)] for index in range(clusters)]

    for placed, (x, y) in enumerate(points):
        label = f"grid{placed}"
        low = spares.tie(label, x, y)
        for kind in GRID_GATES:
            spares.gate(label, kind, low, x, y)
        spares.flop(label, low, nearest_leaf(leaves, x, y, ungated_first), x, y)
    placed = len(points)
    share = 100.0 * spares.area / logic_area
    print(f"spares: {placed} clusters on a {columns} x {rows} grid, {spares.count} cells, "
          f"{spares.area / dbu / dbu:.1f} um2, {share:.2f}% of {logic_area / dbu / dbu:.1f} um2")
    if os.environ.get("SPARE_FINAL_SHARE", ""):
        growth = float(os.environ["SPARE_GROWTH"])
        final = 100.0 * spares.area / (spares.area + growth * logic_area)
        floor = spares.area * 0.97 / (0.03 * logic_area)
        print(f"spares: {final:.2f}% of the cell area once the other cells grow {growth:.2f} times, "
              f"3% until they grow {floor:.2f} times")
    return spares


def freeze(spares):
    """Mark spare gates and tie nets dont_touch, once global_connect has put them on the supplies."""
    for cell in spares.frozen:
        cell.setDoNotTouch(True)
    for net in spares.tie_nets:
        net.setDoNotTouch(True)
    print(f"spares: {len(spares.frozen)} gates and {len(spares.tie_nets)} tie nets set dont_touch")
