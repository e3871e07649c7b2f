include = "signoff/ccs_top.limits.toml"
name = "ccs_top_b"
design = "$rev_b/design.json"
patience = 4
# The chip's clock controller divides clk by two to make axi_clk, with rising edges aligned at the
# block's pins (specification, Clocks), so the two are clocks of a fixed phase and every transfer
# between them is timed as a synchronous single-period path; no synchronizer is used.
related_clocks = [["clk", "axi_clk"]]

# Revision B of the top: the patched RTL copy that make rev-b-rtl writes, its synthesis, and the layout that
# the metal-only ECO writes on revision A's routed top, judged with revision B's pipe views and GDS
[vars]
rev_b = "build/rev_b"
netlist_dir = "build/rev_b/synth_ccs_top"
layout_dir = "build/rev_b/ccs_top"
a_layout_dir = "build/ccs_top"
pipe_b_dir = "build/rev_b/ccs_pipe"

[files]
synth = "$netlist_dir/1_synth.v"
odb = "$layout_dir/6_final.odb"
gds = "$layout_dir/6_final.gds"

# Only metal and via masks change: revision A's cells, places, clock tree, pins and outline stay
[frozen]
start = "$a_layout_dir/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
reason = "revision B is a metal-only ECO on revision A's routed top, made from the spare cells beside the status register and three of the spare grid's"

# The ECO adds, removes, resizes and moves no cell. It touches 29 nets (r36's top, logic-only run): the 13
# outputs of the spare gates, the existing nets that gain their pins (the spare flop's output and the read
# bit's hold term among them) and the spare tie nets that they leave. The limit leaves 11 more for
# neighbours that the detailed router moves, the margin of the pipe's ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/ccs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccs_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "ccs_pipe"
lef = "$pipe_b_dir/views/ccs_pipe.lef"
gds = "$pipe_b_dir/6_final.gds"
lib = { slow = "$pipe_b_dir/views/ccs_pipe_slow.lib", typical = "$pipe_b_dir/views/ccs_pipe_typical.lib", fast = "$pipe_b_dir/views/ccs_pipe_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the top's own scan_out bits low"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp[0]"]
reason = "the read response is OKAY (00) or SLVERR (10) only, so its low bit is always 0"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
