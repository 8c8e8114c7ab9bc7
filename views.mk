# Hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Inputs of one revision; paths count from the checkout
VIEWS_REVISION   ?= base
VIEWS_ODB        ?= build/flow/results/6_final.odb
VIEWS_NETLIST    ?= build/flow/results/6_final.v
VIEWS_NETLIST_PG ?= $(basename $(VIEWS_NETLIST))_pg.v
VIEWS_GDS        ?= build/flow/results/6_final.gds
VIEWS_SDC_FUNC   ?= flow/constraints/func.sdc
VIEWS_SDC_SHIFT  ?= flow/constraints/shift.sdc
VIEWS_SPEF       ?=
VIEWS_OBJECTS    ?= build/flow/objects
VIEWS_BUILD      ?= build/views
VIEWS_THREADS    ?= 4
VIEWS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

VIEWS_CELL    := track_extrapolator
VIEWS_CORNERS := SS TT FF
views_path     = $(abspath $(if $(filter /%,$(1)),$(1),$(VIEWS_ROOT)/$(1)))

VIEWS_OUT     = $(call views_path,$(VIEWS_BUILD))/$(VIEWS_REVISION)
VIEWS_STAMPS  = $(VIEWS_OUT)/stamps
VIEWS_LOGS    = $(VIEWS_OUT)/logs
VIEWS_WORK    = $(VIEWS_OUT)/work
VIEWS_IN_ODB  = $(call views_path,$(VIEWS_ODB))
VIEWS_IN_VARS = $(call views_path,$(VIEWS_OBJECTS))/vars.tcl
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts
VIEWS_PREFIX  = $(VIEWS_OUT)/$(VIEWS_CELL)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(shell echo $(corner) | tr A-Z a-z).lib)
VIEWS_MODES   := func shift
VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(VIEWS_PREFIX)_$(mode).sdc $(VIEWS_PREFIX)_$(mode)_original.sdc)
VIEWS_FILES   = $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_LIBERTY) $(VIEWS_PREFIX).v \
  $(VIEWS_PREFIX)_pg.v $(VIEWS_PREFIX).spef $(VIEWS_SDC_FILES)

# Rewrite a stamp only when the content of its inputs changes, so that a
# view is rebuilt when its inputs differ and not when their dates do;
# $(1) is the stamp and $(2) the input files
define views_stamp
	@mkdir -p $(VIEWS_STAMPS)
	@for file in $(2); do \
	  test -s $$file || { echo "views: FAIL: $$file is missing or empty"; exit 1; }; done
	@for file in $(2); do sha256sum < $$file; done > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Copy a file whole, under a temporary name first; $(1) source, $(2) view
define views_copy
	@echo "views: $(notdir $(2))"
	@cp $(1) $(2).part && mv $(2).part $(2)
endef

# Run one OpenROAD script with its log and wall time; $(1) names the run,
# $(2) the script and $(3) its environment
define views_openroad
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1)"
	@( cd $(VIEWS_ROOT) && env OBJECTS_DIR=$(call views_path,$(VIEWS_OBJECTS)) CHECK_OUT=$(VIEWS_WORK) $(3) \
	    env time -f '%e s, %M kB' -o $(VIEWS_LOGS)/$(1).time \
	    openroad -no_init -exit $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; \
	  echo $$? > $(VIEWS_LOGS)/$(1).rc ); \
	  grep -E '^[a-z_]+: ' $(VIEWS_LOGS)/$(1).log | grep -v ': reading' ; \
	  echo "views: $(1) took $$(tail -n 1 $(VIEWS_LOGS)/$(1).time 2>/dev/null)"; \
	  exit $$(cat $(VIEWS_LOGS)/$(1).rc)
endef

.PHONY: views views-revb views-force check-views check-views-cases
views-force:

# Stamps
$(VIEWS_STAMPS)/odb.sum: views-force
	$(call views_stamp,$@,$(VIEWS_IN_ODB))

$(VIEWS_STAMPS)/gds.sum: views-force
	$(call views_stamp,$@,$(call views_path,$(VIEWS_GDS)))

$(VIEWS_STAMPS)/netlist.sum: views-force
	$(call views_stamp,$@,$(call views_path,$(VIEWS_NETLIST)) $(call views_path,$(VIEWS_NETLIST_PG)))

$(VIEWS_STAMPS)/sdc_func.sum: views-force
	$(call views_stamp,$@,$(call views_path,$(VIEWS_SDC_FUNC)))

$(VIEWS_STAMPS)/sdc_shift.sum: views-force
	$(call views_stamp,$@,$(call views_path,$(VIEWS_SDC_SHIFT)))

$(VIEWS_STAMPS)/lef.sum: $(VIEWS_STAMPS)/odb.sum views-force
	$(call views_stamp,$@,$< $(VIEWS_SCRIPTS)/write_abstract.tcl)

# A given SPEF is copied; otherwise the database is extracted
ifneq ($(strip $(VIEWS_SPEF)),)
$(VIEWS_STAMPS)/spef.sum: views-force
	$(call views_stamp,$@,$(call views_path,$(VIEWS_SPEF)))
else
$(VIEWS_STAMPS)/spef.sum: $(VIEWS_STAMPS)/odb.sum views-force
	$(call views_stamp,$@,$< $(VIEWS_IN_VARS) $(VIEWS_SCRIPTS)/extract_final.tcl $(VIEWS_SCRIPTS)/timing_corner.tcl)
endif

$(VIEWS_STAMPS)/liberty.sum: $(VIEWS_STAMPS)/odb.sum $(VIEWS_STAMPS)/spef.sum $(VIEWS_STAMPS)/sdc_func.sum views-force
	$(call views_stamp,$@,$(VIEWS_STAMPS)/odb.sum $(VIEWS_STAMPS)/spef.sum $(VIEWS_STAMPS)/sdc_func.sum \
	  $(VIEWS_IN_VARS) $(VIEWS_SCRIPTS)/write_timing_view.tcl $(VIEWS_SCRIPTS)/timing_corner.tcl)

# Layout
$(VIEWS_PREFIX).gds: $(VIEWS_STAMPS)/gds.sum
	$(call views_copy,$(call views_path,$(VIEWS_GDS)),$@)

$(VIEWS_PREFIX).lef: $(VIEWS_STAMPS)/lef.sum
	@rm -f $@
	$(call views_openroad,abstract,$(VIEWS_SCRIPTS)/write_abstract.tcl,VIEWS_ODB=$(VIEWS_IN_ODB) VIEWS_LEF=$@)

# Netlists
$(VIEWS_PREFIX).v: $(VIEWS_STAMPS)/netlist.sum
	$(call views_copy,$(call views_path,$(VIEWS_NETLIST)),$@)

$(VIEWS_PREFIX)_pg.v: $(VIEWS_STAMPS)/netlist.sum
	$(call views_copy,$(call views_path,$(VIEWS_NETLIST_PG)),$@)

# Constraints by mode
# The mode's SDC takes its port budgets from the sign-off helper's
# at_mean_arrival, which a chip integrator does not have. It is read on the
# routed layout at one corner and written back with the reference registers
# resolved, and the written file is delivered only when a session without
# the helper times it to the same worst setup and hold slack. The original
# is delivered beside it.
VIEWS_SDC_CORNER := SS

define views_sdc
$(VIEWS_STAMPS)/sdc_$(1)_write.sum: $(VIEWS_STAMPS)/odb.sum $(VIEWS_STAMPS)/spef.sum $(VIEWS_STAMPS)/sdc_$(1).sum \
  views-force
	$$(call views_stamp,$$@,$(VIEWS_STAMPS)/odb.sum $(VIEWS_STAMPS)/spef.sum $(VIEWS_STAMPS)/sdc_$(1).sum \
	  $(VIEWS_IN_VARS) $(VIEWS_SCRIPTS)/write_mode_sdc.tcl $(VIEWS_SCRIPTS)/timing_corner.tcl)

$(VIEWS_WORK)/$(1)_resolved.sdc: $(VIEWS_STAMPS)/sdc_$(1)_write.sum $(VIEWS_PREFIX).spef
	@rm -f $$@ $(VIEWS_WORK)/$(1).slack
	$$(call views_openroad,sdc_write_$(1),$(VIEWS_SCRIPTS)/write_mode_sdc.tcl,VIEWS_ODB=$(VIEWS_IN_ODB) \
	  VIEWS_SPEF=$(VIEWS_PREFIX).spef VIEWS_SDC=$(call views_path,$(2)) VIEWS_MODE=$(1) \
	  VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SDC_OUT=$$@ VIEWS_SLACK=$(VIEWS_WORK)/$(1).slack \
	  VIEWS_THREADS=$(VIEWS_THREADS))

$(VIEWS_STAMPS)/sdc_$(1)_compare.sum: $(VIEWS_WORK)/$(1)_resolved.sdc views-force
	$$(call views_stamp,$$@,$(VIEWS_WORK)/$(1)_resolved.sdc $(VIEWS_WORK)/$(1).slack $(VIEWS_STAMPS)/odb.sum \
	  $(VIEWS_STAMPS)/spef.sum $(VIEWS_IN_VARS) $(VIEWS_SCRIPTS)/compare_mode_sdc.tcl $(VIEWS_SCRIPTS)/timing_corner.tcl)

$(VIEWS_PREFIX)_$(1).sdc: $(VIEWS_STAMPS)/sdc_$(1)_compare.sum
	@rm -f $$@
	$$(call views_openroad,sdc_compare_$(1),$(VIEWS_SCRIPTS)/compare_mode_sdc.tcl,VIEWS_ODB=$(VIEWS_IN_ODB) \
	  VIEWS_SPEF=$(VIEWS_PREFIX).spef VIEWS_SDC=$(VIEWS_WORK)/$(1)_resolved.sdc \
	  VIEWS_SLACK=$(VIEWS_WORK)/$(1).slack VIEWS_THREADS=$(VIEWS_THREADS))
	$$(call views_copy,$(VIEWS_WORK)/$(1)_resolved.sdc,$$@)

$(VIEWS_PREFIX)_$(1)_original.sdc: $(VIEWS_STAMPS)/sdc_$(1).sum
	$$(call views_copy,$(call views_path,$(2)),$$@)
endef
$(eval $(call views_sdc,func,$(VIEWS_SDC_FUNC)))
$(eval $(call views_sdc,shift,$(VIEWS_SDC_SHIFT)))

# Parasitics
# The kit's extraction rules hold a single corner, so one SPEF serves SS,
# TT and FF alike.
ifneq ($(strip $(VIEWS_SPEF)),)
$(VIEWS_PREFIX).spef: $(VIEWS_STAMPS)/spef.sum
	$(call views_copy,$(call views_path,$(VIEWS_SPEF)),$@)
else
$(VIEWS_PREFIX).spef: $(VIEWS_STAMPS)/spef.sum
	@rm -f $@
	$(call views_openroad,extract,$(VIEWS_SCRIPTS)/extract_final.tcl,CHECK_ODB=$(VIEWS_IN_ODB) CHECK_SPEF=$@)
	@test -s $@ || { echo "views: FAIL: no parasitics written; is $(VIEWS_IN_ODB) routed?"; rm -f $@; exit 1; }
endif

# Timing models, one session per corner, from the functional constraints
# without their driving cell
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_STAMPS)/sdc_func.sum
	@mkdir -p $(VIEWS_WORK)
	@grep -v -E '^[[:space:]]*set_driving_cell' $(call views_path,$(VIEWS_SDC_FUNC)) > $@.part
	@mv $@.part $@

define views_liberty
$(VIEWS_PREFIX)_$(shell echo $(1) | tr A-Z a-z).lib: $(VIEWS_STAMPS)/liberty.sum $(VIEWS_WORK)/func_model.sdc \
  $(VIEWS_PREFIX).spef
	@rm -f $$@
	$$(call views_openroad,liberty_$(1),$(VIEWS_SCRIPTS)/write_timing_view.tcl,VIEWS_ODB=$(VIEWS_IN_ODB) \
	  VIEWS_SPEF=$(VIEWS_PREFIX).spef VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_CORNER=$(1) \
	  VIEWS_LIBERTY=$$@ VIEWS_THREADS=$(VIEWS_THREADS))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# Every view of the revision, then the check of their consistency
views: $(VIEWS_FILES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views
	@echo "views: $(VIEWS_REVISION) views in $(VIEWS_OUT)"

# Revision B, from its own database, netlist, GDS and constraints
REVB_ODB       ?= build/revb/results/6_final.odb
REVB_NETLIST   ?= build/revb/results/6_final.v
REVB_GDS       ?= build/revb/results/6_final.gds
REVB_SDC_FUNC  ?= build/revb/constraints/func.sdc
REVB_SDC_SHIFT ?= flow/constraints/shift.sdc
REVB_SPEF      ?=

views-revb:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_REVISION=revb \
	  VIEWS_ODB=$(REVB_ODB) VIEWS_NETLIST=$(REVB_NETLIST) VIEWS_GDS=$(REVB_GDS) \
	  VIEWS_SDC_FUNC=$(REVB_SDC_FUNC) VIEWS_SDC_SHIFT=$(REVB_SDC_SHIFT) VIEWS_SPEF=$(REVB_SPEF)

# Consistency of the views with each other and with the die, which was
# frozen at RTL freeze (width and height in um)
VIEWS_DIE_UM ?= 263.52 131.76
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_views.py --cell $(VIEWS_CELL) --die $(VIEWS_DIE_UM)

check-views:
	@mkdir -p $(VIEWS_LOGS)
	@( cd $(VIEWS_ROOT) && $(VIEWS_CHECK) $(VIEWS_OUT) 2>&1; echo $$? > $(VIEWS_LOGS)/check_views.rc ) \
	  | tee $(VIEWS_LOGS)/check_views.log; exit $$(cat $(VIEWS_LOGS)/check_views.rc)

# Bad cases: each derived view folder must fail the check with its message,
# and each functional SDC damaged as sdc_cases.txt lists must fail the
# timing comparison with its message
VIEWS_CASES     := $(VIEWS_ROOT)/tests/cases/views
VIEWS_CASES_OUT  = $(call views_path,$(VIEWS_BUILD))/cases/$(VIEWS_REVISION)
VIEWS_COMPARE    = env OBJECTS_DIR=$(call views_path,$(VIEWS_OBJECTS)) CHECK_OUT=$(VIEWS_WORK) \
  VIEWS_ODB=$(VIEWS_IN_ODB) VIEWS_SPEF=$(VIEWS_PREFIX).spef VIEWS_SLACK=$(VIEWS_WORK)/func.slack \
  VIEWS_THREADS=$(VIEWS_THREADS) openroad -no_init -exit $(VIEWS_SCRIPTS)/compare_mode_sdc.tcl
check-views-cases:
	@mkdir -p $(VIEWS_CASES_OUT)
	@cd $(VIEWS_ROOT) && failed=0; while read -r case expected; do \
	  bad=$(VIEWS_CASES_OUT)/$$case; \
	  echo "check-views-cases: $$case"; \
	  if ! $(VIEWS_PYTHON) $(VIEWS_CASES)/make_bad_case.py $$case $(VIEWS_OUT) $$bad > $$bad.make.log 2>&1; then \
	    echo "check-views-cases: FAIL: could not make $$case (see $$bad.make.log)"; failed=1; continue; \
	  fi; \
	  if $(VIEWS_CHECK) $$bad > $$bad.log 2>&1; then \
	    echo "check-views-cases: FAIL: check_views passed $$case"; failed=1; continue; \
	  fi; \
	  grep -F -- "$$expected" $$bad.log \
	    || { echo "check-views-cases: FAIL: $$case failed without '$$expected' (see $$bad.log)"; failed=1; }; \
	done < $(VIEWS_CASES)/cases.txt; \
	while read -r case expected; do \
	  bad=$(VIEWS_CASES_OUT)/$$case; \
	  echo "check-views-cases: $$case, timing comparison"; \
	  if ! $(VIEWS_PYTHON) $(VIEWS_CASES)/make_bad_case.py $$case $(VIEWS_OUT) $$bad > $$bad.make.log 2>&1; then \
	    echo "check-views-cases: FAIL: could not make $$case (see $$bad.make.log)"; failed=1; continue; \
	  fi; \
	  if VIEWS_SDC=$$bad/$(VIEWS_CELL)_func.sdc $(VIEWS_COMPARE) < /dev/null > $$bad.compare.log 2>&1; then \
	    echo "check-views-cases: FAIL: compare_mode_sdc passed $$case"; failed=1; continue; \
	  fi; \
	  grep -F -- "$$expected" $$bad.compare.log \
	    || { echo "check-views-cases: FAIL: $$case failed without '$$expected' (see $$bad.compare.log)"; failed=1; }; \
	done < $(VIEWS_CASES)/sdc_cases.txt; \
	if [ $$failed != 0 ]; then echo "check-views-cases: FAIL"; exit 1; fi; \
	echo "check-views-cases: PASS, every bad case failed with its message"
