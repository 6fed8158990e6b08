# level
set top_level 0

# floorplan
set site_width 0.054
set row_height 0.27
set macro_halo 0.54
# macro pins sit on the M4 track grid
set pin_track_pitch 0.048
# each pin channel keeps 270 sites of rows between its halos
set channel_row_um [expr {270 * $site_width}]
set pin_band_um [expr {4 * $row_height}]
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
set core_rows 458
set ram_master fakeram_256x128
set payload_master fakeregfile_32x46
set pending_pattern {u_pend.* u_pend/*}
set utilization_band {0.40 0.75}
# rows under 14 um beside a macro get no tap cell, so shorter pieces are dropped
set min_row_um 14.0

# pins, west to east along the north edge
set pin_layer M5
set pin_groups {
  ring_in  {cfg_in_*}
  request  {req_valid req_flit* req_credit}
  response {rspin0_* rspin1_*}
  clock    {clk rst_n}
  snoop    {snp_*}
  grant    {rspout_*}
  control  {slice_id* cfg_epoch* cfg_irq cfg_ready bist_* scan_* test_mode}
  ring_out {cfg_out_*}
}

# taps and grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set max_signal_layer M6

# scan
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
# the slice takes its reset synchronously and holds no synchronizer, so every
# flop is scanned, and a first stage would never end a chain
set scan_exclude {}
set sync_first_stages {*_sync.first_stage*}
set scan_band_um 5.4
set balanced_chains {{0 1}}

# placement
# repair keeps to the cells that synthesis may use, LVT and SLVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set place_density 0.65
set place_options {}
set placement_register_latency {}
set inverters_beside_registers {}
set setup_floor_ns -0.062
# setup repair aims past zero to leave room for the clock tree and routing
set setup_margin_ns 0.1

# floorplan targets
set pin_sides {* north}
set min_channel_um 5.0

# clock tree
set clock_port clk
set clock_layers M4-M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
# 75 ps at the slow corner keeps the typical slew under 60 ps
set clock_sink_slew 75
set clock_max_skew 40
set clock_report_options {}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
# a memory's clock buffer hangs this many levels above the nearest leaf
set clock_macro_lift 2
set scan_after_tree 0
set hold_after_legalizing 0

# repair after the tree
set cts_setup_margin 40
set cts_setup_moves size,swap,vt_swap,buffer
set cts_setup_floor_ns -0.030
set hold_margin 5
set hold_options {}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.0
set route_setup_options {}
set route_setup_margin 20
set route_recover_margin {}
set routed_hold_margin {}
set constraints_on_routes 0
set repair_design_options {}
set route_time_limit 2400

# finishing
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# releases 1.2 to 1.4 change some of the settings above
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) in {1.2 1.3 1.4}} {
  source [file join [file dirname [info script]] settings_1_2.tcl]
}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) in {1.3 1.4} && [file exists [file join [file dirname [info script]] settings_1_3.tcl]]} {
  source [file join [file dirname [info script]] settings_1_3.tcl]
}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "1.4"} {
  source [file join [file dirname [info script]] settings_1_4.tcl]
}
