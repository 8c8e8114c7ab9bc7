# Physical flow of the track extrapolator

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
FUNC_SDC     ?= $(FLOW_ROOT)/flow/constraints/func.sdc
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_OBJECTS := $(FLOW_BUILD)/objects
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Eight threads at most, and always eight, so that placement repeats
FLOW_CORES := 8

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_SOURCES = $(or $(VERILOG_FILES),$(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))")))

# Floorplan
export CORE_UTILIZATION  ?= 48
# The outline froze at RTL freeze with the core sized for 48%: die 263.52 x
# 131.76 um, core 254.88 x 127.44 um. Later RTL changes keep it.
export CORE_HEIGHT       ?= 127.44
export NORTH_PIN_TRACKS  ?= 8
export NORTH_BUS_GAP     ?= 9.6
export WEST_PIN_TRACKS   ?= 4
export MACRO_HALO        ?= 1.08
export MACRO_PIN_CHANNEL ?= 5.4
export PT_TABLE_GAP      ?= 2.0
export NORTH_STRIP_DEPTH ?= 5.4
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_HEIGHT NORTH_PIN_TRACKS NORTH_BUS_GAP WEST_PIN_TRACKS \
  MACRO_HALO MACRO_PIN_CHANNEL PT_TABLE_GAP NORTH_STRIP_DEPTH

# Taps and power grid
export MIN_ROW_LENGTH ?= 14
POWER_SETTINGS = MACRO_HALO MIN_ROW_LENGTH

# Global placement
export PLACE_DENSITY ?= 0.60
export PLACE_PAD     ?= 0
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY PLACE_PAD

# Scan stitching
export SCAN_STRIPE_FLOPS ?= 200
export SCAN_OUT_BUFFER   ?= BUFx2_ASAP7_75t_L
SCAN_STITCH_SETTINGS = SCAN_STRIPE_FLOPS SCAN_OUT_BUFFER

# Placement repair
export SLEW_MARGIN         ?= 20
export CAP_MARGIN          ?= 20
export TIE_SEPARATION      ?= 5
# Setup is repaired to 25 ps of slack. The clock gates of the matchers put
# their banks 10 to 20 ps behind the ungated leaves, and release 1.0 lost
# 14 ps between the tree repair and sign-off.
export SETUP_SLACK_MARGIN  ?= 25
export SETUP_REPAIR_TNS    ?= 100
export SETUP_REPAIR_PASSES ?= 5
REPAIR_SETTINGS = SLEW_MARGIN CAP_MARGIN TIE_SEPARATION SETUP_SLACK_MARGIN \
  SETUP_REPAIR_TNS SETUP_REPAIR_PASSES

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_LOGS) \
  REPORTS_DIR=$(FLOW_REPORTS) OBJECTS_DIR=$(FLOW_OBJECTS) NUM_CORES=$(FLOW_CORES) \
  SDC_FILE=$(FUNC_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_ENV = cd $(FLOW_ROOT) && env FLOW_SCRIPTS=$(FLOW_SCRIPTS) OBJECTS_DIR=$(FLOW_OBJECTS) \
  RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) FUNC_SDC=$(FUNC_SDC) \
  NUM_CORES=$(FLOW_CORES)

# Run one OpenROAD script with its log and wall time; $(1) names the step,
# $(2) the script and $(3) any further environment
define flow_openroad
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@( $(FLOW_ENV) $(3) env time -f '%e' -o $(FLOW_REPORTS)/runtime_$(1).txt \
	    openroad -no_init -exit $(2) 2>&1; echo $$? > $(FLOW_LOGS)/$(1).rc ) \
	  | tee $(FLOW_LOGS)/$(1).log | grep -E --line-buffered '^(ERROR|$(1):|\[ERROR)' ; \
	  exit $$(cat $(FLOW_LOGS)/$(1).rc)
endef

# Rewrite a stamp only when its content changes, so that make rebuilds a
# stage when its inputs differ and not when their dates do; $(1) is the
# stamp and the rest of the line gives its content
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(2) ; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-force
flow-force:

# Synthesis
$(FLOW_STAMPS)/synth.sum: flow-force
	$(call flow_stamp,$@,sha256sum $(FLOW_SOURCES); sed -e 's/#.*//' -e '/^ *$$/d' $(FLOW_CONFIG); \
	  echo 'LANES=$(LANES) $(FLOW_DONT_USE) $(FLOW_SOURCES)')

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	@echo "flow: synth"
	@rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt $(FLOW_RESULTS)/mem.json
	@mkdir -p $(FLOW_REPORTS)
	env time -f '%e' -o $(FLOW_REPORTS)/runtime_synth.txt $(FLOW_ORFS) synth vars

# Cell count by unit
$(FLOW_STAMPS)/cells.sum: $(FLOW_STAMPS)/synth.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_ROOT)/scripts/cells_by_unit.tcl)

$(FLOW_REPORTS)/cells_by_unit.txt: $(FLOW_STAMPS)/cells.sum | $(FLOW_RESULTS)/1_synth.odb
	@mkdir -p $(FLOW_REPORTS)
	cd $(FLOW_ROOT) && SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb REPORT=$@ \
	  SUMMARY=$(FLOW_REPORTS)/cells_by_unit_summary.txt \
	  openroad -no_init -exit scripts/cells_by_unit.tcl

# Own stages: $(1) stage, $(2) previous stamp, $(3) previous database,
# $(4) own database, $(5) settings that the stage reads
define flow_stage
$(FLOW_STAMPS)/$(1).sum: $(FLOW_STAMPS)/$(2).sum flow-force
	$$(call flow_stamp,$$@,cat $$<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/$(1).tcl $(FUNC_SDC); \
	  echo '$$(foreach setting,$(5),$$(setting)=$$($$(setting)))')

$(FLOW_RESULTS)/$(4): $(FLOW_STAMPS)/$(1).sum | $(FLOW_RESULTS)/$(3)
	@rm -f $$@
	$$(call flow_openroad,$(1),$(FLOW_SCRIPTS)/$(1).tcl)
endef

$(eval $(call flow_stage,floorplan,synth,1_synth.odb,2_floorplan.odb,$(FLOORPLAN_SETTINGS)))
$(eval $(call flow_stage,power,floorplan,2_floorplan.odb,3_power.odb,$(POWER_SETTINGS)))
$(eval $(call flow_stage,scan_swap,power,3_power.odb,4_scan_swap.odb,))
$(eval $(call flow_stage,global_place,scan_swap,4_scan_swap.odb,5_global_place.odb,$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call flow_stage,scan_stitch,global_place,5_global_place.odb,6_scan_stitch.odb,$(SCAN_STITCH_SETTINGS)))
$(eval $(call flow_stage,repair,scan_stitch,6_scan_stitch.odb,7_repair.odb,$(REPAIR_SETTINGS)))
$(eval $(call flow_stage,detail_place,repair,7_repair.odb,8_detail_place.odb,))

# Clock trees
export CTS_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_L
export CTS_BUFFERS          ?= BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     ?= 20
export CTS_CLUSTER_DIAMETER ?= 50
export SRAM_GATE_CELL       ?= ICGx4_ASAP7_75t_L
CTS_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SRAM_GATE_CELL
$(eval $(call flow_stage,cts,detail_place,8_detail_place.odb,9_cts.odb,$(CTS_SETTINGS)))

# Timing repair on the trees
# Register inputs lost up to 8 ps of hold between the global-route estimate
# and extraction on route-1, and SRAM inputs up to 15 ps. HOLD_UNCERTAINTY
# is the constraints' hold uncertainty, which the SRAM margin adds to.
export HOLD_SLACK_MARGIN   ?= 15
export SRAM_HOLD_MARGIN    ?= 10
export HOLD_UNCERTAINTY    ?= 8
export HOLD_BUFFER_PERCENT ?= 20
CTS_REPAIR_SETTINGS = $(REPAIR_SETTINGS) HOLD_SLACK_MARGIN SRAM_HOLD_MARGIN HOLD_UNCERTAINTY HOLD_BUFFER_PERCENT
$(eval $(call flow_stage,cts_repair,cts,9_cts.odb,10_cts_repair.odb,$(CTS_REPAIR_SETTINGS)))

# Global routing
# Global routing keeps M2 and M3 clear for pin access, where detailed
# routing met most of its violations on route-1. Judged at global route
# from route-1's clock tree: M2 demand 42% lower and M3 18% lower than with
# 0.25 on every layer, no overflow, 0.5% more wire and the same setup slack.
export ROUTING_ADJUSTMENTS ?= M2 0.65 M3 0.5 M4 0.15 M5 0.15 M6 0.15 M7 0.15
GLOBAL_ROUTE_SETTINGS = $(CTS_REPAIR_SETTINGS) ROUTING_ADJUSTMENTS
$(eval $(call flow_stage,global_route,cts_repair,10_cts_repair.odb,11_global_route.odb,$(GLOBAL_ROUTE_SETTINGS)))

# Detailed routing runs on twelve threads, always twelve, so that it repeats
ROUTE_CORES := 12
export ROUTE_ITERATIONS ?= 64
$(FLOW_STAMPS)/detail_route.sum: $(FLOW_STAMPS)/global_route.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/detail_route.tcl; \
	  echo 'ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(ROUTE_CORES)')

$(FLOW_RESULTS)/12_detail_route.odb: $(FLOW_STAMPS)/detail_route.sum | $(FLOW_RESULTS)/11_global_route.odb
	@rm -f $@
	$(call flow_openroad,detail_route,$(FLOW_SCRIPTS)/detail_route.tcl,NUM_CORES=$(ROUTE_CORES))

# Parasitics of the routed design for the repair that follows
$(FLOW_STAMPS)/extract.sum: $(FLOW_STAMPS)/detail_route.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/extract.tcl)

$(FLOW_RESULTS)/12_detail_route.spef: $(FLOW_STAMPS)/extract.sum | $(FLOW_RESULTS)/12_detail_route.odb
	@rm -f $@
	$(call flow_openroad,extract,$(FLOW_SCRIPTS)/extract.tcl)

# Repair on the routed design: slew and capacitance on the extracted wires
# with a 5% margin, the last hold misses, and setup where it is missed. Only the nets on new, resized or moved cells are routed again,
# with every other wire held as it is, on the router's thread count. Each
# pass is extracted and timed, and a hold miss left after extraction gets
# a buffer in front of its endpoint in the next pass. The stage also
# writes the parasitics of its result. The final stage reads its result,
# so every design that reaches GDS has been through it.
export ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
export ECO_PASSES      ?= 3
export ECO_SLEW_MARGIN ?= 5
export ECO_CAP_MARGIN  ?= 5
# Clock pins over this slew at the slow corner, in ps, get a buffer of
# their own near them, one for each group within the radius. The
# requirements allow 60 ps at TT, and on the routed wires the slow corner
# reads less than a tenth more than TT.
export ECO_CLOCK_SLEW     ?= 50
export ECO_CLOCK_GROUP_UM ?= 20
export ECO_CLOCK_BUFFER   ?= BUFx8_ASAP7_75t_L
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_PASSES ECO_SLEW_MARGIN ECO_CAP_MARGIN \
  ECO_CLOCK_SLEW ECO_CLOCK_GROUP_UM ECO_CLOCK_BUFFER ROUTE_ITERATIONS
$(FLOW_STAMPS)/eco.sum: $(FLOW_STAMPS)/extract.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/eco.tcl \
	  $(FLOW_SCRIPTS)/eco_route.tcl $(FUNC_SDC); \
	  echo '$(foreach setting,$(ECO_SETTINGS),$(setting)=$($(setting))) $(ROUTE_CORES)')

$(FLOW_RESULTS)/13_eco.odb: $(FLOW_STAMPS)/eco.sum | $(FLOW_RESULTS)/12_detail_route.spef
	@rm -f $@ $(FLOW_RESULTS)/13_eco.spef
	$(call flow_openroad,eco,$(FLOW_SCRIPTS)/eco.tcl,NUM_CORES=$(ROUTE_CORES))

# Fill, final database, netlist, parasitics and GDS
$(FLOW_STAMPS)/final.sum: $(FLOW_STAMPS)/eco.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/final.tcl $(FUNC_SDC))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sum | $(FLOW_RESULTS)/13_eco.odb
	@rm -f $@ $(FLOW_RESULTS)/6_final.gds
	$(call flow_openroad,final,$(FLOW_SCRIPTS)/final.tcl)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	@echo "flow: gds"
	@rm -f $@ $(FLOW_RESULTS)/6_1_merged.gds
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ORFS) do-gds > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@test -s $@

# Reports and placement picture of the placed design
$(FLOW_STAMPS)/report.sum: $(FLOW_STAMPS)/detail_place.sum flow-force
	$(call flow_stamp,$@,cat $<; sha256sum $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/picture.py)

$(FLOW_REPORTS)/placement.png: $(FLOW_STAMPS)/report.sum | $(FLOW_RESULTS)/8_detail_place.odb
	@rm -f $@
	$(call flow_openroad,report,$(FLOW_SCRIPTS)/report.tcl)
	$(FLOW_PYTHON) $(FLOW_SCRIPTS)/picture.py $(FLOW_REPORTS)/placement.tsv $@

# Floorplan and scan check; utilization is judged before placement adds
# buffers, everything else on the database named
FLOW_CHECK = $(call flow_openroad,check_floorplan,$(FLOW_ROOT)/scripts/check_floorplan.tcl,\
  CHECK_ODB=$(1) CHECK_UTILIZATION_ODB=$(FLOW_RESULTS)/4_scan_swap.odb)

.PHONY: flow-synth flow-cells flow-check flow-floorplan flow-power flow-scan-swap flow-global-place \
  flow-scan-stitch flow-repair flow-detail-place flow-cts flow-cts-repair flow-global-route flow-detail-route flow-eco flow-final flow-gds flow-report flow-ci flow-clean
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-cells: $(FLOW_REPORTS)/cells_by_unit.txt
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-power: $(FLOW_RESULTS)/3_power.odb
flow-scan-swap: $(FLOW_RESULTS)/4_scan_swap.odb
flow-global-place: $(FLOW_RESULTS)/5_global_place.odb
flow-scan-stitch: $(FLOW_RESULTS)/6_scan_stitch.odb
flow-repair: $(FLOW_RESULTS)/7_repair.odb
flow-detail-place: $(FLOW_RESULTS)/8_detail_place.odb
flow-cts: $(FLOW_RESULTS)/9_cts.odb
flow-cts-repair: $(FLOW_RESULTS)/10_cts_repair.odb
flow-global-route: $(FLOW_RESULTS)/11_global_route.odb
flow-detail-route: $(FLOW_RESULTS)/12_detail_route.odb
flow-eco: $(FLOW_RESULTS)/13_eco.odb
flow-final: $(FLOW_RESULTS)/6_final.odb
flow-gds: $(FLOW_RESULTS)/6_final.gds
flow-report: $(FLOW_REPORTS)/placement.png

flow-check: $(FLOW_RESULTS)/8_detail_place.odb
	$(call FLOW_CHECK,$(FLOW_RESULTS)/8_detail_place.odb)

# CI runs the flow through global placement and the chains, then the check
flow-ci: flow-cells $(FLOW_RESULTS)/6_scan_stitch.odb
	$(call FLOW_CHECK,$(FLOW_RESULTS)/6_scan_stitch.odb)

flow-clean:
	rm -rf $(FLOW_BUILD)

# Bad cases for the check: each must fail with its own message
FLOW_CASES := $(FLOW_ROOT)/tests/cases/floorplan
.PHONY: flow-check-cases
flow-check-cases: $(FLOW_RESULTS)/6_scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/cases
	@while read -r case expected; do \
	  echo "flow: bad case $$case"; \
	  cd $(FLOW_ROOT) && GOOD_ODB=$< BAD_CASE=$$case BAD_ODB=$(FLOW_BUILD)/cases/$$case.odb \
	    openroad -no_init -exit $(FLOW_CASES)/make_bad_case.tcl > $(FLOW_BUILD)/cases/$$case.make.log 2>&1 \
	    || { echo "flow: could not make bad case $$case"; exit 1; }; \
	  if env OBJECTS_DIR=$(FLOW_OBJECTS) CHECK_ODB=$(FLOW_BUILD)/cases/$$case.odb \
	      CHECK_UTILIZATION_ODB=$(FLOW_RESULTS)/4_scan_swap.odb \
	      openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/cases/$$case.log 2>&1; then \
	    echo "flow: FAIL: check_floorplan passed bad case $$case"; exit 1; \
	  fi; \
	  grep -F -- "$$expected" $(FLOW_BUILD)/cases/$$case.log \
	    || { echo "flow: FAIL: bad case $$case failed without '$$expected'"; exit 1; }; \
	done < $(FLOW_CASES)/cases.txt
	@echo "flow: check_floorplan failed every bad case as expected"
