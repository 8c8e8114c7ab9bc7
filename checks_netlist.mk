# Netlist checks: scan shift and four-state reset

NETLIST_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FINAL_NETLIST  ?= build/flow/results/6_final.v
NETLIST_CHECKS := $(NETLIST_ROOT)/build/checks
NETLIST_CASES  := $(NETLIST_ROOT)/tests/cases

.PHONY: check-scan-shift check-reset-four-state check-netlist-cases

check-scan-shift:
	@mkdir -p $(NETLIST_CHECKS)
	@( cd $(NETLIST_ROOT) && python3 scripts/scan_shift.py $(FINAL_NETLIST) $(NETLIST_CHECKS)/scan_shift 2>&1; \
	  echo $$? > $(NETLIST_CHECKS)/scan_shift.rc ) | tee $(NETLIST_CHECKS)/scan_shift.log; \
	  exit $$(cat $(NETLIST_CHECKS)/scan_shift.rc)

check-reset-four-state:
	@mkdir -p $(NETLIST_CHECKS)
	@( cd $(NETLIST_ROOT) && scripts/reset_four_state.sh $(FINAL_NETLIST) $(NETLIST_CHECKS)/reset_four_state 2>&1; \
	  echo $$? > $(NETLIST_CHECKS)/reset_four_state.rc ) | tee $(NETLIST_CHECKS)/reset_four_state.log; \
	  exit $$(cat $(NETLIST_CHECKS)/reset_four_state.rc)

# Bad cases: each derived netlist must fail its check with the listed message.
# $(1) names the check, $(2) its command before the netlist and work directory.
define netlist_cases
	@mkdir -p $(NETLIST_CHECKS)/cases/$(1)
	@cd $(NETLIST_ROOT) && while read -r case expected; do \
	  out=$(NETLIST_CHECKS)/cases/$(1)/$$case; \
	  echo "netlist cases: $(1) bad case $$case"; \
	  python3 $(NETLIST_CASES)/$(1)/make_bad_case.py $$case $(FINAL_NETLIST) $$out.v > $$out.make.log 2>&1 \
	    || { echo "netlist cases: FAIL: could not make bad case $$case (see $$out.make.log)"; exit 1; }; \
	  if $(2) $$out.v $$out > $$out.log 2>&1; then \
	    echo "netlist cases: FAIL: $(1) passed bad case $$case"; exit 1; \
	  fi; \
	  grep -F -- "$$expected" $$out.log \
	    || { echo "netlist cases: FAIL: bad case $$case failed without '$$expected' (see $$out.log)"; exit 1; }; \
	done < $(NETLIST_CASES)/$(1)/cases.txt
endef

check-netlist-cases:
	$(call netlist_cases,scan_shift,python3 scripts/scan_shift.py)
	$(call netlist_cases,reset_four_state,scripts/reset_four_state.sh)
	@echo "netlist cases: every bad case failed as expected"
