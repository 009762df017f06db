include = "signoff/aisne_mc.limits.toml"
design = "design.json"

[files]
synth = "build/aisne_mc/1_synth.v"
def = "build/aisne_mc/8_final.def"
gds = "build/aisne_mc/8_final.gds"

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
lib = { slow = "build/mc_channel/abstract/mc_channel_slow.lib", typical = "build/mc_channel/abstract/mc_channel_typical.lib", fast = "build/mc_channel/abstract/mc_channel_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# PORT BUDGETS
# The specification's budgets for the DFI, fabric, AHB-Lite and ring ports
# are locked. The scan ports of the func mode are held by case analysis and
# get the fabric budget; the resets are asynchronous and bounded by their
# synchronizers. Every port has the same driver and load.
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
