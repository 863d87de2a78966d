name,figure,value
kulan_ddrc,bench_burst_interval_cycles,20
kulan_ddrc,bench_cycles,56913
kulan_ddrc,bench_load_end_ns,403894
kulan_ddrc,bench_load_start_ns,5301
kulan_ddrc,bench_read_return_cycles,7
kulan_ddrc,cell_area_um2,1.00721e+06
kulan_ddrc,core_area_um2,2.94567e+06
kulan_ddrc,die_area_um2,3.02204e+06
kulan_ddrc,excepted_endpoints,1654
kulan_ddrc,exceptions,14
kulan_ddrc,hold_slack_ns,0.061145
kulan_ddrc,max_delays_ns,7.2727
kulan_ddrc,multicycles,4
kulan_ddrc,period_ns,7.2727
kulan_ddrc,power_mw,47.906
kulan_ddrc,setup_slack_ns,0.107498
kulan_ddrc,synth_cells,38340
kulan_ddrc,timed_endpoints,39994
kulan_ddrc,wire_length_um,3.29365e+06
