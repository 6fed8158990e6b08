set_clock_uncertainty -setup 40 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls and the resets reach every register, so the flow builds them as trees
set_max_fanout 32 [current_design]

# ports by interface
set mesh_inputs [get_ports {req_valid req_flit* snp_credit rspin0_valid rspin0_flit* rspin1_valid rspin1_flit* rspout_credit}]
set mesh_outputs [get_ports {req_credit snp_valid snp_flit* rspin0_credit rspin1_credit rspout_valid rspout_flit* mesh_link_up}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set west_inputs [get_ports {mbist_start}]
set west_outputs [get_ports {mbist_done mbist_fail err_irq}]

# scan chain 18 holds the reg_clk registers, the other chains run on clk
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend scan_inputs [get_ports scan_in\[$chain\]]
    lappend scan_outputs [get_ports scan_out\[$chain\]]
}
set register_scan_input [get_ports {scan_in[18]}]
set register_scan_output [get_ports {scan_out[18]}]

# loads
set_load 5 $mesh_outputs
set_load 10 $register_outputs
set_load 10 $west_outputs
set_load 10 $scan_outputs
set_load 10 $register_scan_output

# mesh channels
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 500 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# scan, memory test, status and interrupt pins on the west edge
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# register port
set register_side [at_mean_arrival reg_clk]
set_input_delay {*}$register_side -max 5000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs
set_input_delay {*}$register_side -max 500 $register_scan_input
set_input_delay {*}$register_side -min 0 $register_scan_input
set_output_delay {*}$register_side -max 500 $register_scan_output
set_output_delay {*}$register_side -min 0 $register_scan_output

# both resets assert asynchronously and each is synchronized in every domain it reaches.
# Their delay to the first stages is bounded to one core period and their hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# the register bridge holds request, address and data stable until the synchronized
# acknowledge returns, so crossings between clk and reg_clk need only a bound on skew.
# One core period keeps every bit settled before the two-flop synchronizer releases it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
