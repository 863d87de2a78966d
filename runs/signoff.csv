name,figure,value
kulan_ddrc,bench_burst_interval_cycles,20
kulan_ddrc,bench_cycles,56963
kulan_ddrc,bench_load_end_ns,403894
kulan_ddrc,bench_load_start_ns,5301
kulan_ddrc,bench_read_return_cycles,7
kulan_ddrc,cell_area_um2,1.00484e+06
kulan_ddrc,core_area_um2,2.94567e+06
kulan_ddrc,die_area_um2,3.02204e+06
kulan_ddrc,excepted_endpoints,1658
kulan_ddrc,exceptions,14
kulan_ddrc,hold_slack_ns,0.06634
kulan_ddrc,max_delays_ns,7.2727
kulan_ddrc,multicycles,4
kulan_ddrc,period_ns,7.2727
kulan_ddrc,power_mw,47.5354
kulan_ddrc,setup_slack_ns,0.127207
kulan_ddrc,synth_cells,38293
kulan_ddrc,timed_endpoints,39994
kulan_ddrc,wire_length_um,3.28314e+06
kulan_ddrc_eco,bench_burst_interval_cycles,20
kulan_ddrc_eco,bench_cycles,56963
kulan_ddrc_eco,bench_load_end_ns,403894
kulan_ddrc_eco,bench_load_start_ns,5301
kulan_ddrc_eco,bench_read_return_cycles,7
kulan_ddrc_eco,cell_area_um2,1.00721e+06
kulan_ddrc_eco,core_area_um2,2.94567e+06
kulan_ddrc_eco,die_area_um2,3.02204e+06
kulan_ddrc_eco,excepted_endpoints,1654
kulan_ddrc_eco,exceptions,14
kulan_ddrc_eco,hold_slack_ns,0.061145
kulan_ddrc_eco,max_delays_ns,7.2727
kulan_ddrc_eco,multicycles,4
kulan_ddrc_eco,period_ns,7.2727
kulan_ddrc_eco,power_mw,47.9062
kulan_ddrc_eco,setup_slack_ns,0.107498
kulan_ddrc_eco,synth_cells,38349
kulan_ddrc_eco,timed_endpoints,39999
kulan_ddrc_eco,wire_length_um,3.29457e+06
