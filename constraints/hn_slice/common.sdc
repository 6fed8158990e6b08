set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take a 10% derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# test controls and the reset reach every register, so the flow builds them as trees
set_max_fanout 32 [current_design]

# ports
set inputs [get_ports {rst_n slice_id* cfg_epoch* req_valid req_flit* rspin0_* rspin1_* snp_credit rspout_credit cfg_in_* bist_start scan_in*}]
set outputs [get_ports {req_credit snp_valid snp_flit* rspout_valid rspout_flit* cfg_out_* cfg_irq cfg_ready bist_done bist_fail scan_out*}]
set_load 10 $outputs

# a boundary path runs from a top register at the column drop through at most about 400 um
# of repeated spine and M7 wire to a west-leg slice pin, about 600 ps at SS with the
# clock-to-output, so the outside takes 650 ps and the slice keeps 560 ps to its port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs
