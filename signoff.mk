# Sign-off and the project's own checks on the final layout

SIGNOFF_BUILD   := build/checks
SIGNOFF_RESULTS := $(SIGNOFF_BUILD)/signoff_results.txt
FINAL_ODB       ?= $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST   ?= $(FLOW_RESULTS)/6_final.v
FINAL_SPEF      ?= $(FLOW_RESULTS)/6_final.spef

# Run one named check, record its outcome and go on; $(1) name, $(2) command
define signoff_step
	@mkdir -p $(SIGNOFF_BUILD)
	@echo "signoff: $(1)"
	@if ( $(2) ) > $(SIGNOFF_BUILD)/$(1).log 2>&1; then \
	  echo "$(1) passed" >> $(SIGNOFF_RESULTS); echo "signoff: $(1) passed"; \
	else \
	  echo "$(1) failed" >> $(SIGNOFF_RESULTS); echo "signoff: $(1) FAILED, last lines of $(SIGNOFF_BUILD)/$(1).log:"; \
	  tail -n 15 $(SIGNOFF_BUILD)/$(1).log || true; \
	fi
endef

.PHONY: signoff signoff-layout signoff-command signoff-own signoff-summary \
  release release-bars release-base release-revb release-views
signoff: signoff-layout
	@mkdir -p $(SIGNOFF_BUILD)
	@rm -f $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory -j2 signoff-command signoff-own
	@$(MAKE) --no-print-directory signoff-summary

# The routed database, netlist and GDS of both revisions
REVB_CONFIG := signoff/track_extrapolator_revb.toml
signoff-layout: $(FLOW_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory revb

# The sign-off command, every check in both modes, runs beside the own
# checks. It writes its figures to runs/signoff.csv, which is committed
# with the run's record.
signoff-command:
	$(call signoff_step,signoff,signoff run $(CI_CONFIG) --record)
	$(call signoff_step,signoff_revb,signoff run $(REVB_CONFIG) --record)

# Own checks of the targets that the command does not measure, each
# followed by its bad cases
signoff-own:
	$(call signoff_step,layout,$(MAKE) --no-print-directory check-layout FINAL_ODB=$(FINAL_ODB))
	$(call signoff_step,clocks,$(MAKE) --no-print-directory check-clocks FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF))
	$(call signoff_step,revb_base,$(MAKE) --no-print-directory check-revb-base FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF))
	$(call signoff_step,layout_cases,$(MAKE) --no-print-directory check-layout-cases FINAL_ODB=$(FINAL_ODB))
	$(call signoff_step,scan_shift,$(MAKE) --no-print-directory check-scan-shift FINAL_NETLIST=$(FINAL_NETLIST))
	$(call signoff_step,reset_four_state,$(MAKE) --no-print-directory check-reset-four-state FINAL_NETLIST=$(FINAL_NETLIST))
	$(call signoff_step,netlist_cases,$(MAKE) --no-print-directory check-netlist-cases FINAL_NETLIST=$(FINAL_NETLIST))
	$(call signoff_step,revb,$(MAKE) --no-print-directory check-revb)
	$(call signoff_step,revb_cases,$(MAKE) --no-print-directory check-revb-cases)

signoff-summary:
	@passed=$$(grep -c ' passed$$' $(SIGNOFF_RESULTS)); failed=$$(grep -c ' failed$$' $(SIGNOFF_RESULTS)); \
	  cat $(SIGNOFF_RESULTS); echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

# The release run: make signoff, then the sign-off command's release bars
# (nothing may be open) on both configurations, one after the other, beside
# the hand-off views of both revisions built from the same databases. Fails
# when one fails. The two release runs go one at a time: side by side with
# each other and the views they needed more memory than the machine's
# 47 GB, and the kernel's out-of-memory killer stopped one (release-2).
release: signoff
	@$(MAKE) --no-print-directory -j2 release-bars release-views
	@$(MAKE) --no-print-directory signoff-summary

release-bars:
	$(call signoff_step,release,signoff run $(CI_CONFIG) --release)
	$(call signoff_step,release_revb,signoff run $(REVB_CONFIG) --release)

release-base:
	$(call signoff_step,release,signoff run $(CI_CONFIG) --release)

release-revb:
	$(call signoff_step,release_revb,signoff run $(REVB_CONFIG) --release)

release-views:
	$(call signoff_step,views,$(MAKE) --no-print-directory views)
	$(call signoff_step,views_revb,$(MAKE) --no-print-directory views-revb)
