include = "signoff/ccs_pipe.limits.toml"
name = "ccs_pipe_b"
design = "$rev_b/ccs_pipe.json"

# Revision B of the pipe: the patched RTL copy that make rev-b-rtl writes, its synthesis, and the layout that
# the metal-only ECO writes on revision A's routed pipe
[vars]
rev_b = "build/rev_b"
netlist_dir = "build/rev_b/synth_ccs_pipe"
layout_dir = "build/rev_b/ccs_pipe"
a_layout_dir = "build/ccs_pipe"

[files]
synth = "$netlist_dir/1_synth.v"
odb = "$layout_dir/6_final.odb"
gds = "$layout_dir/6_final.gds"

# Only metal and via masks change: revision A's cells, places, clock tree, pins and outline stay
[frozen]
start = "$a_layout_dir/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
reason = "revision B is a metal-only ECO on revision A's routed pipe, made from spare cells"

# The ECO adds, removes, resizes and moves no cell, and reroutes only the nets of the two spare gates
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
max = 20

# Port budgets of the pipe, derived in the specification from the top's
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ccs_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccs_pipe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration addresses are byte addresses of 32-bit words; the pipe registers and decodes cfg_addr[11:2]"

[[allow]]
what = "unread_input"
names = ["time_base[10]", "time_base[11]", "time_base[12]", "time_base[13]", "time_base[14]", "time_base[15]"]
reason = "every pipe copy receives the full 16-bit time base; samples keep its low 10 bits"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
