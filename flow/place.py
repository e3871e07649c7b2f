# Detailed placement
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares

out_dir = os.environ["OUT_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/4_gplace.odb")


def tcl(command):
    """Run a tool command and stop the stage when it fails."""
    if design.evalTclString(f"catch {{{command}}} ::stage_message") != "0":
        raise SystemExit(f"place: {command}: {design.evalTclString('set ::stage_message')}")


def check_supplies(block):
    """Every supply pin is on VDD or VSS, since check_power_grid sees only the grid's shapes."""
    loose = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
                loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    if loose:
        raise SystemExit(f"place: {len(loose)} supply pins unconnected, first {loose[:5]}")
    print("place: every supply pin is connected")

tcl(f"source {flow_dir}/platform.tcl")
tcl(f"read_constraints {os.environ['SDC_FILE']}")
tcl("check_constraints")

# Free scan_en while repairing, so that its fanout is buffered like any other net.
# The functional case analysis is set again for the timing report.
tcl("unset_case_analysis [get_ports scan_en]")

# Add spares, with ECO gates beside the revision B logic
# Spare flops take the clock of the nearest register on a port's own net at both levels. On a gated leaf a
# spare's next state follows the gate's enable and its own state, and equivalence left one such flop of r28's
# top undecided (spare_grid84_flop, under gate _14146_). Sinks below the top's band now leave its tree and are
# fed by strip (flow/cts.tcl), so the far hook-up of r17 (718 ps of insertion) no longer arises.
if os.environ["DESIGN"] == "ccs_pipe":
    anchors = [("v4", ["*vote_replace", "*vote_stale"], 9, 0)]
else:
    anchors = [("status", ["irq", "irq_reg", "*epoch_done*_reg", "*irq_enable*_reg"], 4, 4)]
ungated_first = True
added = spares.add_spares(design.getBlock(), anchors, ungated_first)
tcl("global_connect")
spares.freeze(added)

# Buffer the ports, then repair slew, capacitance and fanout, with the spares in, so that scan_en is
# buffered to the spare flops' SE pins too (r19: 32 of them at 617 ps behind one BUFx24)
tcl("estimate_parasitics -placement")
tcl("buffer_ports -inputs -outputs")
tcl("repair_design")
tcl("global_connect")

# Legalize
tcl("detailed_placement")
tcl("optimize_mirroring")
tcl("check_placement -verbose")

# Stop on a supply that does not reach the grid
tcl("check_power_grid -net VDD")
tcl("check_power_grid -net VSS")
check_supplies(design.getBlock())

tcl("set_case_analysis 0 [get_ports scan_en]")
tcl(f"source {flow_dir}/report.tcl")
tcl(f"write_db {out_dir}/5_place.odb")
tcl(f"write_def {out_dir}/5_place.def")
