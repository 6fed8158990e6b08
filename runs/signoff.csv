name,figure,value
hn_slice,bench_grant_latency_cycles,12
hn_slice,bench_req_per_kcycle,1000
hn_slice,cell_area_um2,5246.76
hn_slice,core_area_um2,25088.9
hn_slice,die_area_um2,25409.8
hn_slice,excepted_endpoints,0
hn_slice,exceptions,6
hn_slice,hold_slack_ns,0.006456
hn_slice,period_ns,1.25
hn_slice,power_mw,64.8365
hn_slice,setup_slack_ns,0.059955
hn_slice,synth_cells,27837
hn_slice,timed_endpoints,42789
hn_slice,wire_length_um,402670
