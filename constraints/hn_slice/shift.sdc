create_clock -name clk -period 10000 [get_ports clk]

# shift mode selects the scan path and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# repeaters outside drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/hn_slice/common.sdc
