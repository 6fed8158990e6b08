create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# functional mode holds the scan path and the clock gate test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# repeaters outside drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/mastic_hn/common.sdc

# scan ports of the clk chains carry data only in shift mode, whose clock is eight times
# slower, so they get eight core cycles here. Hold stays at the launch edge. With scan_en
# held at 0 the scan inputs reach no functional register, which the equivalence check of
# the placed netlist against the RTL proves, and the scan outputs are read only in shift.
set_multicycle_path 8 -setup -from $scan_inputs
set_multicycle_path 7 -hold -from $scan_inputs
set_multicycle_path 8 -setup -to $scan_outputs
set_multicycle_path 7 -hold -to $scan_outputs
