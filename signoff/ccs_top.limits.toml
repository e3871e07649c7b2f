# Top level: top band and four pipe partitions
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic
cells = 32000

# The 3% static drop is shared: 1.0% inside a pipe, 2.0% in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, clk divided by two outside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.057]

# Scan shift at 100 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Descriptors from the traffic manager
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Time base
[[timing.port]]
name = "time_base*"
modes = ["func"]
input_ns = [0.0, 0.470]

# AXI4-Lite slave
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.850]

# Resets, from registers in the chip's reset controller
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.900]

# Other ports in functional mode (scan ports)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload, every queue congested, no AXI access in the window
[[goal]]
figure = "bench_intake_permille"
min = 1000

[[goal]]
figure = "bench_update_permille"
min = 1000

[[goal]]
figure = "bench_sample_drops"
max = 0

# Outline: the row of pipes at 54%, channels of at most 12 um, the history column and the top band
[[goal]]
figure = "die_area_um2"
max = 115500
