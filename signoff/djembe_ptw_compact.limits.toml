# Djembe-PTW compact derivative limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 3.0

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface, in both modes
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "inv_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "evt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# Scan ports, on the clock of the chain that they serve
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and hit latency, from the workload run
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 5

# Outline of the compact derivative: die 237.438 x 158.22 um, 3:2, 55% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37564.0
max = 37571.0
