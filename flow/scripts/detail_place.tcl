# Detailed placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage detail_place $::env(RESULTS_DIR)/7_repair.odb

# Legalize without mirroring, which takes nets of equal length in
# memory-address order and so need not repeat
detailed_placement

# Stop on any illegal cell or macro
check_placement -verbose
check_macros
check_supplies

write_stage $::env(RESULTS_DIR)/8_detail_place.odb
