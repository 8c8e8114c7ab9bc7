# Functional mode constraints with the revision B port budgets

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Test controls
# The chip ties test_mode low outside scan test, so the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]
# The chip holds scan_enable low outside scan test, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_enable]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Stub bus at the revision B budget
# The whole functional file is repeated here, because an input delay with a
# reference pin can't be set a second time. Every other line must stay as in
# func.sdc, and check_revb_base.tcl fails where they differ.
set stub_ports [get_ports {stub_valid stub_marker stub_data*}]
set_input_delay {*}$core_edge -max 550 $stub_ports
set_input_delay {*}$core_edge -min 0 $stub_ports

# Candidate bus at the revision B budget
set cand_ports [get_ports {cand_valid cand_first cand_data*}]
set_output_delay {*}$core_edge -max 500 $cand_ports
set_output_delay {*}$core_edge -min 0 $cand_ports

# Core scan ports
set_input_delay {*}$core_edge -max 450 [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]

# Configuration ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_in_first ring_block_id*}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid ring_out_first}]
set_input_delay {*}$ring_edge -max 8000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 8000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Ring scan ports
set_input_delay {*}$ring_edge -max 8000 [get_ports scan_ring_in]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_edge -max 8000 [get_ports scan_ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_ring_out]

# Resets
# Bound the asynchronous reset pins to one core period, because they clear
# their synchronizers at once. The zero input delay only names a clock for
# the flow's check_setup; the maximum delay below is what times them.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
# Drop the hold checks of the reset pins, because each synchronizer releases
# its reset on its own clock.
set_false_path -hold -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Clock crossings
# Bound the paths between the asynchronous clocks to one core period. A
# payload is held while its request or acknowledge is high and is read two
# receiving periods after the synchronizer first samples that, so it settles
# well before use.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Drop the hold checks between the clocks, because their edges are unrelated.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
