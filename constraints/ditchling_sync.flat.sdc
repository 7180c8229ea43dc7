source [file join [file dirname [info script]] ditchling_sync.$::flat_mode.sdc]

# PARTITION CROSSINGS
# Flat timing sees the partitions' own crossings between the ring clock and each sample clock, which the top alone
# never meets. They are bounded as in the partition's constraints.
foreach channel {0 1 2 3} {
  foreach {from to} [list clk_cfg clk_smp$channel clk_smp$channel clk_cfg] {
    # Settings bundle and its acknowledge, a four-phase handshake; the bound lies under the shortest period.
    set_max_delay -ignore_clock_latency $asynchronous_bound -from [get_clocks $from] -to [get_clocks $to]

    # No hold check across an asynchronous pair.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
