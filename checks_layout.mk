# Own layout and timing checks on the final database

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FINAL_ODB      ?= build/flow/results/6_final.odb
FINAL_SPEF     ?=
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_OBJECTS ?= $(CHECKS_ROOT)/build/flow/objects
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_CASES   := $(CHECKS_ROOT)/tests/cases
CHECKS_SDC     := $(CHECKS_ROOT)/flow/constraints
CHECKS_ODB      = $(abspath $(FINAL_ODB))
CHECKS_LOGS     = $(CHECKS_BUILD)/logs

# Outline frozen at RTL freeze, width and height in um
FROZEN_DIE_UM  := 263.52 131.76
FROZEN_CORE_UM := 254.88 127.44

# The floorplan check judges utilization on the database before placement
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_ROOT)/build/flow/results/4_scan_swap.odb

CHECKS_ENV = cd $(CHECKS_ROOT) && env OBJECTS_DIR=$(CHECKS_OBJECTS) \
  FROZEN_DIE_UM="$(FROZEN_DIE_UM)" FROZEN_CORE_UM="$(FROZEN_CORE_UM)" \
  CHECK_UTILIZATION_ODB=$(CHECKS_FLOORPLAN_ODB)

# Run one check script with its log, exit code and wall time; $(1) names
# the run, $(2) the script, $(3) the database and $(4) adds environment.
# Only the lines that name the check reach the terminal.
define checks_run
( $(CHECKS_ENV) CHECK_ODB=$(3) $(4) env time -f '%e s' -o $(CHECKS_LOGS)/$(1).time \
    openroad -no_init -exit $(CHECKS_SCRIPTS)/$(2).tcl > $(CHECKS_LOGS)/$(1).log 2>&1; \
  echo $$? > $(CHECKS_LOGS)/$(1).rc; \
  grep -E '^$(2): ' $(CHECKS_LOGS)/$(1).log; \
  echo "$(1): exit $$(cat $(CHECKS_LOGS)/$(1).rc) after $$(tail -n 1 $(CHECKS_LOGS)/$(1).time)" )
endef

# Fail when a run named in $(1) failed; $(2) names the target
define checks_verdict
@failed=""; for name in $(1); do \
  test "$$(cat $(CHECKS_LOGS)/$$name.rc 2>/dev/null)" = 0 || failed="$$failed $$name"; done; \
  if [ -n "$$failed" ]; then echo "$(2): FAIL:$$failed"; exit 1; fi; echo "$(2): PASS"
endef

.PHONY: check-layout check-clocks check-revb-base check-layout-cases

# Outline and utilization, Vt mix, and the floorplan check on the final
# database for the pins (it also holds macros, keep-outs and chains)
check-layout:
	@mkdir -p $(CHECKS_LOGS)
	@$(call checks_run,outline,check_outline,$(CHECKS_ODB),)
	@$(call checks_run,vt_mix,check_vt_mix,$(CHECKS_ODB),)
	@$(call checks_run,floorplan_final,check_floorplan,$(CHECKS_ODB),)
	$(call checks_verdict,outline vt_mix floorplan_final,check-layout)

# Extract a routed database once for every timing session, unless a SPEF
# is given. On an unrouted database no SPEF is written, and the sessions
# estimate parasitics from placement.
CHECKS_EXTRACTED = $(CHECKS_BUILD)/parasitics/$(basename $(notdir $(FINAL_ODB))).spef
CHECKS_SPEF = $(if $(FINAL_SPEF),$(abspath $(FINAL_SPEF)),$(CHECKS_EXTRACTED))
CHECKS_PARASITICS = $(if $(FINAL_SPEF),,$(CHECKS_EXTRACTED).done)

$(CHECKS_BUILD)/parasitics/%.spef.done: $(CHECKS_ODB)
	@mkdir -p $(CHECKS_LOGS) $(dir $@)
	@rm -f $@
	@$(call checks_run,extract_final,extract_final,$(CHECKS_ODB),CHECK_SPEF=$(CHECKS_EXTRACTED))
	@test "$$(cat $(CHECKS_LOGS)/extract_final.rc)" = 0
	@touch $@

CHECKS_TIMING_ENV = CHECK_OUT=$(CHECKS_BUILD)/timing CHECK_SPEF=$$(test -f $(CHECKS_SPEF) && echo $(CHECKS_SPEF))

# Skew and insertion delay, one session for each mode and corner, two at a time
CLOCK_RUNS := $(foreach corner,SS TT FF,clocks_func_$(corner) clocks_shift_$(corner))
check-clocks: $(CHECKS_PARASITICS)
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_BUILD)/timing
	@for corner in SS TT FF; do \
	  $(call checks_run,clocks_func_$$corner,check_clocks,$(CHECKS_ODB),$(CHECKS_TIMING_ENV) \
	    CHECK_CORNER=$$corner CHECK_MODE=func CHECK_SDC=$(CHECKS_SDC)/func.sdc) & \
	  $(call checks_run,clocks_shift_$$corner,check_clocks,$(CHECKS_ODB),$(CHECKS_TIMING_ENV) \
	    CHECK_CORNER=$$corner CHECK_MODE=shift CHECK_SDC=$(CHECKS_SDC)/shift.sdc) & \
	  wait; \
	done
	@for mode in func shift; do for corner in SS TT FF; do \
	  tail -n +2 $(CHECKS_BUILD)/timing/clocks_$${mode}_$$corner.txt 2>/dev/null; done; done \
	  > $(CHECKS_BUILD)/clocks.txt
	$(call checks_verdict,$(CLOCK_RUNS),check-clocks)
	@echo "check-clocks: table in $(CHECKS_BUILD)/clocks.txt"

# The base layout at the revision B budgets: setup at SS, hold at FF
REVB_ENV = CHECK_SDC=$(CHECKS_SDC)/revb_budgets.sdc CHECK_BASE_SDC=$(CHECKS_SDC)/func.sdc
check-revb-base: $(CHECKS_PARASITICS)
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_BUILD)/timing
	@$(call checks_run,revb_base_SS,check_revb_base,$(CHECKS_ODB),$(CHECKS_TIMING_ENV) $(REVB_ENV) CHECK_CORNER=SS) & \
	$(call checks_run,revb_base_FF,check_revb_base,$(CHECKS_ODB),$(CHECKS_TIMING_ENV) $(REVB_ENV) CHECK_CORNER=FF) & \
	wait
	$(call checks_verdict,revb_base_SS revb_base_FF,check-revb-base)

# Bad cases, each derived from the final database, must fail their check
# with their own message. The timing cases run at SS in func only.
CHECKS_CASE_RUNS := outline:check_outline vt_mix:check_vt_mix pins:check_floorplan \
  clocks:check_clocks revb_base:check_revb_base
check-layout-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	@failed=0; for run in $(CHECKS_CASE_RUNS); do \
	  check=$${run%%:*}; script=$${run##*:}; sdc=func.sdc; \
	  if [ $$check = revb_base ]; then sdc=revb_budgets.sdc; fi; \
	  while read -r case expected; do \
	    bad=$(CHECKS_BUILD)/cases/$$case.odb; \
	    echo "check-layout-cases: $$check: $$case"; \
	    if ! ( $(CHECKS_ENV) GOOD_ODB=$(CHECKS_ODB) BAD_CASE=$$case BAD_ODB=$$bad \
	        openroad -no_init -exit $(CHECKS_CASES)/$$check/make_bad_case.tcl ) > $(CHECKS_BUILD)/cases/$$case.make.log 2>&1; then \
	      echo "check-layout-cases: FAIL: could not make $$case"; failed=1; continue; \
	    fi; \
	    if ( $(CHECKS_ENV) CHECK_ODB=$$bad CHECK_OUT=$(CHECKS_BUILD)/cases/$$case CHECK_CORNER=SS CHECK_MODE=func \
	        CHECK_SDC=$(CHECKS_SDC)/$$sdc CHECK_BASE_SDC=$(CHECKS_SDC)/func.sdc \
	        openroad -no_init -exit $(CHECKS_SCRIPTS)/$$script.tcl ) > $(CHECKS_BUILD)/cases/$$case.log 2>&1; then \
	      echo "check-layout-cases: FAIL: $$script passed $$case"; failed=1; continue; \
	    fi; \
	    if ! grep -F -- "$$expected" $(CHECKS_BUILD)/cases/$$case.log; then \
	      echo "check-layout-cases: FAIL: $$case failed without '$$expected'"; failed=1; \
	    fi; \
	  done < $(CHECKS_CASES)/$$check/cases.txt; \
	done; \
	if [ $$failed != 0 ]; then echo "check-layout-cases: FAIL"; exit 1; fi; \
	echo "check-layout-cases: PASS, every bad case failed with its message"
