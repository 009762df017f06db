include = "signoff/mc_channel.limits.toml"
design = "designs/mc_channel.json"

[files]
synth = "build/mc_channel/1_synth.v"
def = "build/mc_channel/8_final.def"
gds = "build/mc_channel/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mc_channel.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
