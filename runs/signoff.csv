name,figure,value
hn_slice,bench_grant_latency_cycles,12
hn_slice,bench_pending_peak_entries,29
hn_slice,bench_req_per_kcycle,1000
hn_slice,cell_area_um2,5332.88
hn_slice,core_area_um2,24293.3
hn_slice,die_area_um2,24612.5
hn_slice,excepted_endpoints,0
hn_slice,exceptions,6
hn_slice,hold_slack_ns,0.004189
hn_slice,period_ns,1.25
hn_slice,power_mw,39.561
hn_slice,setup_slack_ns,0.05114
hn_slice,synth_cells,27837
hn_slice,timed_endpoints,42789
hn_slice,wire_length_um,411264
hn_slice_1_1,bench_grant_latency_cycles,12
hn_slice_1_1,bench_pending_peak_entries,29
hn_slice_1_1,bench_req_per_kcycle,1000
hn_slice_1_1,cell_area_um2,5340.57
hn_slice_1_1,core_area_um2,24293.3
hn_slice_1_1,die_area_um2,24612.5
hn_slice_1_1,excepted_endpoints,0
hn_slice_1_1,exceptions,6
hn_slice_1_1,hold_slack_ns,0.004178
hn_slice_1_1,period_ns,1.25
hn_slice_1_1,power_mw,39.5718
hn_slice_1_1,setup_slack_ns,0.044696
hn_slice_1_1,synth_cells,27940
hn_slice_1_1,timed_endpoints,42825
hn_slice_1_1,wire_length_um,412335
hn_slice_1_2,bench_grant_latency_cycles,12
hn_slice_1_2,bench_pending_peak_entries,29
hn_slice_1_2,bench_req_per_kcycle,1000
hn_slice_1_2,cell_area_um2,5044.48
hn_slice_1_2,core_area_um2,24293.3
hn_slice_1_2,die_area_um2,24612.5
hn_slice_1_2,excepted_endpoints,0
hn_slice_1_2,exceptions,6
hn_slice_1_2,hold_slack_ns,0.002685
hn_slice_1_2,period_ns,1.25
hn_slice_1_2,power_mw,39.575
hn_slice_1_2,setup_slack_ns,0.050042
hn_slice_1_2,synth_cells,27940
hn_slice_1_2,timed_endpoints,42825
hn_slice_1_2,wire_length_um,432656
hn_slice_1_3,bench_grant_latency_cycles,12
hn_slice_1_3,bench_pending_peak_entries,29
hn_slice_1_3,bench_req_per_kcycle,1000
hn_slice_1_3,cell_area_um2,5066.78
hn_slice_1_3,core_area_um2,24293.3
hn_slice_1_3,die_area_um2,24612.5
hn_slice_1_3,excepted_endpoints,0
hn_slice_1_3,exceptions,6
hn_slice_1_3,hold_slack_ns,0.003938
hn_slice_1_3,period_ns,1.25
hn_slice_1_3,power_mw,39.7052
hn_slice_1_3,setup_slack_ns,0.048074
hn_slice_1_3,synth_cells,28161
hn_slice_1_3,timed_endpoints,43086
hn_slice_1_3,wire_length_um,433800
hn_slice_1_4,bench_grant_latency_cycles,12
hn_slice_1_4,bench_memcancel_wait_cycles,349
hn_slice_1_4,bench_pending_peak_entries,29
hn_slice_1_4,bench_req_per_kcycle,1000
hn_slice_1_4,cell_area_um2,5069.73
hn_slice_1_4,core_area_um2,24293.3
hn_slice_1_4,die_area_um2,24612.5
hn_slice_1_4,excepted_endpoints,0
hn_slice_1_4,exceptions,6
hn_slice_1_4,hold_slack_ns,0.007096
hn_slice_1_4,period_ns,1.25
hn_slice_1_4,power_mw,39.5612
hn_slice_1_4,setup_slack_ns,0.038595
hn_slice_1_4,synth_cells,28161
hn_slice_1_4,timed_endpoints,43086
hn_slice_1_4,wire_length_um,458103
mastic_hn,bench_grant_latency_cycles,12
mastic_hn,bench_pending_peak_entries,29
mastic_hn,bench_req_per_kcycle,1000
mastic_hn,cell_area_um2,5994.3
mastic_hn,core_area_um2,249932
mastic_hn,die_area_um2,354627
mastic_hn,excepted_endpoints,856
mastic_hn,exceptions,20
mastic_hn,hold_slack_ns,0.003364
mastic_hn,max_delays_ns,1.25
mastic_hn,multicycles,15
mastic_hn,period_ns,1.25
mastic_hn,power_mw,332.907
mastic_hn,setup_slack_ns,0.164653
mastic_hn,synth_cells,24002
mastic_hn,timed_endpoints,48327
mastic_hn,wire_length_um,617415
mastic_hn_1_1,bench_grant_latency_cycles,12
mastic_hn_1_1,bench_pending_peak_entries,29
mastic_hn_1_1,bench_req_per_kcycle,1000
mastic_hn_1_1,cell_area_um2,5994.3
mastic_hn_1_1,core_area_um2,249932
mastic_hn_1_1,die_area_um2,354627
mastic_hn_1_1,excepted_endpoints,856
mastic_hn_1_1,exceptions,20
mastic_hn_1_1,hold_slack_ns,0.003364
mastic_hn_1_1,max_delays_ns,1.25
mastic_hn_1_1,multicycles,15
mastic_hn_1_1,period_ns,1.25
mastic_hn_1_1,power_mw,332.994
mastic_hn_1_1,setup_slack_ns,0.150789
mastic_hn_1_1,synth_cells,24002
mastic_hn_1_1,timed_endpoints,48327
mastic_hn_1_1,wire_length_um,617415
mastic_hn_1_2,bench_grant_latency_cycles,12
mastic_hn_1_2,bench_pending_peak_entries,29
mastic_hn_1_2,bench_req_per_kcycle,1000
mastic_hn_1_2,cell_area_um2,5083.93
mastic_hn_1_2,core_area_um2,249932
mastic_hn_1_2,die_area_um2,354627
mastic_hn_1_2,excepted_endpoints,856
mastic_hn_1_2,exceptions,20
mastic_hn_1_2,hold_slack_ns,0.007535
mastic_hn_1_2,max_delays_ns,1.25
mastic_hn_1_2,multicycles,15
mastic_hn_1_2,period_ns,1.25
mastic_hn_1_2,power_mw,332.178
mastic_hn_1_2,setup_slack_ns,0.154693
mastic_hn_1_2,synth_cells,24002
mastic_hn_1_2,timed_endpoints,48327
mastic_hn_1_2,wire_length_um,607159
mastic_hn_1_3,bench_grant_latency_cycles,12
mastic_hn_1_3,bench_pending_peak_entries,29
mastic_hn_1_3,bench_req_per_kcycle,1000
mastic_hn_1_3,cell_area_um2,5171.96
mastic_hn_1_3,core_area_um2,249932
mastic_hn_1_3,die_area_um2,354627
mastic_hn_1_3,excepted_endpoints,858
mastic_hn_1_3,exceptions,20
mastic_hn_1_3,hold_slack_ns,0.003186
mastic_hn_1_3,max_delays_ns,1.25
mastic_hn_1_3,multicycles,15
mastic_hn_1_3,period_ns,1.25
mastic_hn_1_3,power_mw,333.469
mastic_hn_1_3,setup_slack_ns,0.146711
mastic_hn_1_3,synth_cells,24146
mastic_hn_1_3,timed_endpoints,48317
mastic_hn_1_3,wire_length_um,630872
mastic_hn_1_4,bench_grant_latency_cycles,12
mastic_hn_1_4,bench_memcancel_wait_cycles,349
mastic_hn_1_4,bench_pending_peak_entries,29
mastic_hn_1_4,bench_req_per_kcycle,1000
mastic_hn_1_4,cell_area_um2,5220.57
mastic_hn_1_4,core_area_um2,249932
mastic_hn_1_4,die_area_um2,354627
mastic_hn_1_4,excepted_endpoints,858
mastic_hn_1_4,exceptions,20
mastic_hn_1_4,hold_slack_ns,0.00742
mastic_hn_1_4,max_delays_ns,1.25
mastic_hn_1_4,multicycles,15
mastic_hn_1_4,period_ns,1.25
mastic_hn_1_4,power_mw,332.342
mastic_hn_1_4,setup_slack_ns,0.104356
mastic_hn_1_4,synth_cells,24146
mastic_hn_1_4,timed_endpoints,48317
mastic_hn_1_4,wire_length_um,652719
