# The patch lies between clk_smp registers, whose period is 9.77 ns.
create_clock -name clk_smp -period 9.765625 [get_ports clk_smp]
set_max_delay 4.0 -from [all_inputs] -to [all_outputs]
