# Mbandaka-LRC stripe updater: the specification's limits.
# Targets hold at SS 0.63 V 100 C with 5% OCV; hold is checked at FF too.
kind = "block"
kit = "asap7"

# twice the 34,200 cells that synthesis gives at four engines, since synthesis
# settings alone move the count by half
cells = 70000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
# power and static drop at the slow corner, where the targets hold
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 0.5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports at speed, if the functional constraints time them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 99.0

# outline fixed at RTL freeze: die 157.63 x 100.44 um, core 155.47 x 98.28 um
[[goal]]
figure = "die_area_um2"
max = 15833
