run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
hn_slice_place_1,2026-12-20,bc91fb7,hn_slice,place,-0.055,-0.288,-0.007,,,16347,33426,RTL not yet committed; repair free to use RVT
hn_slice_place_2,2026-12-20,bc91fb7,hn_slice,place,0.015,0.000,-0.008,,,16317,33115,RTL not yet committed; repair held to LVT and SLVT
hn_slice_place_3,2026-12-20,2e44a4e,hn_slice,place,0.066,0.000,-0.008,,,16268,33332,new synthesis; views for the top written from it
mastic_hn_place_1,2026-12-20,2e44a4e,mastic_hn,place,-0.199,-0.959,-0.008,,,208542,35965,fails on scan ports timed at the core clock and one unconstrained endpoint; 0.036 without scan ports
synth_hn_slice_1,2026-12-20,8101d5f,hn_slice,synth,-0.129,-21.418,,,,15342,28533,slack with wires by fan-out before buffering; estimate +0.011; SLVT 2.6%
synth_mastic_hn_1,2026-12-20,8101d5f,mastic_hn,synth,0.000,0.000,,,,3769,24002,slice as black box; estimate +0.018; SLVT 1.2%
synth_hn_slice_pt24,2026-12-20,8101d5f,hn_slice,synth,-0.236,-49.288,,,,14782,24412,PT_DEPTH 24 trial by parameter override; estimate +0.001
