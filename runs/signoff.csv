name,figure,value
cgra_tile,bench_power_from_ns,21700
cgra_tile,bench_power_to_ns,42222
cgra_tile,bench_samples_per_kcycle,1000
cgra_tile,cell_area_um2,3454.18
cgra_tile,core_area_um2,13543.3
cgra_tile,die_area_um2,14052.8
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.010215
cgra_tile,period_ns,1.01725
cgra_tile,power_mw,22.6309
cgra_tile,setup_slack_ns,0.00617
cgra_tile,synth_cells,25586
cgra_tile,timed_endpoints,10860
cgra_tile,wire_length_um,219844
cgra_top,bench_power_from_ns,21700
cgra_top,bench_power_to_ns,42222
cgra_top,bench_samples_per_kcycle,1000
cgra_top,cell_area_um2,6770.22
cgra_top,core_area_um2,140349
cgra_top,die_area_um2,140349
cgra_top,excepted_endpoints,360
cgra_top,exceptions,18
cgra_top,hold_slack_ns,0.002182
cgra_top,max_delays_ns,3.51725
cgra_top,period_ns,1.01725
cgra_top,power_mw,192.21
cgra_top,setup_slack_ns,0.043052
cgra_top,synth_cells,34775
cgra_top,timed_endpoints,48130
cgra_top,wire_length_um,566647
