# Spare cell share, spread and placement
import argparse
import pathlib
import re
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[1]
LEVELS = ["ccs_pipe", "ccs_top"]
MACROS = {"fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128", "ccs_pipe"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE")
ECO_GATE = re.compile(r"^(OR2|AO22|NAND2|NOR2)x")

failures = []


def fail(reason):
    print(f"spares: FAIL {reason}")
    failures.append(reason)


def finish(figure):
    if failures:
        print(f"CHECK FAIL spares {figure} {failures[0]}")
        sys.exit(1)
    print(f"CHECK PASS spares {figure}")
    sys.exit(0)


def center(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def nearest_distances(points, targets):
    """Distance from each point to its nearest target, in chunks to bound memory."""
    result = numpy.empty(len(points))
    for start in range(0, len(points), 2000):
        chunk = points[start:start + 2000]
        squared = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        result[start:start + 2000] = numpy.sqrt(squared.min(axis=1))
    return result


def reaches_port(net, port):
    """True when the net is the port's, or is buffered from it."""
    for _ in range(64):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_level(path, args):
    import odb
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
        return None
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
        return None
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    print(f"spares: {path.name}: block {level}")

    # Sort the instances
    spares = []
    logic = []
    unknown = set()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name in MACROS:
            if name not in MACROS:
                unknown.add(name)
            continue
        if not CELL.match(name):
            unknown.add(name)
            continue
        if PHYSICAL.match(name):
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            unplaced += 1
        (spares if inst.getName().startswith(args.prefix) else logic).append(inst)
    if unknown:
        fail(f"unknown cells in {path}: {' '.join(sorted(unknown)[:5])}")
        return None
    if unplaced:
        fail(f"{unplaced} cells of {path.name} are not placed")
        return None
    if not logic:
        fail(f"no logic cells in {path}")
        return None
    if not spares:
        fail(f"no cell of {path.name} starts with {args.prefix}")
        return 0.0

    # Share of cell area
    def area(inst):
        return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
    spare_area = sum(area(inst) for inst in spares)
    cell_area = spare_area + sum(area(inst) for inst in logic)
    share = 100.0 * spare_area / cell_area
    print(f"spares: {level}: {len(spares)} spare cells, {spare_area:.1f} of {cell_area:.1f} um2 ({share:.2f}%)")
    if share < args.min_share:
        fail(f"{level} spares are {share:.2f}% of cell area, below {args.min_share:.0f}%")

    # Spread over a grid of tiles
    gates = [inst for inst in spares if not FLOP.match(inst.getMaster().getName())
             and not TIE.match(inst.getMaster().getName())]
    if not gates:
        fail(f"{level} has no spare gates")
        return share
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    width, height = core.dx() / dbu, core.dy() / dbu
    tiles = args.tiles

    def tile_of(point):
        column = min(tiles - 1, max(0, int((point[0] - x0) / width * tiles)))
        row = min(tiles - 1, max(0, int((point[1] - y0) / height * tiles)))
        return row, column
    logic_area = numpy.zeros((tiles, tiles))
    gate_count = numpy.zeros((tiles, tiles), dtype=int)
    logic_points = numpy.array([center(inst, dbu) for inst in logic])
    gate_points = numpy.array([center(inst, dbu) for inst in gates])
    for inst, point in zip(logic, logic_points):
        logic_area[tile_of(point)] += area(inst)
    for point in gate_points:
        gate_count[tile_of(point)] += 1
    floor = args.tile_floor_pct / 100.0 * logic_area.sum()
    print(f"spares: {level}: spare gates per tile of {width / tiles:.1f} x {height / tiles:.1f} um, "
          f"north row first ('-' holds under {args.tile_floor_pct}% of the logic and is not judged)")
    empty = []
    for row in reversed(range(tiles)):
        cells = []
        for column in range(tiles):
            if logic_area[row, column] < floor:
                cells.append("    -")
            else:
                cells.append(f"{gate_count[row, column]:5d}")
                if gate_count[row, column] == 0:
                    empty.append((row, column))
        print("spares:   " + " ".join(cells))
    if empty:
        fail(f"{level} has {len(empty)} tiles with logic and no spare gate")
    distance = nearest_distances(logic_points, gate_points)
    worst = int(distance.argmax())
    print(f"spares: {level}: largest distance from a cell to a spare gate {distance[worst]:.1f} um "
          f"({logic[worst].getName()}), 95th percentile {numpy.percentile(distance, 95):.1f} um")

    # Spare flops on functional clock nets and scan pins
    flops = [inst for inst in spares if FLOP.match(inst.getMaster().getName())]
    if not flops:
        fail(f"{level} has no spare flops")
    off_clock = []
    off_scan = []
    self_looped = 0
    for inst in flops:
        clock = inst.findITerm("CLK").getNet()
        shared = clock is not None and any(
            term.getInst() != inst and not term.getInst().getName().startswith(args.prefix)
            and FLOP.match(term.getInst().getMaster().getName()) and term.getMTerm().getName() == "CLK"
            for term in clock.getITerms())
        # After the clock tree a spare flop can sit on a leaf of its own, which is fine while the
        # leaf hangs from a clock port through buffers alone, with no clock gate above it
        free_running = clock is not None and any(reaches_port(clock, port) for port in args.clock_ports)
        if not shared and not free_running:
            off_clock.append(inst.getName())
        enable = inst.findITerm("SE")
        scan_input = inst.findITerm("SI")
        if enable is None or scan_input is None or scan_input.getNet() is None \
                or not reaches_port(enable.getNet(), args.scan_enable):
            off_scan.append(inst.getName())
        elif scan_input.getNet() == inst.findITerm("QN").getNet():
            self_looped += 1
    print(f"spares: {level}: {len(flops)} spare flops, {len(flops) - len(off_clock)} on functional or free-running clock nets, "
          f"{len(flops) - len(off_scan)} with SE on {args.scan_enable} and SI connected")
    if self_looped:
        print(f"spares: {level}: note: {self_looped} spare flops have SI on their own QN, so the chains are not stitched yet")
    if off_clock:
        fail(f"{level} spare flop {off_clock[0]} and {len(off_clock) - 1} more share no clock net with functional flops and hang from no clock port")
    if off_scan:
        fail(f"{level} spare flop {off_scan[0]} and {len(off_scan) - 1} more have SE or SI unconnected")

    # ECO gates beside the V4 replace and stale logic, which revision B joins with one spare OR
    if level == "ccs_pipe":
        anchor_nets = [net for net in block.getNets()
                       if any(net.getName().endswith(name) for name in args.v4_nets.split(","))]
        registers = sorted({term.getInst().getName(): term.getInst() for net in anchor_nets
                            for term in net.getITerms()}.values(), key=lambda inst: inst.getName())
        if not registers:
            fail(f"no cell of {path.name} is on a net named *{args.v4_nets}")
            return share
        eco = [inst for inst in gates if ECO_GATE.match(inst.getMaster().getName())]
        near = 0
        if eco:
            distance = nearest_distances(numpy.array([center(inst, dbu) for inst in eco]),
                                         numpy.array([center(inst, dbu) for inst in registers]))
            near = int((distance <= args.v4_radius).sum())
        print(f"spares: {level}: {near} spare OR2, AO22, NAND2 and NOR2 within {args.v4_radius:.0f} um "
              f"of the {len(registers)} cells on the nets {args.v4_nets}")
        if near < args.v4_gates:
            fail(f"{near} spare gates within {args.v4_radius:.0f} um of the V4 replace and stale logic, "
                 f"below {args.v4_gates}")
    return share


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="*", help="placed databases; default build/LEVEL/STAGE.odb")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--min-share", type=float, default=3.0)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--clock-ports", type=lambda text: text.split(","), default=["clk", "axi_clk"])
parser.add_argument("--tiles", type=int, default=4)
parser.add_argument("--tile-floor-pct", type=float, default=1.0)
parser.add_argument("--v4-nets", default="vote_replace,vote_stale")
parser.add_argument("--v4-radius", type=float, default=10.0)
parser.add_argument("--v4-gates", type=int, default=30)
args = parser.parse_args()

files = [pathlib.Path(name) for name in args.files]
if not files:
    files = [ROOT / "build" / level / f"{args.stage}.odb" for level in LEVELS]

shares = []
for path in files:
    print(f"spares: reading {path}")
    if not path.is_file():
        fail(f"missing {path}")
        continue
    share = check_level(path, args)
    if share is not None:
        shares.append(share)

finish(f"{min(shares):.2f}%" if shares else "-")
