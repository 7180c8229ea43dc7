kind = "block"
kit = "ihp-sg13g2"
cells = 23000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 9.7

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_smp*"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_readout_cycles"
max = 512

[[goal]]
figure = "bench_rejoin_symbols"
max = 4

# Outline from four partitions at 54% utilization, 40 um channels, the banks and the strips
[[goal]]
figure = "die_area_um2"
max = 7650000
