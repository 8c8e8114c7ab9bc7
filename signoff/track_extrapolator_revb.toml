# Sector track extrapolator sign-off, revision B
include = "signoff/track_extrapolator.limits.toml"
design = "design.json"

# The ECO changes no logic, so equivalence compares with the base's
# synthesized netlist
[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/revb/results/6_final.odb"
gds = "build/revb/results/6_final.gds"

# Everything but the candidate bus's pins stays as in the base's final layout
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["cand_valid", "cand_first", "cand_data*"]
reason = "revision B moves the candidate bus (cand_valid, cand_first, cand_data) to the east end of the north edge in descending bit order, following the link hub's revision B floorplan; every other pin keeps its shape and place"

# SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Candidate beat bits 1:0 are zero in every beat
[[allow]]
what = "constant_output"
names = ["cand_data[0]", "cand_data[1]"]
reason = "bits 1:0 of a candidate beat carry no field and are always zero (candidate beat layout in the interface specification)"

# Modes, from the base's constraints with the revision B budgets
[[mode]]
name = "func"
sdc = ["build/revb/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revb/constraints/shift.sdc"]

# Revision B port budgets
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock and reset pins
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

# Scan ports take the budgets of the other ports of their clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5

[[timing.port]]
name = "scan_ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The tester drives and strobes every pin at 40% of the shift period, the
# share that the ring ports have in the functional mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
stages = 3
modes = ["func"]
reason = "asynchronous core reset pin, released through the three-stage synchronizer core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
stages = 3
modes = ["func"]
reason = "asynchronous ring reset pin, released through the three-stage synchronizer ring_reset_sync"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring*request", "ring*ring_reset_local"]
stages = 3
reason = "the ring's request and reset state, each through a three-stage sync_cell on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["ring*acknowledge", "*reset_local"]
to = ["ring*acknowledge_synchronizer*", "ring*core_reset_synchronizer*"]
stages = 3
reason = "the core's acknowledge and reset state, each through a three-stage sync_cell on clk_ring (synthesis may share one local reset register between the core units)"

[[crossing]]
scheme = "qualified"
from = ["ring*frame_command", "ring*frame_address", "ring*frame_data"]
reason = "the request payload is held while the request is high, and the core captures it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["ring*acknowledge_status", "ring*acknowledge_data"]
reason = "the answer is held while the acknowledge is high, and the ring captures it only once the synchronized acknowledge is seen"

# Scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the chip holds scan_enable and test_mode low in functional use"

# Power
[power]
workload = "test=workload"
