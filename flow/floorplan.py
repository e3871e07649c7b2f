# Floorplan
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan

design_name = os.environ["DESIGN"]
out_dir = os.environ["OUT_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

UTILIZATION = float(os.environ["UTILIZATION"])
PIPE_GAP = 10.0
# Pipe origins sit on a grid of M5 and M7 tracks and sites (x) and of rows and M4 tracks (y).
GRID_X = 1.728
GRID_Y = 2.16
MACRO_HALO = 2.16
PIN_EDGE_DENSITY = 60
PIN_EDGE_WIDTH = 5.4

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a tool command and stop the stage when it fails."""
    if design.evalTclString(f"catch {{{command}}} ::stage_message") != "0":
        raise SystemExit(f"floorplan: {command}: {design.evalTclString('set ::stage_message')}")


tcl(f"source {flow_dir}/platform.tcl")
tcl(f"read_verilog {out_dir}/1_synth.v")
tcl(f"link_design {design_name}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) at {x:.3f} {y:.3f} {orient}")


def add_keepouts(inst, pin_side):
    """Halo round the macro, and a strip at 60% density along its pin edge for hold buffers."""
    halo = to_dbu(MACRO_HALO)
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    if pin_side == "east":
        x1 = box.xMax() + halo
        x2 = x1 + to_dbu(PIN_EDGE_WIDTH)
    else:
        x2 = box.xMin() - halo
        x1 = x2 - to_dbu(PIN_EDGE_WIDTH)
    # Soft, so that the legalizer and later hold buffers may still use it
    strip = odb.dbBlockage_create(block, x1, box.yMin(), x2, box.yMax())
    strip.setSoft()
    strip.setMaxDensity(PIN_EDGE_DENSITY)


def place_pins(names, x_low, x_high, edge):
    """Spread pins evenly on M5 tracks between two x positions on the north or south edge."""
    die = block.getDieArea()
    y = die.yMax() / dbu if edge == "north" else die.yMin() / dbu
    pitch = snap_down((x_high - x_low) / len(names), 0.048)
    if pitch < 0.096:
        raise SystemExit(f"floorplan: {len(names)} pins do not fit between {x_low:.2f} and {x_high:.2f}")
    start = x_low + (x_high - x_low - pitch * (len(names) - 1)) / 2
    for index, name in enumerate(names):
        x = snap_down(start + index * pitch, 0.048) + 0.012
        tcl(
            f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{0.024 0.192}} -force_to_die_boundary -placed_status")


def port_names(prefixes):
    """Port names grouped by prefix, in the order given, each bus from bit 0 upward."""
    def bit(name):
        return int(name[name.index("[") + 1:-1]) if "[" in name else -1
    names = []
    for prefix in prefixes:
        group = [term.getName() for term in block.getBTerms()
                 if term.getName() == prefix or term.getName().startswith(prefix + "[")]
        names += sorted(group, key=bit)
    return names


def cell_area():
    area = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return area / dbu / dbu


def macro_area():
    area = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return area / dbu / dbu


def initialize(width, height, margin_x, margin_y):
    tcl(
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{{margin_x:.3f} {margin_y:.3f} {width - margin_x:.3f} {height - margin_y:.3f}}}")
    tcl(f"source {platform}/openRoad/make_tracks.tcl")


# Swap in scan flops
scan.replace_flops(block)
scan.connect_clock_gates(block)
cells = cell_area()
macros = macro_area()
print(f"floorplan: cell area {cells:.1f} um2, macro area {macros:.1f} um2")


def floorplan_pipe():
    rings = macros_of("fakeram_256x64")
    banks = macros_of("fakeregfile_128x64")
    if len(rings) != 4 or len(banks) != 4:
        raise SystemExit(f"floorplan: expected 4 rings and 4 vote banks, found {len(rings)} and {len(banks)}")
    ring_width = rings[0].getMaster().getWidth() / dbu
    ring_height = rings[0].getMaster().getHeight() / dbu
    bank_width = banks[0].getMaster().getWidth() / dbu
    bank_height = banks[0].getMaster().getHeight() / dbu

    # Height from the ring column, width from the area at the starting utilization
    margin_x, margin_y = 0.864, 1.08
    ring_pitch = snap_up(ring_height, GRID_Y)
    core_height = snap_up(GRID_Y - margin_y + 3 * ring_pitch + ring_height + margin_y, 0.27)
    core_width = snap_up((cells + macros) / UTILIZATION / core_height, 0.432)
    width = core_width + 2 * margin_x
    height = core_height + 2 * margin_y
    initialize(width, height, margin_x, margin_y)
    print(f"floorplan: pipe die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"starting utilization {100 * (cells + macros) / (core_width * core_height):.1f}%")

    # Rings on the west edge, mirrored so that their pins face east
    for index, ring in enumerate(rings):
        place_macro(ring, margin_x, GRID_Y + index * ring_pitch, "MY")
        add_keepouts(ring, "east")

    # Vote banks on the east edge, pins facing west, spread over the height
    bank_x = snap_down(width - margin_x - bank_width, 0.432)
    bank_gap = (core_height - 4 * bank_height) / 5
    for index, bank in enumerate(banks):
        y = snap_down(margin_y + bank_gap + index * (bank_height + bank_gap), GRID_Y)
        place_macro(bank, bank_x, y, "R0")
        add_keepouts(bank, "west")

    # Descriptors on the south edge, everything else on the north edge, between the macro columns
    x_low = margin_x + ring_width + MACRO_HALO
    x_high = bank_x - MACRO_HALO
    place_pins(port_names(["desc_valid", "desc_queue", "desc_depth", "desc_length", "desc_key"]),
               x_low, x_high, "south")
    place_pins(port_names(["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_rvalid", "cfg_rdata",
                           "rst_n", "clk", "scan_en", "scan_in", "scan_out", "time_base", "floor_count",
                           "cand_grant", "cand_valid", "cand_queue", "cand_index", "cand_count",
                           "cand_tag", "cand_key"]),
               x_low, x_high, "north")


def floorplan_top():
    pipes = macros_of("ccs_pipe")
    histories = macros_of("fakeram_256x128")
    if len(pipes) != 4 or len(histories) != 2:
        raise SystemExit(f"floorplan: expected 4 pipes and 2 history macros, found {len(pipes)} and {len(histories)}")
    pipes.sort(key=lambda inst: inst.getName())
    pipe_width = pipes[0].getMaster().getWidth() / dbu
    pipe_height = pipes[0].getMaster().getHeight() / dbu
    history_width = histories[0].getMaster().getWidth() / dbu
    history_height = histories[0].getMaster().getHeight() / dbu

    # Pipe row on the south edge over a strip for the descriptor port buffers, top band above
    margin_x, margin_y = 0.864, 1.08
    strip = 4.32
    band = 40.0
    pipe_pitch = snap_up(pipe_width + PIPE_GAP, GRID_X)
    first_pipe_x = snap_up(margin_x + history_width + PIPE_GAP, GRID_X)
    width = snap_up(first_pipe_x + 3 * pipe_pitch + pipe_width + margin_x, 0.432)
    height = snap_up(strip + pipe_height + band, GRID_Y)
    initialize(width, height, margin_x, margin_y)
    print(f"floorplan: top die {width:.3f} x {height:.3f} um")

    for index, pipe in enumerate(pipes):
        place_macro(pipe, first_pipe_x + index * pipe_pitch, strip, "R0")
        halo = to_dbu(0.81)
        odb.dbBox_create(pipe, halo, halo, halo, halo)

    # History macros stacked beside pipe 0, mirrored so that their pins face east
    history_pitch = snap_up(history_height, GRID_Y)
    for index, history in enumerate(histories):
        place_macro(history, margin_x, strip + index * history_pitch, "MY")
        add_keepouts(history, "east")

    # Descriptor pins of each pipe straight under its own pins
    die_bottom = block.getDieArea().yMin() / dbu
    for index, pipe in enumerate(pipes):
        origin = pipe.getLocation()[0] / dbu
        for term in pipe.getMaster().getMTerms():
            if not term.getName().startswith("desc_"):
                continue
            box = term.getBBox()
            x = origin + (box.xMin() + box.xMax()) / 2 / dbu
            port = f"desc{index}_" + term.getName()[len("desc_"):]
            tcl(
                f"place_pin -pin_name {{{port}}} -layer M5 -location {{{x:.3f} {die_bottom:.3f}}} "
                f"-pin_size {{0.024 0.192}} -force_to_die_boundary -placed_status")

    # North edge: AXI and irq at the west, clocks, resets and time base at the centre, scan at the east
    third = width / 3
    place_pins(port_names(["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready",
                           "s_axi_wdata", "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp",
                           "s_axi_arvalid", "s_axi_arready", "s_axi_araddr", "s_axi_rvalid", "s_axi_rready",
                           "s_axi_rdata", "s_axi_rresp", "irq"]),
               margin_x, third, "north")
    place_pins(port_names(["axi_rst_n", "axi_clk", "clk", "rst_n", "time_base"]),
               third + 0.3 * third, 2 * third - 0.3 * third, "north")
    place_pins(port_names(["scan_en", "scan_in", "scan_out"]), 2 * third, width - margin_x, "north")


if design_name == "ccs_pipe":
    floorplan_pipe()
else:
    floorplan_top()

# Signal layers from M2 up to the level's top layer, kept in the database for later stages
max_layer = block.getTech().findLayer(os.environ["MAX_LAYER"])
block.setMinRoutingLayer(block.getTech().findLayer("M2").getRoutingLevel())
block.setMaxRoutingLayer(max_layer.getRoutingLevel())
print(f"floorplan: signal routing on M2 to {max_layer.getName()}")

# Remove rows under the macros and their halos
tcl(f"cut_rows -halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO}")

# Drop the row next to each pipe's halo. pdngen stops the M5 straps at the halo, so that row's outer rail
# gets no via along the pipe: with the rows at the halo, a BUFx16f on such a VSS rail read 16% of drop in r16.
if design_name == "ccs_top":
    halos = []
    for pipe in macros_of("ccs_pipe"):
        box = pipe.getBBox()
        halos.append((box.xMin(), box.yMin() - to_dbu(0.81), box.xMax(), box.yMax() + to_dbu(0.81)))
    dropped = 0
    for row in list(block.getRows()):
        box = row.getBBox()
        if any(box.xMin() < x2 and box.xMax() > x1 and (box.yMin() == y2 or box.yMax() == y1)
               for x1, y1, x2, y2 in halos):
            odb.dbRow_destroy(row)
            dropped += 1
    print(f"floorplan: {dropped} rows beside the pipes' halos dropped")

tcl(f"write_db {out_dir}/2_floorplan.odb")
print(f"floorplan: wrote {out_dir}/2_floorplan.odb")
