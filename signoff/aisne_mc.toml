include = ["signoff/aisne_mc.limits.toml", "signoff/aisne_mc.power.toml"]
design = "design.json"

[files]
synth = "build/aisne_mc/1_synth.v"
def = "build/aisne_mc/9_eco.def"
gds = "build/aisne_mc/9_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aisne_mc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisne_mc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "mc_channel"
lef = "build/mc_channel/abstract/mc_channel.lef"
gds = "build/mc_channel/8_final.gds"
report = "build/signoff/mc_channel/report.json"
lib = { slow = "build/mc_channel/abstract/mc_channel_slow.lib", typical = "build/mc_channel/abstract/mc_channel_typical.lib", fast = "build/mc_channel/abstract/mc_channel_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# PORT BUDGETS
# The specification's budgets for the DFI, fabric, AHB-Lite and ring ports
# stand in the limits file. The scan ports of the func mode are held by case
# analysis. The func SDC gives the memory-side scan ports and scan_en 500 ps
# and the fabric-side scan ports (bits 32 and 33) 400 ps, and the 0.4 ns below
# is the floor that none of them may be easier than. The resets are
# asynchronous inputs that reach only the first stages of the reset
# synchronizers, so they have no budget, only the SDC's bound on their wire.
# Every port has the same driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift runs at 10 ns, and every port gets 4 ns outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# UNUSED INTERFACE SIGNALS
# The register port is a 64-word block of 32-bit registers: it decodes
# address bits 7:2 only, accepts every transfer as a single one (hburst and
# the address-phase NONSEQ/SEQ distinction in htrans[0] carry nothing that
# it needs), ignores protection (hprot), and never answers with an error.
# No settings register has bit 31, so hwdata[31] is read by none.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[31]"]
reason = "AHB-Lite register port of 64 word registers: address bits outside 7:2, the burst kind, the SEQ/NONSEQ bit and protection select nothing in it, and no register holds data bit 31"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register port answers every transfer with OKAY: unmapped addresses read zero and writes to them are dropped"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["g_channel[*].u_reset_sync_mc.sync_stage1_q", "g_channel[*].u_reset_sync_mc_in_fab.sync_stage1_q", "u_reset_sync_mc_in_fab.sync_stage1_q"]
stages = 2
reason = "outside pin, sampled only by the first of two flops in each domain that it resets; every reset inside the block, the partition's included, comes from a second stage and changes at an edge of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["g_channel[*].u_reset_sync_fab.sync_stage1_q", "g_channel[*].u_reset_sync_fab_in_mc.sync_stage1_q", "u_reset_sync_fab.sync_stage1_q"]
stages = 2
reason = "outside pin, sampled only by the first of two flops in each domain that it resets; every reset inside the block comes from a second stage and changes at an edge of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_command_fifo.write_pointer_gray", "g_channel[*].u_command_fifo.read_pointer_gray", "g_channel[*].g_release[*].u_release_fifo.write_pointer_gray", "g_channel[*].g_release[*].u_release_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.settings_request", "g_channel[*].u_gate_control.settings_ack", "g_channel[*].u_fabric_port.rebuild_request", "g_channel[*].u_entry_tracker.rebuild_done"]
reason = "four-phase request and acknowledge levels of the settings transfer and of the free-list rebuild"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_channel.pwr_idle", "g_channel[*].u_channel.pwr_self_refresh", "g_channel[*].u_gate_control.cfg_valid", "g_channel[*].u_gate_control.channel_ready"]
reason = "status levels read by the register port; each bit is sampled on its own and may lag by the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_command_fifo.storage"]
to = ["g_channel[*].u_entry_tracker.req_addr", "g_channel[*].u_entry_tracker.req_index", "g_channel[*].u_entry_tracker.req_write"]
reason = "FIFO words, written before the write pointer that makes them visible passes its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].g_release[*].u_release_fifo.storage"]
to = ["g_channel[*].u_fabric_port.release_q_data"]
reason = "FIFO words, written before the write pointer that makes them visible passes its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.settings_east", "u_ahb_regs.settings_west", "u_ahb_regs.settings_self_refresh"]
to = ["g_channel[*].u_gate_control.settings_copy", "g_channel[*].u_gate_control.cfg_self_refresh"]
reason = "settings copies held stable from the request until the acknowledge; the copy's clock gate opens on the synchronized request"
