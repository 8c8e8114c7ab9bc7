# Global placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage global_place $::env(RESULTS_DIR)/4_scan_swap.odb
read_constraints
check_constraints 1
check_macros

# Take out the synthesis buffers, which were sized without wires, and
# buffer the ports; timing-driven placement buffers again where needed
remove_buffers
buffer_ports -inputs -outputs

# Place for timing at the slow corner; scan inputs are still open and are
# stitched by location afterwards
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_stage $::env(RESULTS_DIR)/5_global_place.odb
