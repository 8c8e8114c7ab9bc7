# Checks that run on every landing

CI_BUILD   := build/ci
CI_CONFIG  := signoff/track_extrapolator.toml
CI_RESULTS := $(CI_BUILD)/results.txt
CI_CHECKS  := lock,design,bench,coverage,mutants

# Run one named check, record its outcome, and go on; $(1) name, $(2) command.
# Commas in a command would split the call's arguments, so lists go in variables.
define ci_step
	@mkdir -p $(CI_BUILD)
	@echo "ci: $(1)"
	@if ( $(2) ) > $(CI_BUILD)/$(1).log 2>&1; then \
	  echo "$(1) passed" >> $(CI_RESULTS); echo "ci: $(1) passed"; \
	else \
	  echo "$(1) failed" >> $(CI_RESULTS); echo "ci: $(1) FAILED, last lines of $(CI_BUILD)/$(1).log:"; \
	  tail -n 25 $(CI_BUILD)/$(1).log || true; \
	fi
endef

# The function checks and the elaboration run beside the flow
.PHONY: ci ci-function ci-elaborate ci-layout ci-flow ci-early ci-summary
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory -j3 ci-function ci-elaborate ci-layout
	@$(MAKE) --no-print-directory ci-summary

ci-layout:
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory ci-early

# Sign-off's lock, design, bench, coverage and mutants
ci-function:
	$(call ci_step,lock,signoff lock)
	$(call ci_step,function,signoff run $(CI_CONFIG) --only $(CI_CHECKS) --out $(CI_BUILD)/function \
	  && grep -q '"verdict": "PARTIAL"' $(CI_BUILD)/function/report.json)

# Every legal lane count elaborates
ci-elaborate:
	$(call ci_step,elaborate,./scripts/elaborate_lanes.sh)

# The flow through global placement and the chains, the floorplan check and its bad cases
ci-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory flow-ci)
	$(call ci_step,floorplan_cases,$(MAKE) --no-print-directory flow-check-cases)

# Sign-off's constraint and tap checks on the placed database
ci-early:
	$(call ci_step,early,signoff run $(CI_CONFIG) --early $(FLOW_RESULTS)/6_scan_stitch.odb --out $(CI_BUILD)/early \
	  && grep -q '"verdict": "PARTIAL"' $(CI_BUILD)/early/report.json)

ci-summary:
	@passed=$$(grep -c ' passed$$' $(CI_RESULTS)); failed=$$(grep -c ' failed$$' $(CI_RESULTS)); \
	  cat $(CI_RESULTS); echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0
