# ASAP7 views, read at run time from the installed platform
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(KIT_DIR)/lib/NLDM
KIT_VTS        := R L SL

# LIBERTY BY CORNER
kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
export LIB_SLOW    := $(call kit_libs,SS)
export LIB_FAST    := $(call kit_libs,FF)
export LIB_TYPICAL := $(call kit_libs,TT)

# LEF
export TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ROWS, TRACKS AND WIRES
export PLACE_SITE    := asap7sc7p5t
export TRACKS_TCL    := $(KIT_DIR)/openRoad/make_tracks.tcl
export RC_TCL        := $(KIT_DIR)/setRC.tcl
export RCX_RULES     := $(KIT_DIR)/rcx_patterns.rules
export TAP_CELL      := TAPCELL_ASAP7_75t_R
export TIE_HIGH_CELL := TIEHIx1_ASAP7_75t_R
export TIE_LOW_CELL  := TIELOx1_ASAP7_75t_R

# CELLS KEPT OUT OF SYNTHESIS
# Every inferred flop must have a scan twin (DFFHQN to SDFH), so the flops
# with a Q output and the latches are barred. The fractional drives have poor
# pin access. Scan flops come only from the scan stage, and clock gates only
# from the RTL wrappers.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF*

# Scan flop for each flop that synthesis may infer
export SCAN_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
