# Revision B: the I/O ECO on the base's final routed database

REVB_ECO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REVB_ROOT     := $(abspath $(REVB_ECO)/..)
REVB_SCRIPTS  := $(REVB_ROOT)/flow/scripts
REVB_BUILD    ?= build/revb
BASE_ODB      ?= build/flow/results/6_final.odb
BASE_SPEF     ?= $(basename $(BASE_ODB)).spef
BASE_OBJECTS  ?= $(abspath $(dir $(BASE_ODB))../objects)
REVB_DIR       = $(abspath $(REVB_BUILD))
REVB_OBJECTS   = $(REVB_DIR)/objects
REVB_RESULTS   = $(REVB_DIR)/results
REVB_SDC_DIR   = $(REVB_DIR)/constraints
REVB_REPORTS   = $(REVB_DIR)/reports
REVB_LOGS      = $(REVB_DIR)/logs

# Four threads, always four, so that the ECO's routing repeats
REVB_CORES := 4

# Drive strength of the inverters that feed the moved candidate wires
export REVB_WIRE_DRIVE ?= 3

# Constraints: the base's, with the revision B budgets patched into a copy
# of the functional mode
$(REVB_SDC_DIR)/func.sdc: $(REVB_ROOT)/flow/constraints/func.sdc $(REVB_ECO)/revb.sdc.patch
	@mkdir -p $(@D)
	cd $(REVB_ROOT) && patch -p1 -s -o - flow/constraints/func.sdc < $(REVB_ECO)/revb.sdc.patch > $@.new
	@mv $@.new $@

$(REVB_SDC_DIR)/shift.sdc: $(REVB_ROOT)/flow/constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Redo the ECO when the content of its inputs changes, not their dates
REVB_STAMPS = $(REVB_DIR)/stamps
.PHONY: revb-force
revb-force:

$(REVB_STAMPS)/revb.sum: revb-force $(REVB_SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	@{ sha256sum $(abspath $(BASE_ODB)) $(abspath $(BASE_SPEF)) $(BASE_OBJECTS)/vars.tcl \
	    $(REVB_SDC_DIR)/func.sdc $(REVB_ECO)/revb.tcl $(REVB_SCRIPTS)/common.tcl \
	    $(REVB_SCRIPTS)/eco_route.tcl | cut -d ' ' -f 1; \
	  echo 'REVB_WIRE_DRIVE=$(REVB_WIRE_DRIVE) $(REVB_CORES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The ECO works on a copy of the base's final database, with the settings
# that the base was built with
$(REVB_RESULTS)/6_final.odb: $(REVB_STAMPS)/revb.sum
	@mkdir -p $(REVB_RESULTS) $(REVB_OBJECTS)
	cp $(abspath $(BASE_ODB)) $(REVB_RESULTS)/revb_start.odb
	cp $(BASE_OBJECTS)/vars.tcl $(REVB_OBJECTS)/vars.tcl
	@rm -f $@ $(REVB_RESULTS)/6_final.gds
	@mkdir -p $(REVB_REPORTS) $(REVB_LOGS)
	@echo "revb: ECO on $(abspath $(BASE_ODB))"
	@( cd $(REVB_ROOT) && env FLOW_SCRIPTS=$(REVB_SCRIPTS) OBJECTS_DIR=$(REVB_OBJECTS) \
	    RESULTS_DIR=$(REVB_RESULTS) REPORTS_DIR=$(REVB_REPORTS) FUNC_SDC=$(REVB_SDC_DIR)/func.sdc \
	    NUM_CORES=$(REVB_CORES) \
	    REVB_START_ODB=$(REVB_RESULTS)/revb_start.odb REVB_START_SPEF=$(abspath $(BASE_SPEF)) \
	    REVB_RECORD=$(REVB_RESULTS)/revb_touched.csv \
	    env time -f '%e' -o $(REVB_REPORTS)/runtime_revb.txt openroad -no_init -exit $(REVB_ECO)/revb.tcl 2>&1; \
	    echo $$? > $(REVB_LOGS)/revb.rc ) | tee $(REVB_LOGS)/revb.log | grep -E --line-buffered '^(ERROR|revb:|\[ERROR)'; \
	  exit $$(cat $(REVB_LOGS)/revb.rc)

# GDS: the flow's merge, on the revision B results and a layer file of its own
$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	@echo "revb: gds"
	@rm -f $@ $(REVB_RESULTS)/6_1_merged.gds
	@mkdir -p $(REVB_LOGS)
	$(FLOW_ORFS) RESULTS_DIR=$(REVB_RESULTS) LOG_DIR=$(REVB_LOGS) REPORTS_DIR=$(REVB_REPORTS) \
	  OBJECTS_DIR=$(REVB_OBJECTS) do-gds > $(REVB_LOGS)/gds.log 2>&1 || { tail -20 $(REVB_LOGS)/gds.log; exit 1; }
	@test -s $@

# The record of touched instances is committed
$(REVB_ECO)/revb_touched.csv: $(REVB_RESULTS)/6_final.odb
	cp $(REVB_RESULTS)/revb_touched.csv $@

.PHONY: revb revb-clean
revb: $(REVB_RESULTS)/6_final.gds $(REVB_SDC_DIR)/shift.sdc $(REVB_ECO)/revb_touched.csv

revb-clean:
	rm -rf $(REVB_DIR)
