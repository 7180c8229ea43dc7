name,figure,value
sync_channel,bench_readout_cycles,512
sync_channel,bench_rejoin_symbols,4
sync_channel,cell_area_um2,304542
sync_channel,core_area_um2,948842
sync_channel,die_area_um2,966620
sync_channel,excepted_endpoints,4810
sync_channel,exceptions,6
sync_channel,hold_slack_ns,0.079721
sync_channel,max_delays_ns,14.7
sync_channel,period_ns,9.76562
sync_channel,power_mw,36.5446
sync_channel,setup_slack_ns,1.33714
sync_channel,synth_cells,16016
sync_channel,timed_endpoints,14631
sync_channel,wire_length_um,796734
