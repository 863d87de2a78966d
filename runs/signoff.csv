name,figure,value
kulan_ddrc,bench_burst_interval_cycles,20
kulan_ddrc,bench_cycles,56913
kulan_ddrc,bench_load_end_ns,403894
kulan_ddrc,bench_load_start_ns,5301
kulan_ddrc,bench_read_return_cycles,7
kulan_ddrc,cell_area_um2,940970
kulan_ddrc,core_area_um2,2.94567e+06
kulan_ddrc,die_area_um2,3.02204e+06
kulan_ddrc,excepted_endpoints,1656
kulan_ddrc,exceptions,14
kulan_ddrc,hold_slack_ns,0.073287
kulan_ddrc,max_delays_ns,7.2727
kulan_ddrc,multicycles,4
kulan_ddrc,period_ns,7.2727
kulan_ddrc,power_mw,93.2516
kulan_ddrc,setup_slack_ns,0.096843
kulan_ddrc,synth_cells,41323
kulan_ddrc,timed_endpoints,39815
kulan_ddrc,wire_length_um,3.22003e+06
