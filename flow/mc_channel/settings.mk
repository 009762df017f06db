# SYNTHESIS
TOP          := mc_channel
RTL_FILES    := $(addprefix rtl/,mc_pkg.sv mc_clock_gate.sv mc_sync.sv mc_crc8.sv mc_dbi.sv \
  mc_request_queue.sv mc_bank_timers.sv mc_scheduler.sv mc_replay_tracker.sv mc_power_control.sv \
  mc_write_path.sv mc_read_path.sv mc_channel.sv)
BLACKBOXES   :=
RESET_INPUTS := rst_mc_n

# FLOORPLAN
CORE_UTILIZATION      := 58
CORE_ASPECT           := 2.26
CORE_MARGIN           := 0.54
# The frozen outline (flow/mc_channel/outline.tcl)
FROZEN_CORE_SITES     := 1193
FROZEN_CORE_ROWS      := 539
TAP_DISTANCE          := 24
MIN_ROUTING_LAYER     := M2
MAX_ROUTING_LAYER     := M6
PIN_LAYERS_HORIZONTAL := M4
PIN_LAYERS_VERTICAL   := M3 M5
PIN_LAYER_CLOCK       := M5
export FROZEN_CORE_SITES FROZEN_CORE_ROWS

# SCAN
SCAN_CHAINS     := clk_mc clk_mc clk_mc clk_mc
SCAN_ENABLE     := scan_en
SCAN_IN         := scan_in
SCAN_OUT        := scan_out
SCAN_CLOCK_PORT :=
SCAN_NEVER_LAST := *sync_stage1*
SCAN_BUFFER     := BUFx4_ASAP7_75t_R
SCAN_ENABLE_FANOUT := 24

# PLACEMENT
PLACE_DENSITY := 0.66
PORT_BUFFER   := BUFx2_ASAP7_75t_R

# PICTURES
PICTURE_GROUPS := u_request_queue* u_scheduler* u_bank_timers* u_replay_tracker* u_power_control* u_write_path* u_read_path*
