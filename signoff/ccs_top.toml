include = "signoff/ccs_top.limits.toml"
design = "design.json"
patience = 4
# The chip's clock controller divides clk by two to make axi_clk, with rising edges aligned at the
# block's pins (specification, Clocks), so the two are clocks of a fixed phase and every transfer
# between them is timed as a synchronous single-period path; no synchronizer is used.
related_clocks = [["clk", "axi_clk"]]

# Folders of the netlist, the layout and the pipe's views, so that a trial layout can be judged with -D
[vars]
netlist_dir = "build/ccs_top"
layout_dir = "build/ccs_top"
pipe_dir = "build/ccs_pipe"

[files]
synth = "$netlist_dir/1_synth.v"
odb = "$layout_dir/6_final.odb"
gds = "$layout_dir/6_final.gds"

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
lef = "$pipe_dir/views/ccs_pipe.lef"
gds = "$pipe_dir/6_final.gds"
lib = { slow = "$pipe_dir/views/ccs_pipe_slow.lib", typical = "$pipe_dir/views/ccs_pipe_typical.lib", fast = "$pipe_dir/views/ccs_pipe_fast.lib" }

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
