# CHAIN CLOCKS
# Clock of each chain, by bit of scan_in and scan_out.

set channel_chain_clocks {clk_smp clk_smp clk_smp clk_smp clk_smp clk_smp clk_core clk_cfg}

# Top chains 8 to 11 run on the raw sample clocks, in the gate domains.
set top_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_cfg clk_smp0 clk_smp1 clk_smp2 clk_smp3}

# Channel N's chains are top bits 8N+12 to 8N+19.
foreach n {0 1 2 3} {
  foreach clock $channel_chain_clocks {
    lappend top_chain_clocks [string map [list clk_smp clk_smp$n] $clock]
  }
}
