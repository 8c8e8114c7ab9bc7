# Track extrapolator power over the whole workload run
#
# The base configuration measures power over the workload's traffic alone.
# This one measures it over the whole run, most of which is the ring
# loading the configuration with the core idle, so that the integrator has
# both figures. It is run with `--only power`; the base configuration holds
# every other check.
kind = "block"
kit = "asap7"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0

# Power, with the specification's 1.2 mW for each macro
[power]
workload = "test=workload"
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x64 = 1.2
