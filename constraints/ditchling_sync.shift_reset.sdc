# SCAN TEST RESET
# In scan test the reset synchronizers are bypassed, and the tester drives rst_n like a scan input, between chain
# clock pulses. Sign-off keeps rst_n asynchronous in every mode. The reset report reads this file on top of the
# shift constraints to time recovery and removal against that protocol.
unset_path_exceptions -from [get_ports rst_n]

set chain_clocks {clk_smp0 clk_smp1 clk_smp2 clk_smp3 clk_core clk_cfg}
foreach clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 10.0 -add_delay [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports rst_n]
}

# One clock's launch of rst_n against another clock's flops is the same tester edge counted twice.
foreach launch $chain_clocks {
  foreach capture $chain_clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -through [get_ports rst_n] -to [get_clocks $capture]
    }
  }
}
