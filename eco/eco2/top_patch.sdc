# The patch lies between clk_core registers, whose period is 10 ns, and in front of the clk_cfg synchronizer.
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_max_delay 5.0 -from [all_inputs] -to [all_outputs]
