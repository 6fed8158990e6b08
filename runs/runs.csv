run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
hn_slice_place_1,2026-12-20,bc91fb7,hn_slice,place,-0.055,-0.288,-0.007,,,16347,33426,RTL not yet committed; repair free to use RVT
hn_slice_place_2,2026-12-20,bc91fb7,hn_slice,place,0.015,0.000,-0.008,,,16317,33115,RTL not yet committed; repair held to LVT and SLVT
hn_slice_place_3,2026-12-20,2e44a4e,hn_slice,place,0.066,0.000,-0.008,,,16268,33332,new synthesis; views for the top written from it
mastic_hn_place_1,2026-12-20,2e44a4e,mastic_hn,place,-0.199,-0.959,-0.008,,,208542,35965,fails on scan ports timed at the core clock and one unconstrained endpoint; 0.036 without scan ports
synth_hn_slice_1,2026-12-20,8101d5f,hn_slice,synth,-0.129,-21.418,,,,15342,28533,slack with wires by fan-out before buffering; estimate +0.011; SLVT 2.6%
synth_mastic_hn_1,2026-12-20,8101d5f,mastic_hn,synth,0.000,0.000,,,,3769,24002,slice as black box; estimate +0.018; SLVT 1.2%
synth_hn_slice_pt24,2026-12-20,8101d5f,hn_slice,synth,-0.236,-49.288,,,,14782,24412,PT_DEPTH 24 trial by parameter override; estimate +0.001
hn_slice_place_4,2026-12-20,35ee200,hn_slice,place,-0.087,-1.634,-0.008,,,16319,34079,RTL as committed under the current constraints; fails the floor in cycle 6 and on the replay path
hn_slice_place_5,2026-12-20,35ee200,hn_slice,place,0.013,0.000,-0.008,,,16404,33283,RTL timing fixes not yet committed; no setup repair; intermediate netlists gave -0.012 to 0.076
hn_slice_place_6,2026-12-20,35ee200,hn_slice,place,0.094,0.000,-0.008,,,16417,33283,RTL of run 5 not yet committed; setup repair by sizing to 0.1 ns; SLVT 6.4%; worst path is the cfg_epoch port budget
mastic_hn_place_2,2026-12-20,35ee200,mastic_hn,place,0.089,0.000,-0.008,,,208497,35580,top RTL as committed; slice views from an intermediate netlist of the uncommitted slice fixes; no setup repair
mastic_hn_place_3,2026-12-20,35ee200,mastic_hn,place,0.202,0.000,-0.008,,,208505,35473,slice views from hn_slice_place_6 (slice RTL not yet committed); setup repair by sizing to 0.1 ns
synth_hn_slice_2,2026-12-20,9fa8ef4,hn_slice,synth,,,,,,,27837,CI run; after the placement timing fixes; SLVT 2.1%
mastic_hn_place_4,2026-12-20,c4036f3,mastic_hn,place,0.206,0.000,-0.008,,,208505,35471,CI run; scan chains by traced clock; SLVT 0.8%
mastic_hn_route_1,2026-12-20,787e2c9,mastic_hn,route,0.010,0.000,-0.025,0,,,,stopped in detailed routing with 2193 slice pins off the M5 tracks; figures on global routes before repair; clock tree and routing flow not yet committed
mastic_hn_route_2,2026-12-20,787e2c9,mastic_hn,final,0.168,0.000,0.008,0,0,209340,44856,slices on the M5 pitch; extracted; WNS at the slow corner and hold at the fast; clock tree and routing flow not yet committed
hn_slice_route_1,2026-12-20,9fa8ef4,hn_slice,route,-0.350,-3.740,-0.023,14,12829,,,placement as built; detailed routing left 12829 violations and made no more progress; figures on global routes after repair; pin channels full of logic; back-end flow not yet committed
hn_slice_route_2,2026-12-20,9fa8ef4,hn_slice,final,0.023,0.000,0.004,0,0,16810,37987,soft placement blockages over the pin channels from a scratch copy of the placement stage; extracted; sign-off failed port_buffers; back-end flow not yet committed
hn_slice_route_3,2026-12-20,9fa8ef4,hn_slice,final,0.055,0.000,0.006,0,0,16789,37586,as run 2 with every input buffered before the tree; extracted; WNS at the slow corner and hold at the fast; back-end flow not yet committed
mastic_hn_route_3,2026-12-20,787e2c9,mastic_hn,final,0.112,0.000,0.005,0,0,209217,44121,slice views of the slice's latest route; five bare input ports buffered; sign-off placement electrical slack routing and clocks pass (setup 0.129 hold 0.005); clock tree and routing flow not yet committed
hn_slice_ir_1,2026-12-20,05e3818,hn_slice,ir,,,,,,,,fed at 1110 M7-to-M6 crossings at the BIST peak; IR 1.34% against 0.6%; Liberty macro power added to the specification's
mastic_hn_signoff_1,2026-12-20,01a4b74,mastic_hn,signoff,0.129,0.000,0.005,0,51934,209217,44121,"whole sign-off run; FAIL on ir 2.27%, drc V6 spacing, levels, record; structure and crossings listed since"
hn_slice_signoff_2,2026-12-20,baa5feb,hn_slice,signoff,0.051,0.000,0.004,0,0,16773,35298,whole sign-off run at the outline of 52% with the memories at the specification's power; SIGNOFF PASS; IR 0.27% against 0.6%
flat_timing_1,2026-12-20,baa5feb,mastic_hn,flat,0.079,0.000,0.005,,,,,flat timing of the routed top with every slice copy in place; every mode at SS and FF passes; clk skew 48 ps over 58589 flops
ir_125_1,2026-12-20,baa5feb,mastic_hn,ir,,,,,,,,IR check at 1.25 times the BIST peak; slice 0.44% of 0.75%; top 6.31% of 2.25%; flat 6.70% of 3%
mastic_hn_signoff_2,2026-12-20,baa5feb,mastic_hn,signoff,0.190,0.000,0.008,0,0,202860,41714,whole sign-off run; 28 pass; FAIL on ir 4.77% against 1.8% (north row of pads with no VSS strap; thin M8 and M9); V6 spacing and levels closed
ir_125_2,2026-12-20,1e878e5,mastic_hn,ir,,,,,,,,M8 and M9 straps at 10 um and pads over every strap of their net; built in a scratch folder; top 1.51% VDD and 1.60% VSS of 2.25%; flat 1.93% of 3%
mastic_hn_signoff_3,2026-12-20,5a9ff25,mastic_hn,signoff,0.151,0.000,0.007,0,0,202915,42435,make signoff from a clean checkout; slice PASS again with the same figures; top 28 pass and FAIL on ir 2.67% at the eight lumped slice nodes (tool row; 1.72% elsewhere); own IR check top 1.60% of 2.25% and flat 1.93% of 3%; flat timing passes
throughput_1,2026-12-20,7060fd6,mastic_hn,bench,,,,,,,,workload of one-sharer upgrades at a 200-cycle snoop round trip; 1000 requests per 1000 cycles at depth 32 with at most 29 open in a slice; a depth-24 copy gives 838; bench 12.8 s of 40 s
drc_draws_1,2026-12-20,5a9ff25,both,drc,,,,,0,,,four more draws of the slice's deck and two of the top's on the layouts of run 3; all clean; 110 of 260 slice windows and at least 1228 of 3652 top windows over all draws
release_1_0_slice,2026-12-20,70a76d2,hn_slice,signoff,0.051,0.000,0.004,0,0,16773,35298,make signoff from a clean checkout of the release; byte-identical layouts; SIGNOFF PASS; release run PASS with 17 recorded figures compared; IR 0.27%; power 39.6 mW at the BIST peak
release_1_0_top,2026-12-20,70a76d2,mastic_hn,signoff,,,,,,,42435,first run killed for lack of memory; rerun stopped with 25 checks passed and ir open (2.81% at the slice pin nodes; 1.799% elsewhere) before its deck finished; check-sdc passes; flat timing -2.7 ps and models against flat fail as listed; handoff 66 files; own IR check top 1.66% and flat 1.95%; BIST on the netlists passes
flat_timing_3,2026-12-20,216f939,mastic_hn,signoff,0.165,0.000,0.003,6,0,202988,,top rebuilt on slice views widened 5 ps each way and with port hold repaired at 30 ps (outputs) and 15 ps (inputs) beyond the constraints; sign-off slack and electrical pass; flat hold +5.2 ps at FF; no view optimistic at any pin
mutants_2,2026-12-20,850f3ca,mastic_hn,mutants,,,,,,,,top draws --seed 1 and --seed 2 each 26 of 30 and 17 and 18 of 20 control (25 of 30 for --seed 1 on b5b44ef); default draw 27 of 30 and 16 of 20; slice default 29 of 30 and 16 of 20 on b5b44ef only; coverage passes; bench 26.5 to 31.8 s of 40
release_1_0_top_2,2026-12-20,961f2c7,mastic_hn,signoff,0.165,0.000,0.003,6,0,202988,41953,make signoff from a clean checkout of release 1.0; SIGNOFF OPEN with 28 passed and only ir open (tool row: 2.81% VDD and 2.45% VSS at the slice pin nodes; 1.814% at one clock buffer beside them); every project check passes; flat hold +5.2 ps; no model optimistic; own IR check top 1.71% and 1.78% and flat 1.89% and 1.95%; handoff 66 files
release_1_0_slice_2,2026-12-20,961f2c7,hn_slice,signoff,0.051,0.000,0.004,0,0,16773,35298,make signoff from a clean checkout of release 1.0; SIGNOFF PASS with the figures of the first candidate; layout unchanged
mutants_2_slice,2026-12-20,3672926,hn_slice,mutants,,,,,,,,"slice draws --seed 1 and --seed 2 on the bench of 850f3ca: 26 and 27 of 30, 17 and 18 of 20 control; both pass"
power_trace_1,2026-12-21,961f2c7,mastic_hn,power,,,,,,,,release layout with the bench of 39b45d2: 329.2 mW against 332.9 with the release bench and 313.2 on the earlier layout; the top's own cells 12.65 to 12.70 mW from the layout and 16.42 with the bench's idle-bus noise; slices 37.57 to 39.56 mW each from the bench
ir_retry_1,2026-12-21,961f2c7,mastic_hn,ir,,,,,,,,--only ir on the release build with the same command version: 2.8133% VDD and 2.4546% VSS again; voltage files equal to the byte
drc_draws_2,2026-12-21,961f2c7,mastic_hn,drc,,,,,0,,,release top layout: --seed 1 and --seed 2 pass with no judged marker (6155 s and 7466 s); with the default draw at least 1231 of 3652 windows
mutants_3,2026-12-21,bf06aec,both,mutants,,,,,,,,sweep of victims beside held ways as the last phase of evict; CI default draws top 27 of 30 and 16 of 20 and slice 29 of 30 and 16 of 20; slice --seed 1 27 of 30 and 17 of 20 and --seed 2 29 of 30 and 18 of 20; slice mutants 1 (--seed 1) and 14 and 19 (--seed 2) caught; top --seed 1 and 2 last run on 8451e62 (26 of 30 each); bench 29.8 to 33.3 s of 40
release_1_1_slice,2026-12-21,90583d1,hn_slice,signoff,0.045,0.000,0.004,0,0,,35362,"make signoff --record from a clean checkout: ECO of release 1.1 on the routed 1.0 slice; SIGNOFF PASS with frozen 4 of 4 and goals 3 of 3 (64 cells added of at most 90, 0 moved, 0 removed, 135 nets rerouted); layouts and views equal to a second build"
release_1_1_top,2026-12-21,90583d1,mastic_hn,signoff,0.151,0.000,0.003,0,0,,41953,"same run: 1.0's top layout kept whole on the ECO'd slice's views; SIGNOFF OPEN with 28 passed, frozen (tool: start is the final layout) and ir (tool: 2.814% and 2.4551% at the copies) open; check-top-kept passes; make signoff exit 2 on the flat input guard"
release_1_1_flat,2026-12-21,1635912,mastic_hn,flat,0.079,0.000,0.005,,,,,"flat-timing and flat-boundary rerun in the release build after the guard took the kept top: setup +78.6 ps SS, hold +5.1 ps FF, no model optimistic at 2459 pins; 43 s"
mutants_4,2026-12-21,90583d1,both,mutants,,,,,,,,"1.1 bench on the patched copy: top 27/30 16/20 (CI b87d561), 26/30 17/20 (--seed 1), 26/30 18/20 (--seed 2); slice 29/30 16/20 (CI and release run), 27/30 17/20, 29/30 18/20; every new-logic mutant caught"
ci_1_1,2026-12-21,b87d561,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 22 of 22 steps in 800 s beside the release run; the run on 90583d1 failed bench-mastic_hn on a race of the two background runs over build/r1_1/macros"
drc_draws_3,2026-12-21,90583d1,hn_slice,drc,,,,,0,,,"ECO'd slice: --seed 1 and --seed 2 pass with no judged marker (901 s and 980 s); with the release run's draw 93 of 260 windows"
release_1_1_confirm,2026-12-21,eeeba86,both,signoff,0.045,0.000,0.003,0,0,,,"make signoff without --record from a clean checkout: exit 0 after 8724 s; slice SIGNOFF PASS (record 17 of 17 compared), top SIGNOFF OPEN on the two tool rows (record 19 of 19); every project step passes; hand-off manifest equal but for the two activity files, whose header holds the clone's path"
ci_1_1_b,2026-12-21,0c72b91,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 22 of 22 steps in 764 s beside the confirming run"
rebuild_1_0_1_1,2026-12-21,8adc0e1,both,layout,,,,,,,,"make eco-layouts in a clean clone after the fold of 1.1's patch: 1.0's and 1.1's DEFs, netlists, SPEF, views and GDS equal runs/release_1_1.rst"
recovery_1,2026-12-21,8d8ba77,both,analysis,,,,,,,,"1.1's hold, repair and repeater cells by endpoint class and cause; stage replays up to hold repair; slice trials to global route"
recovery_2,2026-12-21,00ba2a3,both,layout,,,,,,,,"1.2 trials a1 to c6: slice 5295.6 to 5044.5 um2, top 5768.8 to 5083.9 um2; see runs/recovery_2.rst"
release_1_2_slice,2026-12-21,9109633,hn_slice,signoff,0.050,0.000,0.0027,,0,5044.5,30229,"make signoff --record in a clean clone, 6955 s in all: SIGNOFF FAIL on goals power_mw 39.575 (at most 39.57) only; 27 passed"
release_1_2_top,2026-12-21,9109633,mastic_hn,signoff,0.155,0.000,0.0075,,0,5083.9,32277,"same build: SIGNOFF FAIL on levels (the slice), ir OPEN (tool row); goals 6 of 6; power 332.18 mW; whole block 274,109 cells"
power_trials_1_2,2026-12-21,9109633,hn_slice,power,,,,,,,,"BIST-peak power of two further slice layouts: BUFx4f leaves 39.585 mW, setup margins 20 ps lower 39.599 mW (release 39.575)"
workload_1_1_1_2,2026-12-21,de503ab,both,power,,,,,,,,"make power-workload: 1.1 slice 39.341, top 330.356 mW (clean clone of de503ab); 1.2 slice 39.219, top 328.661 mW (second build of 68fe0b7)"
handoff_1_2_second,2026-12-21,68fe0b7,both,handoff,,,,,,,,"second build in another folder, sign-off limited to lock and slack: 66 hand-off files equal to the release build's manifest"
mutants_5,2026-12-21,9109633,both,mutants,,,,,,,,"1.2 configurations: slice 29/30 16/20 (default), 27/30 17/20, 29/30 18/20; top 27/30 16/20, 26/30 17/20, 26/30 18/20; every draw at the bars"
ci_1_2_a,2026-12-21,9109633,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 18 passed, 3 failed (outline, outline-check-fails on the settings path; own-checks-fail on the scan selftest's message) in 877 s"
ci_1_2_b,2026-12-21,e1c4fce,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 21 of 21 steps in 585 s"
release_1_2_slice_release,2026-12-21,9109633,hn_slice,signoff,0.050,0.000,0.0027,,0,5044.5,30229,"signoff run --release in the release build: record 17 of 17 compared, SIGNOFF FAIL on the power goal alone, 28 passed"
drc_draws_4,2026-12-21,9109633,hn_slice,drc,,,,,0,,,"1.2 slice: --seed 1 and --seed 2 pass (683 s and 600 s), 52 windows each"
drc_draws_5,2026-12-21,9109633,mastic_hn,drc,,,,,0,,,"1.2 top: --seed 1 and --seed 2 pass (2558 s and 2520 s side by side at -j 6), 731 of 3652 windows each"
ci_1_2_c,2026-12-21,625617a,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 21 of 21 steps in 576 s"
reset_crossing_1,2026-12-22,158c2bf,mastic_hn,bench,,,,,,,,"make check-reset-crossing: 14 of 1,168 trials fail on 1.2's reset control at --seed 1 (22, 16, 23 at seeds 2 to 4), none on the mend"
hn_slice_1_3_s1,2026-12-22,a87a4c1,hn_slice,final,0.044,0.000,0.004,,0,16637,34145,"1.2's flow on the 1.3 slice: setup repair on global routes sized 4,777 cells together; SLVT 3.13%"
hn_slice_1_3_s2,2026-12-22,5dc997e,hn_slice,final,0.040,0.000,0.006,,0,16612,33894,"repair on global routes kept to failing paths: SLVT 2.09%; sign-off 5,072.8 um2, 39.703 mW"
mastic_hn_1_3_t1,2026-12-22,5dc997e,mastic_hn,cts,-0.121,-0.182,0.020,,,,,"stopped: epoch inverter 328 um east of its register, -152 ps before repair"
mastic_hn_1_3_t2,2026-12-22,1fdae31,mastic_hn,cts,0.151,0.000,0.019,,,,,"epoch inverters beside their registers"
mastic_hn_1_3_t4,2026-12-22,1fdae31,mastic_hn,final,0.148,0.000,0.007,,0,202231,36423,"slice's repair mode at the top too: 715 hold cells padded on global routes; register 490, scan 463"
release_1_3_slice,2026-12-22,29da2e5,hn_slice,signoff,0.048,0.000,0.0039,,0,5066.8,30399,"release build: SIGNOFF FAIL on the power goal alone (39.705 mW), 27 passed"
release_1_3_top,2026-12-22,29da2e5,mastic_hn,signoff,0.147,0.000,0.0032,,0,5172,32622,"release build: FAIL on power goal (333.47 mW) and levels, OPEN on ir (tool row), 26 passed"
ci_1_3,2026-12-22,29da2e5,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps"
ci_1_3_b,2026-12-22,92d6686,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps in 688 s"
drc_draws_6,2026-12-22,29da2e5,hn_slice,drc,,,,,0,,,"1.3 slice: --seed 1 and --seed 2 pass, 52 windows each"
release_1_4_slice,2026-12-23,f3f0504,hn_slice,signoff,0.039,0.000,0.0071,,0,5069.7,30582,"release build: SIGNOFF PASS, 28 passed; power 39.561 mW"
release_1_4_top,2026-12-23,f3f0504,mastic_hn,signoff,0.104,0.000,0.0074,,0,5220.6,33857,"release build: SIGNOFF OPEN on ir (tool row), 28 passed; power 332.34 mW"
ci_1_4,2026-12-23,f3f0504,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps in 770 s"
ci_1_4_b,2026-12-23,3c83271,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps in 628 s"
ci_1_4_c,2026-12-23,5a49ebd,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps in 702 s"
ci_1_4_d,2026-12-23,e4aed9b,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: 20 of 20 steps in 803 s"
