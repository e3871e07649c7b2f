# Revision B function of the pipe: design and bench on the patched copy that make rev-b-rtl writes
include = "signoff/ccs_pipe.limits.toml"
name = "ccs_pipe_b"
design = "$rev_b/ccs_pipe.json"

# Folder of the patched copy
[vars]
rev_b = "build/rev_b"

[[mode]]
name = "func"
sdc = ["constraints/ccs_pipe_func.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration addresses are byte addresses of 32-bit words; the pipe registers and decodes cfg_addr[11:2]"

[[allow]]
what = "unread_input"
names = ["time_base[10]", "time_base[11]", "time_base[12]", "time_base[13]", "time_base[14]", "time_base[15]"]
reason = "every pipe copy receives the full 16-bit time base; samples keep its low 10 bits"
