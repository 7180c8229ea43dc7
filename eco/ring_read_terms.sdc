# The terms lie between clk_cfg registers, whose period is 40 ns.
set_max_delay 20.0 -from [all_inputs] -to [all_outputs]
