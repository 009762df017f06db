# EQUIVALENCE
# eqcheck proves the partition's placed netlist, with its scan chains
# stitched, equal to the RTL. Run as: make -f tools/equivalence.mk equivalence
EQUIVALENCE_DESIGN  ?= mc_channel
EQUIVALENCE_STAGE   ?= 5_place
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET  ?= 1800
THREADS ?= $(EQUIVALENCE_THREADS)
BUILD   ?= build

include flow/kit.mk
include tools/flow.mk
include flow/$(EQUIVALENCE_DESIGN)/settings.mk

RESULTS_DIR := $(BUILD)/$(EQUIVALENCE_DESIGN)
export TECH_LEF CELL_LEF RESULTS_DIR

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its working folder, so it runs in the resolved folder with its inputs in
# the folder below.
EQUIVALENCE_DIR    = $(realpath $(RESULTS_DIR))/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs

REFERENCE   = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW) $(EXTRA_LIBS_SLOW)) \
  $(addprefix --blackbox ,$(BLACKBOXES)) --remove-port $(SCAN_OUT) --threads $(EQUIVALENCE_THREADS)
EQUIVALENCE = python3 tools/equivalence.py

.PHONY: equivalence
.NOTPARALLEL:

equivalence:
	@test -f $(RESULTS_DIR)/$(EQUIVALENCE_STAGE).odb || { echo "missing $(RESULTS_DIR)/$(EQUIVALENCE_STAGE).odb"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)
	NETLIST_STAGE=$(EQUIVALENCE_STAGE) NETLIST_FILE=$(EQUIVALENCE_INPUTS)/netlist.v \
	  $(LAYOUT) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	$(REFERENCE) --findings $(EQUIVALENCE_INPUTS)/reference.findings -o $(EQUIVALENCE_INPUTS)/reference.v \
	  $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(EQUIVALENCE) --folder $(EQUIVALENCE_DIR) --top $(TOP) --clock clk_mc --scan-enable $(SCAN_ENABLE) \
	  --scan-out $(SCAN_OUT) --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $(LIB_SLOW) $(EXTRA_LIBS_SLOW)

# The same proof must fail once one gate of the netlist is changed (an AND
# made an OR), so a pass is seen to mean something.
EQUIVALENCE_BAD_DIR = $(realpath $(RESULTS_DIR))/equivalence_bad_input

.PHONY: equivalence-bad-input

equivalence-bad-input:
	@test -f $(EQUIVALENCE_INPUTS)/reference.v || { echo "run the equivalence target first"; exit 1; }
	rm -rf $(EQUIVALENCE_BAD_DIR)
	mkdir -p $(EQUIVALENCE_BAD_DIR)/inputs
	cp $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/reference.v.boxes $(EQUIVALENCE_BAD_DIR)/inputs/
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIVALENCE_INPUTS)/netlist.v > $(EQUIVALENCE_BAD_DIR)/inputs/netlist.v
	! cmp -s $(EQUIVALENCE_INPUTS)/netlist.v $(EQUIVALENCE_BAD_DIR)/inputs/netlist.v
	if $(EQUIVALENCE) --folder $(EQUIVALENCE_BAD_DIR) --top $(TOP) --clock clk_mc --scan-enable $(SCAN_ENABLE) \
	  --scan-out $(SCAN_OUT) --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $(LIB_SLOW) $(EXTRA_LIBS_SLOW); then \
	  echo "the changed netlist passed"; exit 1; fi
	grep -q '"exit": 1,' $(EQUIVALENCE_BAD_DIR)/result.json
	@echo "equivalence: changed netlist rejected as expected"
