include = "signoff/ditchling_sync.limits.toml"
design = "designs/ditchling_sync.json"

[vars]
views = "build/sync_channel/views"

[files]
synth = "build/ditchling_sync/synth/synth.v"
def = "build/ditchling_sync/final/final.def"
gds = "build/ditchling_sync/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ditchling_sync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ditchling_sync.shift.sdc"]

# Scan ports carry no functional data; in func they are held to a quarter of their chain clock
# The top is over 10,000 cells, so its DRC runs the main rules, as at a release; the extra rules take over an hour
# on one core at this size.
[decks]
extra_rules = false

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after the first placement"

[[macro]]
name = "sync_channel"
lef = "$views/sync_channel.lef"
gds = "build/sync_channel/final/final.gds"
lib = { slow = "$views/sync_channel_slow.lib", typical = "$views/sync_channel_typ.lib", fast = "$views/sync_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
