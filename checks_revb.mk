# Own checks of revision B against the base

REVB_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REVB_BUILD    ?= build/revb
BASE_ODB      ?= build/flow/results/6_final.odb
REVB_RECORD   ?= eco/revb_touched.csv
REVB_FINAL     = $(abspath $(REVB_BUILD))/results/6_final
REVB_CHECKS    = $(abspath $(REVB_BUILD))/checks
BASE_OBJECTS  ?= $(abspath $(dir $(BASE_ODB))../objects)
REVB_SDC_BASE := $(REVB_ROOT)/flow/constraints/func.sdc
REVB_SDC       = $(abspath $(REVB_BUILD))/constraints/func.sdc

# A check that runs past an hour fails
REVB_CHECK_TIMEOUT := 3600

# Run one check with its log, exit code and wall time; $(1) names the run,
# $(2) the script and $(3) adds environment. It passes only with exit code
# 0 and its own PASS line, and only the lines that name it are shown.
define revb_check
( cd $(REVB_ROOT) && env OBJECTS_DIR=$(BASE_OBJECTS) $(3) env time -f '%e s' -o $(REVB_CHECKS)/$(1).time \
    timeout $(REVB_CHECK_TIMEOUT) openroad -no_init -exit scripts/$(2).tcl > $(REVB_CHECKS)/$(1).log 2>&1; \
  rc=$$?; if [ $$rc = 0 ] && ! grep -q '^$(2): PASS' $(REVB_CHECKS)/$(1).log; then rc=1; fi; \
  echo $$rc > $(REVB_CHECKS)/$(1).rc; \
  grep -E '^$(2): ' $(REVB_CHECKS)/$(1).log; \
  echo "$(1): exit $$rc after $$(tail -n 1 $(REVB_CHECKS)/$(1).time)" )
endef

REVB_CHECK_ENV = CHECK_BASE_ODB=$(abspath $(BASE_ODB)) CHECK_ODB=$(REVB_FINAL).odb \
  CHECK_RECORD=$(abspath $(REVB_RECORD)) CHECK_SPEF=$(REVB_FINAL).spef \
  CHECK_SDC=$(REVB_SDC) CHECK_BASE_SDC=$(REVB_SDC_BASE) CHECK_OUT=$(REVB_CHECKS)/timing

.PHONY: check-revb check-revb-cases

# Instance count, macros and pins against the base, and the port budgets
# at SS (setup) and FF (hold) on the extracted layout
REVB_RUNS := revb_count revb_floorplan revb_budgets_SS revb_budgets_FF
check-revb:
	@mkdir -p $(REVB_CHECKS)/timing
	@rm -f $(foreach run,$(REVB_RUNS),$(REVB_CHECKS)/$(run).rc)
	@$(call revb_check,revb_count,check_revb_count,$(REVB_CHECK_ENV)) & \
	$(call revb_check,revb_floorplan,check_revb_floorplan,$(REVB_CHECK_ENV)) & \
	wait
	@$(call revb_check,revb_budgets_SS,check_revb_budgets,$(REVB_CHECK_ENV) CHECK_CORNER=SS) & \
	$(call revb_check,revb_budgets_FF,check_revb_budgets,$(REVB_CHECK_ENV) CHECK_CORNER=FF) & \
	wait
	@failed=""; for name in $(REVB_RUNS); do \
	  test "$$(cat $(REVB_CHECKS)/$$name.rc 2>/dev/null)" = 0 || failed="$$failed $$name"; done; \
	  if [ -n "$$failed" ]; then echo "check-revb: FAIL:$$failed"; exit 1; fi; echo "check-revb: PASS"

# Bad cases, each derived from the revision B database, record,
# constraints or parasitics, must fail their check with their own message.
# The timing cases run at SS, on the good layout's parasitics unless the
# case writes its own.
REVB_CASE_CHECKS := count floorplan budgets
check-revb-cases:
	@mkdir -p $(REVB_CHECKS)/cases
	@failed=0; for check in $(REVB_CASE_CHECKS); do \
	  while read -r case expected; do \
	    bad=$(REVB_CHECKS)/cases/$$case; \
	    echo "check-revb-cases: $$check: $$case"; \
	    rm -f $$bad.odb $$bad.csv $$bad.sdc $$bad.spef; \
	    if ! ( cd $(REVB_ROOT) && env GOOD_ODB=$(REVB_FINAL).odb GOOD_RECORD=$(abspath $(REVB_RECORD)) \
	        GOOD_SDC=$(REVB_SDC) GOOD_SPEF=$(REVB_FINAL).spef BASE_SDC=$(REVB_SDC_BASE) BAD_CASE=$$case \
	        BAD_ODB=$$bad.odb BAD_RECORD=$$bad.csv BAD_SDC=$$bad.sdc BAD_SPEF=$$bad.spef \
	        timeout $(REVB_CHECK_TIMEOUT) openroad -no_init -exit tests/cases/revb_$$check/make_bad_case.tcl ) \
	        > $$bad.make.log 2>&1; then \
	      echo "check-revb-cases: FAIL: could not make $$case"; failed=1; continue; \
	    fi; \
	    spef=$(REVB_FINAL).spef; if [ -f $$bad.spef ]; then spef=$$bad.spef; fi; \
	    if ( cd $(REVB_ROOT) && env OBJECTS_DIR=$(BASE_OBJECTS) $(REVB_CHECK_ENV) CHECK_ODB=$$bad.odb \
	        CHECK_RECORD=$$bad.csv CHECK_SDC=$$bad.sdc CHECK_SPEF=$$spef CHECK_CORNER=SS CHECK_OUT=$$bad \
	        timeout $(REVB_CHECK_TIMEOUT) openroad -no_init -exit scripts/check_revb_$$check.tcl ) > $$bad.log 2>&1; then \
	      echo "check-revb-cases: FAIL: check_revb_$$check passed $$case"; failed=1; continue; \
	    fi; \
	    if ! grep -F -- "$$expected" $$bad.log; then \
	      echo "check-revb-cases: FAIL: $$case failed without '$$expected'"; failed=1; \
	    fi; \
	    rm -f $$bad.odb $$bad.spef; \
	  done < $(REVB_ROOT)/tests/cases/revb_$$check/cases.txt; \
	done; \
	if [ $$failed != 0 ]; then echo "check-revb-cases: FAIL"; exit 1; fi; \
	echo "check-revb-cases: PASS, every bad case failed with its message"
