include = "signoff/ccs_pipe.limits.toml"
design = "designs/ccs_pipe.json"

[files]
synth = "build/ccs_pipe/1_synth.v"
odb = "build/ccs_pipe/6_final.odb"
gds = "build/ccs_pipe/6_final.gds"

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
names = ["time_base[10]", "time_base[11]", "time_base[12]", "time_base[13]", "time_base[14]", "time_base[15]"]
reason = "every pipe copy receives the full 16-bit time base; samples keep its low 10 bits"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
