# Taps and power grid

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage power $::env(RESULTS_DIR)/2_floorplan.odb

# Cut the rows around the macros by their halo, drop the short pieces
# that would hold cells far from a tap, and tap what is left
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MIN_ROW_LENGTH)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, fine straps on M5 and M6 that
# also cross every SRAM, and a coarse M7 to M9 mesh whose M8 and M9 straps
# are the block's supply pins. M5 at 2.7 um and M7 at 10.8 um halve the
# static drop of the 5.4 and 21.6 um pitches, to about 16 mV at the slow
# corner with the placed cells' estimated power.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which the DRC deck
# flags (V6 cuts need 45 nm, V8 arrays fail the GDS wire check).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each SRAM's M4 supply bars to the M5 straps above it
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out and the grid checker needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Check that every supply pin reaches the grid
check_supplies
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    stage_error "power grid $net: $message"
  }
}

write_stage $::env(RESULTS_DIR)/3_power.odb
