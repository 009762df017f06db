# SCAN SHIFT SIMULATION
# poppy shifts a stream through every chain of a netlist in shift mode and
# checks it at scan_out against the chain lengths and polarities that
# scripts/scan_chains.py traces from the same netlist. Run as:
#   make -f tools/scan_shift.mk scan-shift scan-shift-bad-input
# The top runs on its routed netlist unless SCAN_SHIFT_TOP_NETLIST names
# another, such as the placed one that the rule below writes:
#   make -f tools/scan_shift.mk scan-shift-aisne_mc \
#     SCAN_SHIFT_TOP_NETLIST=build/scan_shift/netlists/aisne_mc_5_place.v
BUILD                        ?= build
SCAN_SHIFT_DIR               ?= $(BUILD)/scan_shift
SCAN_SHIFT_BAD_DIR           ?= $(SCAN_SHIFT_DIR)/bad_input
SCAN_SHIFT_BENCH             ?= tests/cases/scan_shift_tb.sv
SCAN_SHIFT_PARTITION_NETLIST ?= $(BUILD)/mc_channel/8_final.v
SCAN_SHIFT_TOP_NETLIST       ?= $(BUILD)/aisne_mc/9_eco.v
SCAN_SHIFT_THREADS           ?= 4

ifndef KIT_DIR
include flow/kit.mk
endif
ifndef LAYOUT
include tools/flow.mk
endif

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed, written into the
# build folder.
SCAN_SHIFT_KIT_MODELS := $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_SHIFT_VT_MODELS  := $(SCAN_SHIFT_DIR)/cells/cells_L.v $(SCAN_SHIFT_DIR)/cells/cells_SL.v
SCAN_SHIFT_MACRO      := rtl/sim/fakeregfile_64x64.sv

$(SCAN_SHIFT_DIR)/cells/cells_%.v: $(SCAN_SHIFT_KIT_MODELS)
	mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The tracer reads pin directions from the RVT models and takes them for
# every Vt of a cell.
SCAN_SHIFT_TRACE = python3 scripts/scan_chains.py --models $(SCAN_SHIFT_KIT_MODELS) $(SCAN_SHIFT_MACRO)

# The netlists run from X with zero delays (-nospecify). poppy's switch for
# its known fault 1357 on the kit's latch table is set, as in the four-state
# run, because the clock gate models hold that table.
SCAN_SHIFT_SIMULATE = POPPY_OFF=link poppy sim --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS) -nospecify --top scan_shift_tb

# $(1) netlists with partitions first, $(2) folder
scan_shift_files = printf '%s\n' $(SCAN_SHIFT_KIT_MODELS) $(SCAN_SHIFT_VT_MODELS) $(SCAN_SHIFT_MACRO) $(1) \
  $(SCAN_SHIFT_BENCH) > $(2)/files.f

# A run passes on exit status 0 with the bench's verdict PASS. poppy prints
# its warnings after the run, so the verdict is not the last line.
# $(1) folder, $(2) folder of the chain include
scan_shift_run = $(SCAN_SHIFT_SIMULATE) +incdir+$(2) -f $(1)/files.f > $(1)/scan_shift.log 2>&1; \
  status=$$?; grep -E '^(CHAIN|  chain|[0-9]+ passed)' $(1)/scan_shift.log; \
  test $$status -eq 0 && test "$$(grep -E '^SCAN SHIFT (PASS|FAIL)$$' $(1)/scan_shift.log)" = "SCAN SHIFT PASS"

# $(1) top, $(2) netlists with partitions first, $(3) folder
define scan_shift_level
	rm -rf $(3)
	mkdir -p $(3)
	$(SCAN_SHIFT_TRACE) --netlist $(2) --top $(1) --include $(3)/scan_chains.svh --report $(3)/scan_chains.txt
	@$(call scan_shift_files,$(2),$(3))
	@echo "scan shift $(1): $(2)"
	@$(call scan_shift_run,$(3),$(3))
endef

.PHONY: scan-shift scan-shift-mc_channel scan-shift-aisne_mc scan-shift-bad-input

scan-shift: scan-shift-mc_channel scan-shift-aisne_mc

scan-shift-mc_channel: $(SCAN_SHIFT_VT_MODELS) $(SCAN_SHIFT_PARTITION_NETLIST)
	$(call scan_shift_level,mc_channel,$(SCAN_SHIFT_PARTITION_NETLIST),$(SCAN_SHIFT_DIR)/mc_channel)

scan-shift-aisne_mc: $(SCAN_SHIFT_VT_MODELS) $(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_TOP_NETLIST)
	$(call scan_shift_level,aisne_mc,$(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_DIR)/aisne_mc)

# TOP NETLIST BEFORE ROUTING
# Written from the top's checkpoint of that stage, for runs ahead of its
# routed netlist.
$(SCAN_SHIFT_DIR)/netlists/aisne_mc_%.v: THREADS = $(SCAN_SHIFT_THREADS)
$(SCAN_SHIFT_DIR)/netlists/aisne_mc_%.v: $(BUILD)/aisne_mc/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	RESULTS_DIR=$(BUILD)/aisne_mc NETLIST_STAGE=$* NETLIST_FILE=$@ \
	  $(LAYOUT) scripts/write_netlist.tcl > $(@D)/aisne_mc_$*.log 2>&1

# BROKEN CHAIN
# The partition's netlist with the scan inputs of flops 600 and 700 of chain
# 0 swapped, which cuts 100 flops out of the chain into a loop. The trace of
# that netlist must fail on the flops left off every chain, and the bench,
# given the intact netlist's chains, must measure chain 0 100 flops short.
SCAN_SHIFT_BAD_NETLIST = $(SCAN_SHIFT_BAD_DIR)/mc_channel_broken.v

scan-shift-bad-input: $(SCAN_SHIFT_VT_MODELS) $(SCAN_SHIFT_PARTITION_NETLIST)
	rm -rf $(SCAN_SHIFT_BAD_DIR)
	mkdir -p $(SCAN_SHIFT_BAD_DIR)/intact
	$(SCAN_SHIFT_TRACE) --netlist $(SCAN_SHIFT_PARTITION_NETLIST) --top mc_channel \
	  --include $(SCAN_SHIFT_BAD_DIR)/intact/scan_chains.svh --report $(SCAN_SHIFT_BAD_DIR)/intact/scan_chains.txt \
	  > $(SCAN_SHIFT_BAD_DIR)/intact/trace.log
	python3 scripts/scan_break.py --netlist $(SCAN_SHIFT_PARTITION_NETLIST) \
	  --report $(SCAN_SHIFT_BAD_DIR)/intact/scan_chains.txt --module mc_channel --chain 0 --positions 600 700 \
	  --out $(SCAN_SHIFT_BAD_NETLIST)
	test "$$(diff $(SCAN_SHIFT_PARTITION_NETLIST) $(SCAN_SHIFT_BAD_NETLIST) | grep -c '^[<>]')" = 4
	@if $(SCAN_SHIFT_TRACE) --netlist $(SCAN_SHIFT_BAD_NETLIST) --top mc_channel \
	  --include $(SCAN_SHIFT_BAD_DIR)/broken.svh --report $(SCAN_SHIFT_BAD_DIR)/broken.txt \
	  > $(SCAN_SHIFT_BAD_DIR)/trace.log; then echo "the chain trace passed a broken chain"; exit 1; fi
	grep '^scan chains: FAIL 100 of [0-9]* scan flops of mc_channel are on no chain' $(SCAN_SHIFT_BAD_DIR)/trace.log
	@$(call scan_shift_files,$(SCAN_SHIFT_BAD_NETLIST),$(SCAN_SHIFT_BAD_DIR))
	@if $(call scan_shift_run,$(SCAN_SHIFT_BAD_DIR),$(SCAN_SHIFT_BAD_DIR)/intact); then \
	  echo "the bench passed a broken chain"; exit 1; fi
	@length=$$(sed -n 's/^chain 0 mc_channel .* length \([0-9]*\) .*/\1/p' $(SCAN_SHIFT_BAD_DIR)/intact/scan_chains.txt); \
	  grep -q "^CHAIN 0 FAIL length $$length measured $$((length - 100)) " $(SCAN_SHIFT_BAD_DIR)/scan_shift.log && \
	  grep -qx '3 passed, 1 failed' $(SCAN_SHIFT_BAD_DIR)/scan_shift.log
	@echo "scan shift: broken chain rejected as expected"
