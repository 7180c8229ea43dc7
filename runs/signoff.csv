name,figure,value
ditchling_sync,bench_readout_cycles,512
ditchling_sync,bench_rejoin_symbols,3
ditchling_sync,cell_area_um2,370805
ditchling_sync,core_area_um2,7.48015e+06
ditchling_sync,die_area_um2,7.54137e+06
ditchling_sync,excepted_endpoints,6458
ditchling_sync,exceptions,6
ditchling_sync,hold_slack_ns,0.138997
ditchling_sync,max_delays_ns,9.7
ditchling_sync,period_ns,9.76562
ditchling_sync,power_mw,182.498
ditchling_sync,setup_slack_ns,0.678313
ditchling_sync,synth_cells,12337
ditchling_sync,timed_endpoints,20586
ditchling_sync,wire_length_um,2.06074e+06
ditchling_sync_eco1,bench_readout_cycles,512
ditchling_sync_eco1,bench_rejoin_symbols,3
ditchling_sync_eco1,cell_area_um2,370927
ditchling_sync_eco1,core_area_um2,7.48015e+06
ditchling_sync_eco1,die_area_um2,7.54137e+06
ditchling_sync_eco1,excepted_endpoints,6458
ditchling_sync_eco1,exceptions,6
ditchling_sync_eco1,hold_slack_ns,0.119293
ditchling_sync_eco1,max_delays_ns,9.7
ditchling_sync_eco1,period_ns,9.76562
ditchling_sync_eco1,power_mw,182.772
ditchling_sync_eco1,setup_slack_ns,0.690417
ditchling_sync_eco1,synth_cells,12337
ditchling_sync_eco1,timed_endpoints,20586
ditchling_sync_eco1,wire_length_um,2.06099e+06
ditchling_sync_eco2,bench_readout_cycles,512
ditchling_sync_eco2,bench_rejoin_symbols,3
ditchling_sync_eco2,cell_area_um2,374048
ditchling_sync_eco2,core_area_um2,7.48015e+06
ditchling_sync_eco2,die_area_um2,7.54137e+06
ditchling_sync_eco2,excepted_endpoints,6472
ditchling_sync_eco2,exceptions,6
ditchling_sync_eco2,hold_slack_ns,0.121518
ditchling_sync_eco2,max_delays_ns,9.7
ditchling_sync_eco2,period_ns,9.76562
ditchling_sync_eco2,power_mw,183.131
ditchling_sync_eco2,setup_slack_ns,0.628776
ditchling_sync_eco2,synth_cells,12394
ditchling_sync_eco2,timed_endpoints,20676
ditchling_sync_eco2,wire_length_um,2.0941e+06
sync_channel,bench_readout_cycles,512
sync_channel,bench_rejoin_symbols,3
sync_channel,cell_area_um2,299759
sync_channel,core_area_um2,942875
sync_channel,die_area_um2,960616
sync_channel,excepted_endpoints,4810
sync_channel,exceptions,6
sync_channel,hold_slack_ns,0.05635
sync_channel,max_delays_ns,14.7
sync_channel,period_ns,9.76562
sync_channel,power_mw,37.031
sync_channel,setup_slack_ns,1.30502
sync_channel,synth_cells,15933
sync_channel,timed_endpoints,14631
sync_channel,wire_length_um,798589
sync_channel_eco1,bench_readout_cycles,512
sync_channel_eco1,bench_rejoin_symbols,3
sync_channel_eco1,cell_area_um2,302410
sync_channel_eco1,core_area_um2,942875
sync_channel_eco1,die_area_um2,960616
sync_channel_eco1,excepted_endpoints,4828
sync_channel_eco1,exceptions,6
sync_channel_eco1,hold_slack_ns,0.05635
sync_channel_eco1,max_delays_ns,14.7
sync_channel_eco1,period_ns,9.76562
sync_channel_eco1,power_mw,37.0978
sync_channel_eco1,setup_slack_ns,1.30502
sync_channel_eco1,synth_cells,16103
sync_channel_eco1,timed_endpoints,14775
sync_channel_eco1,wire_length_um,809574
sync_channel_eco2,bench_readout_cycles,512
sync_channel_eco2,bench_rejoin_symbols,3
sync_channel_eco2,cell_area_um2,302548
sync_channel_eco2,core_area_um2,942875
sync_channel_eco2,die_area_um2,960616
sync_channel_eco2,excepted_endpoints,4826
sync_channel_eco2,exceptions,6
sync_channel_eco2,hold_slack_ns,0.056327
sync_channel_eco2,max_delays_ns,14.7
sync_channel_eco2,period_ns,9.76562
sync_channel_eco2,power_mw,37.119
sync_channel_eco2,setup_slack_ns,1.30502
sync_channel_eco2,synth_cells,16114
sync_channel_eco2,timed_endpoints,14781
sync_channel_eco2,wire_length_um,810831
