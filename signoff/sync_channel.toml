include = "signoff/sync_channel.limits.toml"
design = "designs/sync_channel.json"

[files]
synth = "build/sync_channel/synth/synth.v"
def = "build/sync_channel/final/final.def"
gds = "build/sync_channel/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sync_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_channel.shift.sdc"]

# Port budgets of the partition, split from the top's
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.6]
output_ns = [0.0, 10.6]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "rst_cfg_n"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after the first placement"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
