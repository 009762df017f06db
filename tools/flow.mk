# SYNTHESIS
# gatesyn runs the Tcl script with the design's settings in the environment.
SYNTHESIS = gatesyn --run-record $(REPORTS_DIR)/synth.run.json tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's commands; each stage script runs in a fresh session.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# PICTURES
# laypnr draws nothing, so pictures come from OpenROAD's viewer, headless.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Files that decide what these commands build, besides the scripts
TOOL_FILES = tools/flow.mk tools/synth.tcl
TOOL_VERSIONS = $(shell gatesyn --version 2>&1; laypnr --version 2>&1)
