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

# PORT BUDGETS
# The DFI budget is the specification's. The ports toward the top are
# registered on the partition's side, which keeps 350 ps of the cycle and
# leaves 900 ps to the top's macros and wires. The reset comes from the
# last flop of the top's clk_mc reset synchronizer, so it changes only at an
# edge, and keeps 550 ps for its own buffer tree.
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Write data leaves the top's register files no earlier than their
# clock-to-output (218 ps in the kit's model), so its early bound is 100 ps.
[[timing.port]]
name = "wbuf_rd_data*"
modes = ["func"]
input_ns = [0.1, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_mc_n"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift runs at 10 ns, and every port gets 4 ns outside.
[[timing.port]]
name = "wbuf_rd_data*"
modes = ["shift"]
input_ns = [0.1, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
