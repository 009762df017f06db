# SYNTHESIS
# The partition is a black box timed by its own abstract; its RTL only
# declares the ports here.
TOP          := aisne_mc
RTL_FILES    := $(addprefix rtl/,mc_pkg.sv mc_clock_gate.sv mc_sync.sv mc_reset_sync.sv mc_clock_mux.sv \
  mc_sram_64x64.sv mc_fabric_port.sv mc_command_fifo.sv mc_entry_tracker.sv mc_write_buffer.sv \
  mc_read_buffer.sv mc_ahb_regs.sv mc_gate_control.sv mc_ring_stage.sv mc_channel.sv aisne_mc.sv)
BLACKBOXES   := mc_channel
PARTITION_CELLS := mc_channel
RESET_INPUTS :=
PARTITION_DIR      := $(BUILD)/mc_channel/abstract
EXTRA_LIBS         := $(PARTITION_DIR)/mc_channel_slow.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
EXTRA_LIBS_SLOW    := $(PARTITION_DIR)/mc_channel_slow.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
EXTRA_LIBS_FAST    := $(PARTITION_DIR)/mc_channel_fast.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
EXTRA_LIBS_TYPICAL := $(PARTITION_DIR)/mc_channel_typical.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
EXTRA_LEFS         := $(PARTITION_DIR)/mc_channel.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# FLOORPLAN
CORE_UTILIZATION      := 52
CORE_MARGIN           := 2.16
TAP_DISTANCE          := 24
MIN_ROUTING_LAYER     := M2
MAX_ROUTING_LAYER     := M7
PIN_LAYERS_HORIZONTAL := M4 M6
PIN_LAYERS_VERTICAL   := M5 M7
PIN_LAYER_CLOCK       := M5
PARTITION_CHANNEL     := 7
BLOCK_GRID            := 0.432
MACRO_ROW_GRID        := 2.16
SOUTH_STRIP           := 8
NORTH_GAP             := 8
MACRO_CORRIDOR        := 8
NORTH_EDGE_STRIP      := 4
MACRO_PIN_CHANNEL     := 6
MACRO_EDGE_GAP        := 1
MACRO_HALO            := 1
CONTROL_PIN_HALF_WIDTH := 12
RING_PIN_HALF_HEIGHT  := 20
PORT_BUFFER_BAND      := 3
REGIONAL_GATE_BOX     := 6
MASK_PINS_PER_TIE     := 8
JOIN_FANOUT_LIMIT     := 32
CHANNEL_DENSITY       := 0.62
REGISTER_CORRIDOR_WIDTH := 80
SETTINGS_COPY_WIDTH   := 16
RING_BUFFER_STRIP     := 4
export BLOCK_GRID MACRO_ROW_GRID PORT_BUFFER_BAND REGIONAL_GATE_BOX MASK_PINS_PER_TIE JOIN_FANOUT_LIMIT CHANNEL_DENSITY \
  REGISTER_CORRIDOR_WIDTH SETTINGS_COPY_WIDTH RING_BUFFER_STRIP

# POWER GRID
# Flip-chip bumps of VDD and VSS alternate on this grid, so each rail's
# nearest bumps stand one diagonal (37.2 um) apart.
BUMP_PITCH_X := 24.48
BUMP_PITCH_Y := 28.08
BUMP_PAD     := 16
BUMP_LAYER   := M9
export BUMP_PITCH_X BUMP_PITCH_Y BUMP_PAD BUMP_LAYER

# SCAN
SCAN_CHAINS      := clk_fab clk_fab clk_mc clk_mc
SCAN_PORT_OFFSET := 32
SCAN_ENABLE      := scan_en
SCAN_IN          := scan_in
SCAN_OUT         := scan_out
SCAN_CLOCK_PORT  := scan_clk
SCAN_NEVER_LAST  := *sync_stage1*
SCAN_BUFFER      := BUFx4_ASAP7_75t_R
SCAN_ENABLE_FANOUT := 24
SCAN_LANE_WIDTH    := 6
SCAN_TREE_UPPER_BUFFER := BUFx8_ASAP7_75t_R
SCAN_MODE_TREE_PORTS   := scan_mode
SCAN_MODE_TREE_FANOUT  := 8
SCAN_MODE_TREE_SPAN    := 50
SCAN_MODE_TREE_UPPER_FANOUT := 2
SCAN_MODE_PORT_BUFFER  := BUFx16f_ASAP7_75t_SL
SCAN_REPEAT_DISTANCE   := 80
SCAN_REPEAT_BUFFER     := BUFx8_ASAP7_75t_R
RESET_TREE_PORTS   := rst_mc_n rst_fab_n
RESET_TREE_FANOUT  := 6
export SCAN_LANE_WIDTH RESET_TREE_PORTS RESET_TREE_FANOUT SCAN_TREE_UPPER_BUFFER SCAN_MODE_TREE_PORTS \
  SCAN_MODE_TREE_FANOUT SCAN_MODE_TREE_SPAN SCAN_MODE_TREE_UPPER_FANOUT SCAN_MODE_PORT_BUFFER SCAN_REPEAT_DISTANCE SCAN_REPEAT_BUFFER

# PLACEMENT
PLACE_DENSITY := 0.60
PORT_BUFFER   := BUFx2_ASAP7_75t_R

# PICTURES
PICTURE_GROUPS := *u_fabric_port* *u_command_fifo* *u_entry_tracker* *u_gate_control* u_ahb_regs* u_ring_stage*
