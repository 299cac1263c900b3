# Upstream grant scheduler: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.120

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "gnt*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "burst*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Ports without a stated budget, and the test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x34 = 4.0
macro_mw.fakeram7_64x256 = 4.0

[[goal]]
figure = "bench_grant_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 10

# Outline fixed at RTL freeze: a bounding box of 298.08 um by 186.30 um
# (55,532.3 um2) around the L-shaped die. It never grows.
[[goal]]
figure = "die_area_um2"
max = 55533
