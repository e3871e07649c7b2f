# Pipe partition, hardened once and placed four times
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells, since synthesis settings alone move the count by half
cells = 44000

# The 3% static drop is shared: 1.0% inside the pipe, 2.0% in the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

# Outline at the 54% starting utilization: 113.2 x 176.0 um from the synthesized cells and the eight macros
[[goal]]
figure = "die_area_um2"
max = 20000
