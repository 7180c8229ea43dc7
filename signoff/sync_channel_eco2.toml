include = "signoff/sync_channel_eco2.limits.toml"
design = "designs/sync_channel_eco2.json"

[files]
synth = "build/sync_channel_eco2/synth/synth.v"
def = "build/sync_channel_eco2/final/final.def"
gds = "build/sync_channel_eco2/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sync_channel_eco2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_channel_eco2.shift.sdc"]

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
name = "all_stopped"
input_ns = [0.0, 20.0]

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
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after the first placement"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_smp_reset_sync.meta", "u_smp_reset_sync.released"]
reason = "sample-domain reset from the top's channel_power; asserts at once and releases through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["stop_req"]
to = ["u_control.u_stop_sync.meta"]
reason = "stop request, a clk_core level held until the channel is reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.writes_ended", "u_flywheel.locked", "u_settings.settings_loaded"]
reason = "status levels of the sample domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded pointers of the pair FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_settings.ack"]
reason = "four-phase request and acknowledge of the settings bundle"

[[crossing]]
scheme = "synchroniser"
from = ["u_loss_mark.request", "u_ring_node.u_loss_sync.q"]
reason = "four-phase lock-loss request and its acknowledge, the synchronized request itself"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offer_prefix_len", "u_ring_node.offer_thr", "u_ring_node.offer_xthr", "u_ring_node.offer_kp", "u_ring_node.offer_ki"]
reason = "settings bundle, held while the request is high and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

# ECO 2 ON THE DELIVERED LAYOUT
# The patch's cells stand beside the locked cells of ECO 1's layout. The replaced detector hold leaves and its
# successor takes its scan input; the new registers are new sinks of the clk_smp tree, with a new leaf buffer where the
# leaves nearby are full. No start cell moves, which the limits' goal holds.
[frozen]
start = "build/sync_channel_eco1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["clkbuf_eco2_leaf_*", "u_peak.wait_for_zero*", "u_control.lock_at_stop*"]
reason = "ECO 2 replaces the peak detector's hold by one that resets high and adds the lock judged at a stop, each a register of the clk_smp tree"
