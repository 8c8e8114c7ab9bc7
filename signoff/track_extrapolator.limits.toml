# Sector track extrapolator: the specification's limits
kind = "block"
kit = "asap7"

# The specification estimates about 50,000 cells. Trial synthesis at seven
# lanes, the smallest legal count, gave about 80,000, which is the corrected
# planned size; this setting stays at twice the specification's estimate.
cells = 100000

[limits]
ir_drop_pct = 3

[timing]

# Core clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock, functional mode, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stub bus from the link hub
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Candidate bus to the link hub
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Configuration ring, on the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x64 = 1.2
# Power at full load: the workload run's traffic alone, from the bench's
# figure for the first crossing's start to that for the last one's drain
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[routing]
top_layer = "M7"

# Latency from a crossing's first stub beat to its last candidate beat
[[goal]]
figure = "bench_latency_cycles"
max = 68

# Throughput: one candidate frame every 25 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_crossing"
max = 25

# Outline, fixed at RTL freeze: die 263.52 x 131.76 um, 2:1 with the long
# edge north, from 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 34721
max = 34722

# Power at full load, over the workload's traffic, with 1.2 mW for each macro
[[goal]]
figure = "power_mw"
max = 68
