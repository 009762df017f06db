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

.PHONY: ci ci-function ci-place ci-place-bad-input ci-equivalence ci-early ci-floorplan ci-floorplan-check ci-floorplan-bad-input
.NOTPARALLEL: ci

ci: ci-function ci-place ci-equivalence ci-early ci-floorplan

# FUNCTION
CI_FUNCTION_JOBS ?= 8

ci-function:
	@mkdir -p $(CI_REPORTS)
	signoff run signoff/$(CI_TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_SIGNOFF)/ci_function > $(CI_REPORTS)/function.log 2>&1; \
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
# The check runs first, so that the bad input can be held to its results.
ci-floorplan: ci-floorplan-check ci-floorplan-bad-input
	@! grep -q '^CHECK .* FAIL' $(CI_REPORTS)/floorplan_check.log

ci-floorplan-check:
	@mkdir -p $(CI_REPORTS)
	@$(call ci_layout,$(CI_PARTITION)) scripts/check_floorplan.tcl > $(CI_REPORTS)/floorplan_check.log 2>&1; \
	  grep -E '^CHECK|passed' $(CI_REPORTS)/floorplan_check.log; \
	  grep -qE '^[0-9]+ passed, [0-9]+ failed' $(CI_REPORTS)/floorplan_check.log

# One north port moved to the south edge must fail the pin check, and leave
# every other check as it is on the unedited layout.
ci-floorplan-bad-input: ci-floorplan-check
	@rm -rf build/tests/pin_wrong_edge
	@mkdir -p build/tests/pin_wrong_edge
	@BAD_DEF=build/tests/pin_wrong_edge/5_place.def $(LAYOUT) tests/cases/pin_wrong_edge/move_pin.tcl \
	  > build/tests/pin_wrong_edge/move_pin.log 2>&1
	@if DESIGN=$(CI_PARTITION) FLOORPLAN_DEF=build/tests/pin_wrong_edge/5_place.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > build/tests/pin_wrong_edge/check.log 2>&1; then echo "the floorplan check passed a bad input"; exit 1; fi
	@grep -q '^CHECK pin_sides FAIL .*req_valid on south, planned north' build/tests/pin_wrong_edge/check.log
	@grep -q '^CHECK pin_sides PASS' $(CI_REPORTS)/floorplan_check.log
	@test "$$(grep -E '^CHECK' build/tests/pin_wrong_edge/check.log | grep -v '^CHECK pin_sides' | awk '{print $$2, $$3}')" = \
	  "$$(grep -E '^CHECK' $(CI_REPORTS)/floorplan_check.log | grep -v '^CHECK pin_sides' | awk '{print $$2, $$3}')"
	@echo "floorplan check: bad input rejected as expected"

# TARGETS
# Each bad input must turn its own check to FAIL with the detail that its
# edit causes, and leave every other check as it is on the unedited layout.
# The top's finished layout is TARGETS_TOP_DEF, and its DEF names the
# partition's abstract and the macro.
TARGETS_TESTS    := build/targets
TARGETS_TOP_DEF  ?= build/$(CI_TOP)/$(TOP_FINAL_STAGE).def
TARGETS_TOP_LEFS := build/$(CI_PARTITION)/abstract/$(CI_PARTITION).lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# $(call targets_edit,CASE,SCRIPT,SOURCE,EXTRA_LEFS)
define targets_edit
	@rm -rf $(TARGETS_TESTS)/$(1)
	@mkdir -p $(TARGETS_TESTS)/$(1)
	@SOURCE_DEF=$(3) BAD_DEF=$(TARGETS_TESTS)/$(1)/bad.def EXTRA_LEFS="$(4)" $(LAYOUT) tests/cases/$(1)/$(2) \
	  > $(TARGETS_TESTS)/$(1)/edit.log 2>&1
endef

# $(call targets_case,CASE,DESIGN,CHECK,DETAIL,OVERRIDES)
define targets_case
	@if $(MAKE) --no-print-directory $(2)-targets REPORTS_DIR=$(TARGETS_TESTS)/$(1) $(5) \
	  > $(TARGETS_TESTS)/$(1)/make.log 2>&1; then echo "the targets check passed the bad input $(1)"; exit 1; fi
	@grep -qE '^CHECK $(3) FAIL .*$(4)' $(TARGETS_TESTS)/$(1)/targets.log || \
	  { echo "$(1): no line 'CHECK $(3) FAIL' with '$(4)'"; exit 1; }
	@grep '^CHECK' $(TARGETS_TESTS)/$(2)/targets.log | grep -v '^CHECK $(3) ' | cut -d' ' -f1-3 > $(TARGETS_TESTS)/$(1)/others.expected
	@grep '^CHECK' $(TARGETS_TESTS)/$(1)/targets.log | grep -v '^CHECK $(3) ' | cut -d' ' -f1-3 > $(TARGETS_TESTS)/$(1)/others.seen
	@diff $(TARGETS_TESTS)/$(1)/others.expected $(TARGETS_TESTS)/$(1)/others.seen || \
	  { echo "$(1): other checks changed"; exit 1; }
	@echo "$(1): $$(grep '^CHECK $(3) FAIL' $(TARGETS_TESTS)/$(1)/targets.log)"
endef

# $(call targets_baseline,DESIGN,OVERRIDES)
define targets_baseline
	@$(MAKE) --no-print-directory $(1)-targets REPORTS_DIR=$(TARGETS_TESTS)/$(1) $(2) > $(TARGETS_TESTS)/$(1).make.log 2>&1 || true
	@grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(TARGETS_TESTS)/$(1)/targets.log || \
	  { echo "the targets check did not run on $(1)"; exit 1; }
endef

.PHONY: targets-bad-input
targets-bad-input:
	@mkdir -p $(TARGETS_TESTS)
	$(call targets_baseline,$(CI_PARTITION))
	$(call targets_baseline,$(CI_TOP),TARGETS_DEF=$(TARGETS_TOP_DEF))
	$(call targets_edit,sparse_netlist,drop_cells.tcl,build/$(CI_PARTITION)/4_scan.def)
	$(call targets_case,sparse_netlist,$(CI_PARTITION),utilization,below the band,TARGETS_SCAN_DEF=$(TARGETS_TESTS)/sparse_netlist/bad.def)
	$(call targets_edit,wide_die,widen_die.tcl,$(TARGETS_TOP_DEF),$(TARGETS_TOP_LEFS))
	$(call targets_case,wide_die,$(CI_TOP),outline,width to height 3\.00:1,TARGETS_DEF=$(TARGETS_TESTS)/wide_die/bad.def)
	$(call targets_edit,wide_channel,move_partition.tcl,$(TARGETS_TOP_DEF),$(TARGETS_TOP_LEFS))
	$(call targets_case,wide_channel,$(CI_TOP),channels,widest 15\.00 um,TARGETS_DEF=$(TARGETS_TESTS)/wide_channel/bad.def)
	$(call targets_edit,slvt_heavy,swap_threshold.tcl,build/$(CI_PARTITION)/8_final.def)
	$(call targets_case,slvt_heavy,$(CI_PARTITION),slvt_share,[4-9][0-9]\.[0-9]%: ,TARGETS_DEF=$(TARGETS_TESTS)/slvt_heavy/bad.def)
	@echo "targets check: every bad input rejected as expected"

# FLAT TIMING
# Outside the ci list, as it needs the routed top, or another layout that
# FLAT_BAD_INPUT_ARGS names (FLAT_ESTIMATE=6_cts). Flat timing must stop on
# a missing SPEF, and must fail when a tightened clock makes the boundary
# paths miss setup.
FLAT_BAD_INPUT_DIR  := build/tests/flat_timing
FLAT_BAD_INPUT_ARGS ?=
flat_bad_input = $(MAKE) --no-print-directory DESIGN=$(CI_TOP) flat $(FLAT_BAD_INPUT_ARGS) FLAT_MODES=func \
  FLAT_DIR=$(FLAT_BAD_INPUT_DIR)/$(1) FLAT_REPORTS=$(FLAT_BAD_INPUT_DIR)/$(1)

.PHONY: flat-bad-input
flat-bad-input:
	@rm -rf $(FLAT_BAD_INPUT_DIR)
	@mkdir -p $(FLAT_BAD_INPUT_DIR)
	@if $(call flat_bad_input,missing_spef) FLAT_PARTITION_SPEF=$(FLAT_BAD_INPUT_DIR)/none.spef \
	  > $(FLAT_BAD_INPUT_DIR)/missing_spef.log 2>&1; then echo "flat timing passed without a SPEF"; exit 1; fi
	@grep -q '^FLAT func slow ERROR FLAT_PARTITION_SPEF: no such file' $(FLAT_BAD_INPUT_DIR)/missing_spef.log
	@if $(call flat_bad_input,tight_clock) FLAT_SDC_DIR=tests/cases/flat_timing \
	  > $(FLAT_BAD_INPUT_DIR)/tight_clock.log 2>&1; then echo "flat timing passed a clock of 600 ps"; exit 1; fi
	@grep -qE '^FLAT func slow setup worst -[0-9.]+ ps boundary worst -[0-9.]+ ps' $(FLAT_BAD_INPUT_DIR)/tight_clock.log
	@grep -q '^FLAT VERDICT FAIL' $(FLAT_BAD_INPUT_DIR)/tight_clock.log
	@echo "flat timing: bad inputs rejected as expected"

# TRUNK REPORT
# Outside the ci list, as it needs the top's clock tree. A copy of the
# checkpoint TRUNK_BAD_INPUT_ODB with the trunk buffer of channels 0 and 1
# swapped for a weak one must fail the tap spread, and nothing may keep the
# report from its verdict.
TRUNK_BAD_INPUT_DIR := build/tests/trunk_skewed
TRUNK_BAD_INPUT_ODB ?= build/$(CI_TOP)/6_cts.odb

.PHONY: trunk-bad-input
trunk-bad-input:
	@rm -rf $(TRUNK_BAD_INPUT_DIR)
	@mkdir -p $(TRUNK_BAD_INPUT_DIR)
	@SOURCE_ODB=$(TRUNK_BAD_INPUT_ODB) BAD_ODB=$(TRUNK_BAD_INPUT_DIR)/bad.odb $(LAYOUT) \
	  tests/cases/trunk_skewed/weak_trunk_buffer.tcl > $(TRUNK_BAD_INPUT_DIR)/edit.log 2>&1
	@if $(MAKE) --no-print-directory DESIGN=$(CI_TOP) trunk FLAT_ESTIMATE=bad FLAT_ESTIMATE_ODB=$(TRUNK_BAD_INPUT_DIR)/bad.odb \
	  TRUNK_DIR=$(TRUNK_BAD_INPUT_DIR) TRUNK_REPORTS=$(TRUNK_BAD_INPUT_DIR) > $(TRUNK_BAD_INPUT_DIR)/trunk.log 2>&1; \
	  then echo "the trunk report passed a weak trunk buffer"; exit 1; fi
	@grep -qE '^TRUNK tap_spread FAIL [0-9.]+ ps, latest channel [01] ' $(TRUNK_BAD_INPUT_DIR)/trunk.log || \
	  { echo "trunk report: no tap spread failure at channel 0 or 1, see $(TRUNK_BAD_INPUT_DIR)/trunk.log"; exit 1; }
	@grep -q '^TRUNK VERDICT FAIL' $(TRUNK_BAD_INPUT_DIR)/trunk.log
	@echo "trunk report: $$(grep '^TRUNK tap_spread' $(TRUNK_BAD_INPUT_DIR)/trunk.log)"

# A copy with one register file's clk_fab pin behind six delay cells must
# fail clk_fab insertion and skew, which count the register files' pins.
TRUNK_LATE_FILE_DIR := build/tests/trunk_late_register_file

.PHONY: trunk-bad-input-register-file
trunk-bad-input-register-file:
	@rm -rf $(TRUNK_LATE_FILE_DIR)
	@mkdir -p $(TRUNK_LATE_FILE_DIR)
	@SOURCE_ODB=$(TRUNK_BAD_INPUT_ODB) BAD_ODB=$(TRUNK_LATE_FILE_DIR)/bad.odb $(LAYOUT) \
	  tests/cases/trunk_skewed/late_register_file.tcl > $(TRUNK_LATE_FILE_DIR)/edit.log 2>&1
	@if $(MAKE) --no-print-directory DESIGN=$(CI_TOP) trunk FLAT_ESTIMATE=bad FLAT_ESTIMATE_ODB=$(TRUNK_LATE_FILE_DIR)/bad.odb \
	  TRUNK_DIR=$(TRUNK_LATE_FILE_DIR) TRUNK_REPORTS=$(TRUNK_LATE_FILE_DIR) > $(TRUNK_LATE_FILE_DIR)/trunk.log 2>&1; \
	  then echo "the trunk report passed a late register file"; exit 1; fi
	@grep -q '^TRUNK skew_clk_fab FAIL' $(TRUNK_LATE_FILE_DIR)/trunk.log || \
	  { echo "trunk report: no clk_fab skew failure, see $(TRUNK_LATE_FILE_DIR)/trunk.log"; exit 1; }
	@grep -q '^TRUNK VERDICT FAIL' $(TRUNK_LATE_FILE_DIR)/trunk.log
	@echo "trunk report: $$(grep '^TRUNK skew_clk_fab' $(TRUNK_LATE_FILE_DIR)/trunk.log)"
