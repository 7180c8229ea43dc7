include = "signoff/ditchling_sync_eco2.limits.toml"
design = "designs/ditchling_sync_eco2.json"
# The top holds the RTL of four partitions and eight banks, so every tool's time-out is multiplied. The mutants'
# equivalence proofs kept their CPU limit of 20 s at 1, 10 and 40 (signoff/pending).
patience = 10

[vars]
views = "build/sync_channel_eco2/views"

[files]
synth = "build/ditchling_sync_eco2/synth/synth.v"
def = "build/ditchling_sync_eco2/final/final.def"
gds = "build/ditchling_sync_eco2/final/final.gds"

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
gds = "build/sync_channel_eco2/final/final.gds"
report = "build/signoff/sync_channel_eco2/report.json"
lib = { slow = "$views/sync_channel_slow.lib", typical = "$views/sync_channel_typ.lib", fast = "$views/sync_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_cfg_reset.meta", "u_cfg_reset.released", "u_core_reset.meta", "u_core_reset.released", "u_gate_reset*.meta", "u_gate_reset*.released"]
reason = "chip reset; asserts at once and releases through one reset_sync per domain"

[[crossing]]
scheme = "other"
from = ["u_power*.stop_req"]
to = ["u_channel*.stop_req"]
reason = "a clk_core level into the partition, where u_control.u_stop_sync takes it; the partition's own sign-off checks that synchronizer"

[[crossing]]
scheme = "other"
from = ["u_power*.smp_release"]
to = ["u_channel*.rst_smp_n"]
reason = "the channel's sample reset, asserted at once and released through the partition's reset_sync, which the partition's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_power*.run_request", "u_gate*.u_run_sync.q"]
reason = "root clock gate run request into the raw sample clock, and the gate's state back to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_power*.pm_ack", "u_offset*.in_bond", "u_channel*.locked"]
reason = "status levels of clk_core read by the ring node on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["all_stopped"]
to = ["u_all_stopped_sync.meta"]
reason = "every channel stopped, a clk_core level that may last a single cycle; this one synchronizer's clk_cfg level is what every ring node and, through the top's node, the symbol counter act on"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner*.drop_toggle"]
reason = "one toggle for each dropped symbol, a symbol period apart, edge-detected on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bundle_request", "u_ring_node.bundle_ack"]
reason = "four-phase request and acknowledge of the prefix length and loop gain bundle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bundle_prefix", "u_ring_node.bundle_steer"]
reason = "bundle held while the request is high and loaded on the synchronized request"

# ECO 2 ON THE DELIVERED LAYOUT
# The patch's cells stand beside the locked cells of the delivered top, the readout's replaced next-state logic and
# the aligners' stop terms go, and the patch's nets are sized and buffered with every released cell kept. The new
# registers are new sinks of the clk_core and clk_cfg trees, with new leaf buffers where the leaves nearby are full.
# No start cell moves, which the limits' goal holds; the ECO routes on Metal2 to TopMetal1.
[frozen]
start = "build/ditchling_sync_eco1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal2"]
except = ["clkbuf_eco2_leaf_*", "u_readout.front_*", "u_all_stopped_sync.*"]
reason = "ECO 2 adds the readout's front register and the one all_stopped synchronizer, registers of the clk_core and clk_cfg trees"
