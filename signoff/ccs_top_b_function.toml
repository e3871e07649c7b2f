# Revision B function of the top: design and bench on the patched copy that make rev-b-rtl writes
include = "signoff/ccs_top.limits.toml"
name = "ccs_top_b"
design = "$rev_b/$design_file"
patience = 4
# The chip's clock controller divides clk by two to make axi_clk, with rising edges aligned at the
# block's pins (specification, Clocks), so every transfer between them is a single-period path.
related_clocks = [["clk", "axi_clk"]]

# Folder of the patched copy, and the description in it (design_a_tests.json runs revision A's bench)
[vars]
rev_b = "build/rev_b"
design_file = "design.json"
pipe_dir = "build/ccs_pipe"

[[mode]]
name = "func"
sdc = ["constraints/ccs_top_func.sdc"]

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

[[allow]]
what = "constant_output"
names = ["s_axi_rresp[0]"]
reason = "the read response is OKAY (00) or SLVERR (10) only, so its low bit is always 0"
