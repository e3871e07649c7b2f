include = "signoff/ccs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ccs_top/1_synth.v"
odb = "build/ccs_top/6_final.odb"
gds = "build/ccs_top/6_final.gds"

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
lef = "build/ccs_pipe/abstract/ccs_pipe.lef"
gds = "build/ccs_pipe/6_final.gds"
lib = { slow = "build/ccs_pipe/abstract/ccs_pipe_slow.lib", typical = "build/ccs_pipe/abstract/ccs_pipe_typical.lib", fast = "build/ccs_pipe/abstract/ccs_pipe_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the top's own scan_out bits low"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
