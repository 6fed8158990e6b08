name,figure,value
hn_slice,bench_grant_latency_cycles,12
hn_slice,bench_req_per_kcycle,1000
hn_slice,cell_area_um2,5332.88
hn_slice,core_area_um2,24293.3
hn_slice,die_area_um2,24612.5
hn_slice,excepted_endpoints,0
hn_slice,exceptions,6
hn_slice,hold_slack_ns,0.004189
hn_slice,period_ns,1.25
hn_slice,power_mw,37.5705
hn_slice,setup_slack_ns,0.05114
hn_slice,synth_cells,27837
hn_slice,timed_endpoints,42789
hn_slice,wire_length_um,411264
