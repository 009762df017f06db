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
