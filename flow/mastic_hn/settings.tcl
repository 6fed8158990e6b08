# level
set top_level 1

# floorplan
set site_width 0.054
set row_height 0.27
set slice_master hn_slice
set channel_um 12.0
# M5 track pitch, which the slice pins follow
set slice_pin_pitch 0.048
set spine_rows 111
set pin_band_um [expr {4 * $row_height}]
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
set macro_halo 0.54
set min_row_um 14.0
set utilization_band {0.40 0.65}
set slice_figures build/hn_slice/pnr/2_place.figures

# slices by row, west to east, and the west leg from north to south
set slice_rows {
  {u_slice0 u_slice1 u_slice2 u_slice3}
  {u_slice4 u_slice5}
  {u_slice6 u_slice7}
}

# pins
set mesh_centre 0.45
set mesh_pin_pitch 0.48
set mesh_groups {
  request  {req_valid req_flit* req_credit}
  response {rspin0_* rspin1_*}
  clock    {clk}
  snoop    {snp_*}
  grant    {rspout_* mesh_link_up}
}
set west_groups {
  register {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  status   {rst_n err_irq mbist_*}
  test     {scan_en test_mode scan_in* scan_out*}
}

# taps and grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set max_signal_layer M7
set bump_pitch 50.0
set bump_pad_um 16.0
# centre of the south-west pad, so that the top row of pads clears the north edge
set bump_origin {10.0 21.0}
set power_strap_pitch 10.0

# scan: two chains of clk registers, one of reg_clk registers
set clock_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}}
set register_chains {{scan_in[18] scan_out[18]}}
set scan_chains [concat $clock_chains $register_chains]
# reset synchronizers stay plain
set scan_exclude {*u_reset.u_*_sync.*}
set sync_first_stages {*_sync.first_stage*}
set scan_band_um 5.4
set balanced_chains {{0 1} {2}}

# placement
# repair keeps to the cells that synthesis may use, LVT and SLVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set place_density 0.6
set place_options {}
set placement_register_latency {}
set inverters_beside_registers {}
set setup_floor_ns -0.062
# setup repair aims past zero to leave room for the clock tree and routing
set setup_margin_ns 0.1

# floorplan targets
set pin_sides {
  req_* north  snp_* north  rspin0_* north  rspin1_* north  rspout_* north
  mesh_link_up north  clk north  * west
}

# ports
set port_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_port clk
set register_clock_port reg_clk
# the bridge and the reset synchronizers of its own domain
set register_clock_sinks {u_bridge.* u_reset.u_reg_sync.* u_reset.u_core_in_reg_sync.*}
# M7 is the only layer that crosses a slice
set clock_layers M4-M7
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_sink_slew 75
set clock_max_skew 40
# the slices' views hold their own insertion delay, which the clock reports add in
set clock_report_options -include_internal_latency
set cts_setup_margin 40
set cts_setup_moves size,swap,vt_swap,buffer
set cts_setup_floor_ns -0.030
set hold_margin 5
set hold_options {}
set scan_after_tree 0
set hold_after_legalizing 0
# Sign-off takes each port's reference register one corner at a time, and such a
# register can share less of the tree with the launching register than the
# one register the flow takes for both corners (7 against 34 ps of common path
# at FF on rspin0_credit). Output hold is repaired as if none were shared.
set output_hold_margin 30
# An input's hold counts from the early arrival at that register, which stood
# 6.7 ps later in sign-off than in the flow at FF on mbist_start.
set input_hold_margin 15
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.0
set route_setup_options {}
set route_setup_margin 20
set route_recover_margin {}
set routed_hold_margin {}
set constraints_on_routes 0
set repair_design_options {}
set route_time_limit 3000
# global route overflow, in tracks, past which detailed routing will not close
set route_overflow_limit 200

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
