# Detailed placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage detail_place $::env(RESULTS_DIR)/7_repair.odb

detailed_placement
optimize_mirroring

# Stop on any illegal cell or macro
check_placement -verbose
check_macros
check_supplies

write_stage $::env(RESULTS_DIR)/8_detail_place.odb
