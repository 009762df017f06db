# FOUR-STATE SIMULATION
# poppy runs the reset bench on the RTL from all-X, then twice with the
# design started from random two-state values. Run as:
#   make -f tools/four_state.mk four-state four-state-bad
FOUR_STATE_DIR     ?= build/four_state
FOUR_STATE_BAD_DIR ?= build/four_state_bad
FOUR_STATE_BENCH   ?= tests/cases/four_state_tb.sv
FOUR_STATE_SEEDS   ?= 1 2
FOUR_STATE_THREADS ?= 2

# The clock gate's kit model is read where the kit keeps it.
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_MACRO := rtl/sim/fakeregfile_64x64.sv
FOUR_STATE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# poppy notes its known fault 1357 on the kit's latch table in the clock
# gate model (values may differ from run to run) at some runs, so its own
# switch for that fault is always set.
SIMULATE = POPPY_OFF=link poppy sim --timescale 1ns/1ps --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) \
  --top four_state_tb

# A run passes on exit status 0 with the bench's verdict as its last line.
# $(1) file list, $(2) seed, $(3) more options, $(4) log
four_state_run = $(SIMULATE) -f $(1) --seed $(2) $(3) > $(4) 2>&1; \
  status=$$?; tail -n 2 $(4); test $$status -eq 0 && test "$$(tail -n 1 $(4))" = "FOUR STATE PASS"

random_start = --two-state=random:$(1) --two-state-module aisne_mc

.PHONY: four-state four-state-bad four-state-inputs

four-state-inputs:
	@test -n "$(FLOW_HOME)" -a -f "$(FOUR_STATE_CELLS)" || { echo "missing kit cell models: $(FOUR_STATE_CELLS)"; exit 1; }
	@test -n "$(FOUR_STATE_RTL)" || { echo "no RTL files in design.json"; exit 1; }

four-state: four-state-inputs
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_MACRO) $(FOUR_STATE_CELLS) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/files.f
	@status=0; \
	echo "four-state, seed 1"; \
	$(call four_state_run,$(FOUR_STATE_DIR)/files.f,1,,$(FOUR_STATE_DIR)/four_state.log) || status=1; \
	for seed in $(FOUR_STATE_SEEDS); do \
	  echo "random two-state start, seed $$seed"; \
	  $(call four_state_run,$(FOUR_STATE_DIR)/files.f,$$seed,$(call random_start,$$seed),$(FOUR_STATE_DIR)/random_$$seed.log) || status=1; \
	done; \
	exit $$status

# The same bench on a copy of the RTL without the reset of dfi_cke_n must
# fail, with that output unknown after the power-up reset.
four-state-bad: four-state-inputs
	rm -rf $(FOUR_STATE_BAD_DIR)
	mkdir -p $(FOUR_STATE_BAD_DIR)
	cp -r rtl $(FOUR_STATE_BAD_DIR)/rtl
	sed -i '/CLOCK ENABLE AND EXITS/,/end else begin/{/dfi_cke_n <= 1.b0;/d}' $(FOUR_STATE_BAD_DIR)/rtl/mc_power_control.sv
	test "$$(diff rtl/mc_power_control.sv $(FOUR_STATE_BAD_DIR)/rtl/mc_power_control.sv | grep -c '^[<>]')" = 1
	printf '%s\n' $(addprefix $(FOUR_STATE_BAD_DIR)/,$(FOUR_STATE_RTL) $(FOUR_STATE_MACRO)) $(FOUR_STATE_CELLS) \
	  $(FOUR_STATE_BENCH) > $(FOUR_STATE_BAD_DIR)/files.f
	@if $(call four_state_run,$(FOUR_STATE_BAD_DIR)/files.f,1,,$(FOUR_STATE_BAD_DIR)/four_state.log); then \
	  echo "the bench passed an RTL copy without the reset of dfi_cke_n"; exit 1; fi
	grep -q '^CHECK power_up known_dfi_cke_n FAIL' $(FOUR_STATE_BAD_DIR)/four_state.log
	@echo "four-state: missing reset rejected as expected"
