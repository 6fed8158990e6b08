create_clock -name clk -period 1250 [get_ports clk]

# functional mode holds the scan path and the clock gate test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# repeaters outside drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/hn_slice/common.sdc
