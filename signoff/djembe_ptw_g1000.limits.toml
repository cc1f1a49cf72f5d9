# Djembe-PTW speed grade 1000 MHz, from the specification's targets
# Same block, outline and pins as the 900 MHz grade. Port budgets keep their
# share of the period, rounded up to the next ps. Macro power for IR scales
# with the clock from the 900 MHz figures.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.667
macro_mw.fakeram7_64x256 = 3.334

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]

[[timing.port]]
name = "inv_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.549]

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

# Outline of the 900 MHz grade: die 258.93 x 172.80 um, 3:2
[[goal]]
figure = "die_area_um2"
min = 44740.0
max = 44746.0
