# CONTINUOUS INTEGRATION
# make ci runs the landing checks in order; each ci-* target runs one of them.
# The layout checks run in the router with the kit's views in the
# environment, which the flow's own makes set up only per design.
ifndef KIT_DIR
include flow/kit.mk
endif
ifndef LAYOUT
include tools/flow.mk
endif
include tools/logs.mk

CI_PARTITION := mc_channel
CI_TOP       := aisne_mc
CI_REPORTS   := build/ci
CI_SIGNOFF   := build/signoff

# The top is not placed in CI, so its early sign-off reads its netlist.
CI_TOP_EARLY ?= build/$(CI_TOP)/1_synth.v

ci_layout = DESIGN=$(1) RESULTS_DIR=build/$(1) REPORTS_DIR=$(CI_REPORTS)/$(1) SDC_FILE=$(or $(2),constraints/$(1).func.sdc) $(LAYOUT)

# Lines that the SDC reader printed between the check script's markers
ci_sdc_warnings = sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(1) | grep -E 'WARNING|ERROR|Warning|Error'

.PHONY: ci ci-function ci-place ci-place-bad-input ci-equivalence ci-early ci-floorplan ci-floorplan-bad-input
.NOTPARALLEL: ci

ci: ci-function ci-place ci-equivalence ci-early ci-floorplan

# FUNCTION
ci-function:
	@mkdir -p $(CI_REPORTS)
	signoff run signoff/$(CI_TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci_function > $(CI_REPORTS)/function.log 2>&1; \
	  status=$$?; tail -n 15 $(CI_REPORTS)/function.log; exit $$status

# PLACEMENT
# The partition through placement, then its database is held to complete
# constraints, legal placement and connected supplies.
ci-place:
	$(MAKE) --no-print-directory $(CI_PARTITION)-place
	$(MAKE) --no-print-directory ci-place-bad-input
	@mkdir -p $(CI_REPORTS)
	@if grep -E '$(SYNTH_SDC_WARNINGS)' build/$(CI_PARTITION)/logs/1_synth.log; then \
	  echo "CHECK synthesis_sdc FAIL synthesis did not apply every constraint"; exit 1; fi
	@echo "CHECK synthesis_sdc PASS no constraint warnings in build/$(CI_PARTITION)/logs/1_synth.log"
	@$(call ci_layout,$(CI_PARTITION)) scripts/check_place.tcl > $(CI_REPORTS)/place_check.log 2>&1; \
	  status=$$?; grep -E '^CHECK|passed' $(CI_REPORTS)/place_check.log; \
	  if $(call ci_sdc_warnings,$(CI_REPORTS)/place_check.log); then \
	    echo "CHECK sdc_matches FAIL the lines above were printed while the SDC was read"; exit 1; fi; \
	  echo "CHECK sdc_matches PASS every constraint matched"; exit $$status

# The place check must fail on an SDC that leaves every port unconstrained
# and names a port that does not exist. It reads the placed database.
ci-place-bad-input:
	@mkdir -p $(CI_REPORTS)
	@if $(call ci_layout,$(CI_PARTITION),tests/cases/place_unconstrained/clock_only.sdc) scripts/check_place.tcl \
	  > $(CI_REPORTS)/place_bad_input.log 2>&1; then echo "the place check passed a bad input"; exit 1; fi
	@grep -q '^CHECK unconstrained_endpoints FAIL' $(CI_REPORTS)/place_bad_input.log
	@$(call ci_sdc_warnings,$(CI_REPORTS)/place_bad_input.log) > /dev/null
	@echo "place check: bad input rejected as expected"

# EQUIVALENCE
# The proof of the placed partition, then the same proof on a netlist with
# one gate changed, which must fail.
ci-equivalence:
	$(MAKE) --no-print-directory -f tools/equivalence.mk EQUIVALENCE_DESIGN=$(CI_PARTITION) equivalence equivalence-bad-input

# EARLY SIGN-OFF
# Both levels always run, and either failing fails the step.
ci-early:
	$(MAKE) --no-print-directory $(CI_TOP)-synth
	status=0; \
	signoff run signoff/$(CI_PARTITION).toml --early build/$(CI_PARTITION)/5_place.def \
	  --out $(CI_SIGNOFF)/ci_early_$(CI_PARTITION) || status=1; \
	signoff run signoff/$(CI_TOP).toml --early $(CI_TOP_EARLY) --out $(CI_SIGNOFF)/ci_early_$(CI_TOP) || status=1; \
	exit $$status

# FLOORPLAN
ci-floorplan: ci-floorplan-bad-input
	@mkdir -p $(CI_REPORTS)
	@$(call ci_layout,$(CI_PARTITION)) scripts/check_floorplan.tcl > $(CI_REPORTS)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^CHECK|passed' $(CI_REPORTS)/floorplan_check.log; exit $$status

# One north port moved to the south edge must fail the pin check alone.
ci-floorplan-bad-input:
	@rm -rf build/tests/pin_wrong_edge
	@mkdir -p build/tests/pin_wrong_edge
	@BAD_DEF=build/tests/pin_wrong_edge/5_place.def $(LAYOUT) tests/cases/pin_wrong_edge/move_pin.tcl \
	  > build/tests/pin_wrong_edge/move_pin.log 2>&1
	@if DESIGN=$(CI_PARTITION) FLOORPLAN_DEF=build/tests/pin_wrong_edge/5_place.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > build/tests/pin_wrong_edge/check.log 2>&1; then echo "the floorplan check passed a bad input"; exit 1; fi
	@grep -q '^CHECK pin_sides FAIL .*req_valid on south, planned north' build/tests/pin_wrong_edge/check.log
	@grep -qx '6 passed, 1 failed' build/tests/pin_wrong_edge/check.log
	@echo "floorplan check: bad input rejected as expected"
