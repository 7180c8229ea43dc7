name,figure,value
ditchling_sync,bench_readout_cycles,512
ditchling_sync,bench_rejoin_symbols,4
ditchling_sync,cell_area_um2,365879
ditchling_sync,core_area_um2,7.50533e+06
ditchling_sync,die_area_um2,7.56659e+06
ditchling_sync,excepted_endpoints,6458
ditchling_sync,exceptions,6
ditchling_sync,hold_slack_ns,0.141064
ditchling_sync,max_delays_ns,9.7
ditchling_sync,period_ns,9.76562
ditchling_sync,power_mw,179.303
ditchling_sync,setup_slack_ns,1.1052
ditchling_sync,synth_cells,12248
ditchling_sync,timed_endpoints,20586
ditchling_sync,wire_length_um,1.99333e+06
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
sync_channel,power_mw,36.5736
sync_channel,setup_slack_ns,1.33714
sync_channel,synth_cells,16016
sync_channel,timed_endpoints,14631
sync_channel,wire_length_um,796734
