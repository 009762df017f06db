THREADS ?= 8
BUILD   := build
DESIGNS := mc_channel aisne_mc
# The top's last layout stage, which sign-off and the pictures read
TOP_FINAL_STAGE := 9_eco
STAGES  := synth floorplan pdn scan place cts route final gds eco abstract picture early targets flat trunk

export THREADS

.PHONY: all clean-% $(DESIGNS) $(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES)))
.DEFAULT_GOAL := all

all: mc_channel

# LAYOUT FLOW
# make DESIGN runs a design through routing and its abstract,
# make DESIGN-gds on to the routed GDS, and
# make DESIGN-STAGE one stage and those it needs. Each design builds in a
# make of its own, which reads that design's settings.
$(DESIGNS): %:
	$(MAKE) --no-print-directory DESIGN=$* layout

$(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES))):
	$(MAKE) --no-print-directory DESIGN=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# The top reads the partition's abstract. The target check, flat timing and
# the trunk report build nothing, so they read whatever layouts are there.
aisne_mc $(addprefix aisne_mc-,$(filter-out targets flat trunk,$(STAGES))): mc_channel-abstract

# The top's GDS merges in the partition's.
aisne_mc aisne_mc-gds: mc_channel-gds

clean-%:
	rm -rf $(BUILD)/$*

# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level
# and the project's own checks of what the command does not measure. Steps
# joined by + run side by side, such as the partition's sign-off beside the
# top's layout, which reads only the partition's abstract and GDS. Every
# step runs even when one before it failed, and the last line counts them.
# Layout stages whose inputs are unchanged by content are not run again, so
# a make signoff that was stopped goes on from the last stage it finished.
SIGNOFF_WAVES := mc_channel-layout mc_channel-signoff+aisne_mc-layout aisne_mc-signoff \
  targets-mc_channel+targets-aisne_mc+scan-shift+four-state+reset-check flat trunk views
SIGNOFF_STEPS := $(subst +, ,$(SIGNOFF_WAVES))
# SIGNOFF_KEEP names sign-off steps whose earlier run in this build folder
# stands, for a make signoff that goes on after a stop. Such a step is not
# run again, and passes only while its report holds a verdict and every
# input that the report lists still has the content that it was run on.
SIGNOFF_KEEP ?=
signoff_kept_report = $(BUILD)/signoff/$(patsubst %-signoff,%,$(1))/report.json

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff
	@passed=0; failed=0; \
	for wave in $(SIGNOFF_WAVES); do \
	  steps=$$(echo $$wave | tr + ' '); \
	  for step in $$steps; do \
	    if echo " $(SIGNOFF_KEEP) " | grep -q " $$step "; then \
	      echo "=== $$step kept from an earlier run"; \
	      ( $(MAKE) --no-print-directory signoff-kept SIGNOFF_KEPT_STEP=$$step > $(BUILD)/signoff/$$step.kept.log 2>&1; \
	        echo $$? > $(BUILD)/signoff/$$step.rc; cat $(BUILD)/signoff/$$step.kept.log >> $(BUILD)/signoff/$$step.log ) & \
	      continue; \
	    fi; \
	    echo "=== $$step (started $$(date +%H:%M))"; \
	    ( $(MAKE) --no-print-directory signoff-$$step > $(BUILD)/signoff/$$step.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$step.rc ) & \
	  done; \
	  wait; \
	  for step in $$steps; do \
	    if [ "$$(cat $(BUILD)/signoff/$$step.rc)" = 0 ]; then \
	      passed=$$((passed + 1)); echo "=== $$step: pass ($$(date +%H:%M))"; \
	    else \
	      failed=$$((failed + 1)); echo "=== $$step: FAIL ($$(date +%H:%M), see $(BUILD)/signoff/$$step.log)"; \
	    fi; \
	    tail -n 3 $(BUILD)/signoff/$$step.log; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS)) signoff-kept
signoff-kept:
	@python3 -c 'import hashlib, json, sys; \
	report = json.load(open(sys.argv[1])); \
	changed = [name for name, digest in report["inputs"].items() \
	  if hashlib.sha256(open(name, "rb").read()).hexdigest() != digest]; \
	print("kept", sys.argv[1], "verdict", report["verdict"], "from", len(report["inputs"]), "inputs,", len(changed), "changed", *changed); \
	sys.exit(0 if report["verdict"] in ("PASS", "OPEN") and not changed else 1)' \
	  $(call signoff_kept_report,$(SIGNOFF_KEPT_STEP))
signoff-mc_channel-layout:
	$(MAKE) --no-print-directory mc_channel-gds mc_channel-abstract
signoff-mc_channel-signoff:
	signoff run signoff/mc_channel.toml -j 4 --out $(BUILD)/signoff/mc_channel
signoff-aisne_mc-layout:
	$(MAKE) --no-print-directory aisne_mc-gds
signoff-aisne_mc-signoff:
	signoff run signoff/aisne_mc.whole.toml -j 8 --out $(BUILD)/signoff/aisne_mc
signoff-targets-mc_channel:
	$(MAKE) --no-print-directory mc_channel-targets
signoff-targets-aisne_mc:
	$(MAKE) --no-print-directory aisne_mc-targets
signoff-scan-shift:
	$(MAKE) --no-print-directory -f tools/scan_shift.mk scan-shift scan-shift-bad-input \
	  SCAN_SHIFT_TOP_NETLIST=$(BUILD)/aisne_mc/$(TOP_FINAL_STAGE).v
signoff-four-state:
	$(MAKE) --no-print-directory -f tools/four_state.mk four-state four-state-bad
signoff-reset-check:
	$(MAKE) --no-print-directory reset-check reset-check-bad-input
signoff-flat:
	$(MAKE) --no-print-directory aisne_mc-flat
signoff-trunk:
	$(MAKE) --no-print-directory aisne_mc-trunk
signoff-views:
	$(MAKE) --no-print-directory views views-check

# MODEL CHECKING
# The Murphi models of the replay and ordering rules, outside CI.
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model/murphi model

# MUTANT PROOFS
# Formal proofs of the mutant survivors that no test can catch, outside CI,
# and the same proofs on mutants that are not equivalent, which must fail.
MUTANT_PROOF_JOBS ?= 3

.PHONY: mutant-proofs mutant-proofs-bad-input
mutant-proofs:
	python3 scripts/mutant_proofs.py --jobs $(MUTANT_PROOF_JOBS) --work $(BUILD)/mutant_proofs

mutant-proofs-bad-input:
	python3 scripts/mutant_proofs.py --bad-input --jobs $(MUTANT_PROOF_JOBS) --work $(BUILD)/mutant_proofs

# RESET ASSERTION
# No synchronous flop and no output port of the top may take an
# asynchronously asserted reset through logic, on the whole RTL of
# design.json with scan_mode at 0. The report keeps the full list of
# violations. The bad input, an asynchronously cleared flop that resets a
# synchronous flop and drives a port, must fail with exactly those two, and
# its synchronously asserted copy must pass.
RESET_CHECK_DIR       := $(BUILD)/reset_check
RESET_CHECK_LIBRARIES  = rtl/sim/fakeregfile_64x64.sv $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
reset_check = python3 scripts/check_reset_assertion.py $(1) $(addprefix --library ,$(RESET_CHECK_LIBRARIES)) \
  --static scan_mode --work $(RESET_CHECK_DIR)/$(2) > $(RESET_CHECK_DIR)/$(2)/report.txt

.PHONY: reset-check reset-check-bad-input
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)/design
	@$(call reset_check,design.json,design); \
	  status=$$?; grep '^RESET VIOLATION' $(RESET_CHECK_DIR)/design/report.txt | head -n 20; \
	  grep -E '^RESET (VERDICT|ERROR)' $(RESET_CHECK_DIR)/design/report.txt || \
	    { echo "RESET ERROR no verdict, see $(RESET_CHECK_DIR)/design/report.txt"; exit 2; }; \
	  echo "full list in $(RESET_CHECK_DIR)/design/report.txt"; exit $$status

reset-check-bad-input:
	@mkdir -p $(RESET_CHECK_DIR)/bad_input
	@if $(call reset_check,tests/cases/reset_async/design.json,bad_input); then \
	  echo "the reset check passed a bad input"; exit 1; fi
	@grep -q '^RESET VERDICT FAIL 2 violations' $(RESET_CHECK_DIR)/bad_input/report.txt
	@grep -qx 'RESET VIOLATION stage2_q -> flop q (SRST)' $(RESET_CHECK_DIR)/bad_input/report.txt
	@grep -qx 'RESET VIOLATION stage2_q -> output ready' $(RESET_CHECK_DIR)/bad_input/report.txt
	@grep -qx 'RESET INFO synchronizer first stage hold1_q' $(RESET_CHECK_DIR)/bad_input/report.txt
	@echo "reset check: bad input rejected as expected"

include ci.mk

ifdef DESIGN
include flow/kit.mk
include tools/flow.mk
include flow/$(DESIGN)/settings.mk
-include flow/$(DESIGN)/route.mk

# The last stage of the layout: the ECO's where a design has one
FINAL_STAGE ?= 8_final

RESULTS_DIR := $(BUILD)/$(DESIGN)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOGS        := $(RESULTS_DIR)/logs
STAMPS      := $(RESULTS_DIR)/stamps
DESIGN_DIR  := flow/$(DESIGN)
SDC_FILE    := constraints/$(DESIGN).func.sdc
ABSTRACT_SDC := $(RESULTS_DIR)/abstract.sdc
ABSTRACT_SOURCE ?= 8_final.odb

export DESIGN RESULTS_DIR REPORTS_DIR DESIGN_DIR SDC_FILE RTL_FILES BLACKBOXES PARTITION_CELLS EXTRA_LIBS
export EXTRA_LEFS EXTRA_LIBS_SLOW EXTRA_LIBS_FAST EXTRA_LIBS_TYPICAL RESET_INPUTS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_LAYER_CLOCK
export SCAN_CHAINS SCAN_PORT_OFFSET SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CLOCK_PORT SCAN_NEVER_LAST SCAN_BUFFER SCAN_ENABLE_FANOUT
export PARTITION_CHANNEL SOUTH_STRIP NORTH_GAP MACRO_CORRIDOR NORTH_EDGE_STRIP MACRO_PIN_CHANNEL MACRO_EDGE_GAP
export MACRO_HALO CONTROL_PIN_HALF_WIDTH RING_PIN_HALF_HEIGHT
export PLACE_DENSITY PLACE_OPTIONS PORT_BUFFER ABSTRACT_SDC ABSTRACT_SOURCE PICTURE_GROUPS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_WIRE_LAYER HOLD_MARGIN REPAIR_KEEP_BUFFERS
export ECO_SETUP_MARGIN ECO_RECOVERY_ALLOWANCE ECO_HOLD_MARGIN ECO_TREE_PORTS ECO_TREE_FANOUT ECO_TREE_BUFFER ECO_PORT_BUFFERS ECO_PORT_BUFFER_CELL ECO_HOLD_BUFFER ECO_HOLD_LIMIT ECO_SLEW_TARGET \
  ECO_REPEAT_PORTS ECO_REPEAT_DISTANCE ECO_REPEAT_BUFFER
export CLOCK_ROUTING_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR ROUTE_TIME_LIMIT FILL_CELLS

# STAGE INPUTS
# Every stage hashes its scripts, settings and the stamp of the stage before.
COMMON_INPUTS    := flow/kit.mk flow/common.tcl $(TOOL_FILES) $(DESIGN_DIR)/settings.mk $(SDC_FILE)
synth_inputs     := flow/kit.mk $(TOOL_FILES) $(DESIGN_DIR)/settings.mk $(SDC_FILE) $(RTL_FILES) $(EXTRA_LIBS)
floorplan_inputs := $(COMMON_INPUTS) flow/floorplan.tcl $(filter-out $(DESIGN_DIR)/clock.tcl,$(wildcard $(DESIGN_DIR)/*.tcl)) $(EXTRA_LEFS) $(STAMPS)/synth.sha
pdn_inputs       := $(COMMON_INPUTS) flow/pdn.tcl $(wildcard $(DESIGN_DIR)/pdn*.tcl) $(STAMPS)/floorplan.sha
scan_inputs      := $(COMMON_INPUTS) flow/scan.tcl $(STAMPS)/pdn.sha
place_inputs     := $(COMMON_INPUTS) flow/place.tcl $(STAMPS)/scan.sha
# The abstract follows the stage whose checkpoint it reads (final: 8_final.odb).
abstract_after   := $(word 2,$(subst _, ,$(basename $(ABSTRACT_SOURCE))))
cts_inputs       := $(COMMON_INPUTS) flow/cts.tcl $(wildcard $(DESIGN_DIR)/clock.tcl) $(STAMPS)/place.sha
route_inputs     := $(COMMON_INPUTS) flow/route.tcl flow/route_faults.tcl flow/extract.tcl $(STAMPS)/cts.sha
final_inputs     := $(COMMON_INPUTS) flow/final.tcl flow/extract.tcl $(STAMPS)/route.sha
eco_inputs       := $(COMMON_INPUTS) flow/eco.tcl flow/route_faults.tcl flow/extract.tcl constraints/$(DESIGN).shift.sdc $(STAMPS)/final.sha
abstract_inputs  := $(COMMON_INPUTS) flow/abstract.tcl flow/extract.tcl $(STAMPS)/$(abstract_after).sha

# Each later stage also hashes the values of its own settings, so that a
# change reruns that stage and those after it, and no earlier one.
cts_values   = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_WIRE_LAYER) $(HOLD_MARGIN) $(REPAIR_KEEP_BUFFERS) \
  $(TRUNK_BUFFER) $(CLOCK_PORT_BUFFER) $(BRANCH_DELAY_BUFFER) $(BRANCH_DELAY_STEP) $(PARTITION_LATENCY) \
  $(REGIONAL_GATE_CELL) $(GATE_TREE_MIN_SINKS) $(SMALL_GATE_LEVELS_UP) $(CTS_OPTIONS)
route_values = $(REPAIR_KEEP_BUFFERS) $(CLOCK_ROUTING_LAYERS) $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_SETUP_FLOOR) $(ROUTE_HOLD_FLOOR) $(ROUTE_TIME_LIMIT)
final_values = $(FILL_CELLS)
eco_values   = $(HOLD_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_TREE_PORTS) $(ECO_TREE_FANOUT) $(ECO_TREE_BUFFER) $(ECO_PORT_BUFFERS) \
  $(ECO_PORT_BUFFER_CELL) $(ECO_HOLD_BUFFER) $(ECO_HOLD_LIMIT) $(ECO_SLEW_TARGET) $(ECO_DRIVE_PORTS) $(ECO_DRIVE_CELL) \
  $(ECO_REPEAT_PORTS) $(ECO_REPEAT_DISTANCE) $(ECO_REPEAT_BUFFER) $(ECO_SETUP_MARGIN) $(ECO_RECOVERY_ALLOWANCE)

.PHONY: layout synth floorplan pdn scan place cts route final gds eco abstract picture early targets flat trunk FORCE

layout: place abstract picture
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
scan: $(RESULTS_DIR)/4_scan.odb
place: $(RESULTS_DIR)/5_place.odb
cts: $(RESULTS_DIR)/6_cts.odb
route: $(RESULTS_DIR)/7_route.odb
final: $(RESULTS_DIR)/8_final.odb
gds: $(RESULTS_DIR)/$(FINAL_STAGE).gds
eco: $(RESULTS_DIR)/9_eco.odb
abstract: $(RESULTS_DIR)/abstract/$(DESIGN).lef
PICTURE_STAGE ?= 5_place
picture: $(RESULTS_DIR)/$(PICTURE_STAGE).png

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so its date
# moves with content alone and make's date rule does the rest.
$(STAMPS)/synth.sha: FORCE
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha FORCE
$(STAMPS)/scan.sha: $(STAMPS)/pdn.sha FORCE
$(STAMPS)/place.sha: $(STAMPS)/scan.sha FORCE
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
$(STAMPS)/eco.sha: $(STAMPS)/final.sha FORCE
$(STAMPS)/abstract.sha: $(STAMPS)/$(abstract_after).sha FORCE
$(STAMPS)/%.sha:
	@mkdir -p $(@D)
	@{ sha256sum $(sort $($*_inputs)); echo '$(TOOL_VERSIONS)'; $(if $(strip $($*_values)),echo '$(strip $($*_values))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(DESIGN) $*: inputs changed"; fi

# STAGES
$(RESULTS_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(SYNTHESIS) > $(LOGS)/1_synth.log 2>&1

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(RESULTS_DIR)/1_synth.v
	$(LAYOUT) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

$(RESULTS_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha | $(RESULTS_DIR)/2_floorplan.odb
	$(LAYOUT) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1

$(RESULTS_DIR)/4_scan.odb: $(STAMPS)/scan.sha | $(RESULTS_DIR)/3_pdn.odb
	$(LAYOUT) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1

$(RESULTS_DIR)/5_place.odb: $(STAMPS)/place.sha | $(RESULTS_DIR)/4_scan.odb
	$(LAYOUT) flow/place.tcl > $(LOGS)/5_place.log 2>&1

$(RESULTS_DIR)/6_cts.odb: $(STAMPS)/cts.sha | $(RESULTS_DIR)/5_place.odb
	$(LAYOUT) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1

$(RESULTS_DIR)/7_route.odb: $(STAMPS)/route.sha | $(RESULTS_DIR)/6_cts.odb
	$(LAYOUT) flow/route.tcl > $(LOGS)/7_route.log 2>&1

$(RESULTS_DIR)/8_final.odb: $(STAMPS)/final.sha | $(RESULTS_DIR)/7_route.odb
	$(LAYOUT) flow/final.tcl > $(LOGS)/8_final.log 2>&1

# GDS
# The routed DEF is streamed with the kit's layer map (pins on datatype 251,
# labels on 2), and the kit's cell layouts are merged in by name.
KIT_GDS      := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

$(RESULTS_DIR)/%.gds: $(RESULTS_DIR)/%.odb scripts/def_to_gds.py $(EXTRA_GDS)
	$(GDS_PYTHON) scripts/def_to_gds.py --def $(RESULTS_DIR)/$*.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(EXTRA_LEFS) --gds $(KIT_GDS) $(EXTRA_GDS) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --out $@ > $(LOGS)/$*_gds.log 2>&1

# ECO
# Targeted edits on the routed database, in the shift constraints, whose
# chains and scan inputs the flow's func constraints do not time
# (flow/eco.tcl). Only the nets that they touch are routed again. The first
# round builds the scan_mode tree, buffers the clock pins and adds delay
# buffers at hold endpoints. The second sizes drivers for slew on the first
# round's extracted wires, buffers the scan_mode pin and puts repeaters on
# the long wires below it. The pin's net did not route when this was done in
# one round with the rest. The third sizes again for the slews that the
# second's larger inputs cause upstream, and reads the func constraints, so
# that its delay buffers mend func hold as well; before them it takes out
# delay buffers that setup can't afford and hold can spare.
$(RESULTS_DIR)/9_eco.odb: $(STAMPS)/eco.sha | $(RESULTS_DIR)/8_final.odb
	ECO_SDC=constraints/$(DESIGN).shift.sdc ECO_OUTPUT=9_eco_edits.odb ECO_SLEW_TARGET= ECO_REPEAT_DISTANCE= \
	  ECO_SETUP_MARGIN= $(LAYOUT) flow/eco.tcl > $(LOGS)/9_eco_edits.log 2>&1
	ECO_SDC=constraints/$(DESIGN).shift.sdc ECO_INPUT=9_eco_edits.odb ECO_OUTPUT=9_eco_drive.odb ECO_TREE_PORTS= \
	  ECO_PORT_BUFFERS="$(ECO_DRIVE_PORTS)" ECO_PORT_BUFFER_CELL=$(ECO_DRIVE_CELL) ECO_SETUP_MARGIN= \
	  $(LAYOUT) flow/eco.tcl > $(LOGS)/9_eco_drive.log 2>&1
	ECO_SDC=$(SDC_FILE) ECO_INPUT=9_eco_drive.odb ECO_TREE_PORTS= ECO_PORT_BUFFERS= \
	  ECO_REPEAT_DISTANCE= $(LAYOUT) flow/eco.tcl > $(LOGS)/9_eco.log 2>&1

# One session for each corner's timing view
$(RESULTS_DIR)/abstract/$(DESIGN).lef: $(STAMPS)/abstract.sha | $(RESULTS_DIR)/$(ABSTRACT_SOURCE)
	grep -v set_driving_cell $(SDC_FILE) > $(ABSTRACT_SDC)
	for corner in fast typical slow; do \
	  ABSTRACT_CORNER=$$corner $(LAYOUT) flow/abstract.tcl > $(LOGS)/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb scripts/picture.tcl scripts/picture_view.tcl
	PICTURE_DEF=$(RESULTS_DIR)/$*.def PICTURE_FILE=$@ $(PICTURE) scripts/picture.tcl > $(LOGS)/$*_picture.log 2>&1

# Any script in the design's setting, for reports and checks of one's own:
#   make DESIGN=aisne_mc script SCRIPT=scripts/NAME.tcl
script:
	$(LAYOUT) $(SCRIPT)

# EARLY SIGN-OFF
early: $(RESULTS_DIR)/5_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS_DIR)/5_place.def --out $(BUILD)/signoff/early_$(DESIGN)

# TARGETS
# The specification's targets that sign-off does not measure, on the finished
# layout and the scan-stage netlist. TARGETS_DEF and TARGETS_SCAN_DEF point
# the check at other DEFs.
TARGETS_DEF      ?= $(RESULTS_DIR)/$(FINAL_STAGE).def
TARGETS_SCAN_DEF ?= $(RESULTS_DIR)/4_scan.def

targets:
	@mkdir -p $(REPORTS_DIR)
	@TARGETS_DEF=$(TARGETS_DEF) TARGETS_SCAN_DEF=$(TARGETS_SCAN_DEF) $(LAYOUT) scripts/check_targets.tcl \
	  > $(REPORTS_DIR)/targets.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|INFO) |^[0-9]+ passed' $(REPORTS_DIR)/targets.log; \
	  if [ $$status -eq 0 ] && ! grep -qE '^[0-9]+ passed, 0 failed$$' $(REPORTS_DIR)/targets.log; then \
	    echo "CHECK targets FAIL the check ended without its summary, see $(REPORTS_DIR)/targets.log"; exit 1; fi; \
	  exit $$status

# FLAT TIMING
# The routed netlists of the top and of its partition, linked as one design,
# each partition instance with the partition's SPEF. One session for each
# mode and corner, then a verdict over all of them. FLAT_ESTIMATE names an
# unrouted checkpoint of the top (5_place, 6_cts) whose wires are estimated
# from placement instead, and every figure is then marked as an estimate.
FLAT_PARTITION ?= $(firstword $(PARTITION_CELLS))
FLAT_MODES     ?= func shift
FLAT_SDC_DIR   ?= constraints
FLAT_DIR       ?= $(RESULTS_DIR)/flat
FLAT_REPORTS   ?= $(REPORTS_DIR)
ifdef FLAT_ESTIMATE
FLAT_ESTIMATE_ODB  ?= $(RESULTS_DIR)/$(FLAT_ESTIMATE).odb
FLAT_TOP_NETLIST   ?= $(FLAT_DIR)/$(DESIGN).$(FLAT_ESTIMATE).v
FLAT_TOP_SPEF      ?= $(FLAT_DIR)/$(DESIGN).$(FLAT_ESTIMATE).spef
FLAT_TOP_ESTIMATED := 1
endif
FLAT_TOP_NETLIST       ?= $(RESULTS_DIR)/$(FINAL_STAGE).v
FLAT_TOP_SPEF          ?= $(RESULTS_DIR)/$(FINAL_STAGE).spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(FLAT_PARTITION)/8_final.v
FLAT_PARTITION_SPEF    ?= $(BUILD)/$(FLAT_PARTITION)/8_final.spef
export FLAT_PARTITION FLAT_MODES FLAT_DIR FLAT_REPORTS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_ESTIMATED
export FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF

flat:
	@mkdir -p $(FLAT_DIR) $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/flat_*.summary.txt $(FLAT_REPORTS)/flat_summary.txt
ifdef FLAT_ESTIMATE
	FLAT_ESTIMATE_ODB=$(FLAT_ESTIMATE_ODB) $(LAYOUT) scripts/flat_top_estimate.tcl \
	  > $(FLAT_DIR)/estimate.log 2>&1
endif
	@for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  echo "flat timing: $$mode $$corner"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$(DESIGN).$$mode.sdc \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1; \
	  grep '^FLAT' $(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	done; done
	@FLAT_STEP=verdict $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_verdict.log 2>&1; \
	  status=$$?; grep '^FLAT' $(FLAT_DIR)/flat_verdict.log | tail -n 1; exit $$status

# TRUNK REPORT
# Tap latencies, insertion delay, skew, the gated share and gate enable setup
# on the flat design of flat timing in func. The fast corner's session runs
# first and leaves its tables for the slow corner's report. FLAT_ESTIMATE
# works as for flat timing, with the estimated top kept in TRUNK_DIR.
TRUNK_DIR     ?= $(RESULTS_DIR)/trunk
TRUNK_REPORTS ?= $(REPORTS_DIR)
export TRUNK_DIR TRUNK_REPORTS
ifdef FLAT_ESTIMATE
trunk: FLAT_DIR = $(TRUNK_DIR)
endif

trunk:
	@mkdir -p $(TRUNK_DIR) $(TRUNK_REPORTS)
	@rm -f $(addprefix $(TRUNK_REPORTS)/,trunk.txt trunk_summary.txt trunk_fast.txt)
ifdef FLAT_ESTIMATE
	FLAT_ESTIMATE_ODB=$(FLAT_ESTIMATE_ODB) $(LAYOUT) scripts/flat_top_estimate.tcl \
	  > $(TRUNK_DIR)/estimate.log 2>&1
endif
	@for corner in fast slow; do \
	  FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$(DESIGN).func.sdc \
	    $(LAYOUT) scripts/trunk_report.tcl > $(TRUNK_DIR)/trunk_$$corner.log 2>&1; \
	  status=$$?; grep '^TRUNK' $(TRUNK_DIR)/trunk_$$corner.log; \
	  if [ $$status -ne 0 ] && ! grep -qE "^TRUNK (VERDICT FAIL|$$corner ERROR)" $(TRUNK_DIR)/trunk_$$corner.log; then \
	    echo "TRUNK $$corner ERROR the session stopped without a verdict, see $(TRUNK_DIR)/trunk_$$corner.log"; exit 2; fi; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	@grep -q '^TRUNK VERDICT PASS' $(TRUNK_REPORTS)/trunk_summary.txt || \
	  { echo "TRUNK ERROR no verdict in $(TRUNK_REPORTS)/trunk_summary.txt"; exit 2; }

FORCE:
endif

# BUMPS
# The top's bump feed points for sign-off's IR drop, from its power grid
signoff/aisne_mc.power.toml: build/aisne_mc/3_pdn.odb scripts/power_sources.tcl
	$(MAKE) --no-print-directory DESIGN=aisne_mc script SCRIPT=scripts/power_sources.tcl \
	  POWER_SOURCES=$@ > build/aisne_mc/logs/power_sources.log 2>&1

# README PICTURE
# The README's picture is the top's routed picture, reduced to 800 pixels.
doc/aisne_mc_route.png: build/aisne_mc/$(TOP_FINAL_STAGE).png
	convert $< -resize 800x $@

include views.mk
