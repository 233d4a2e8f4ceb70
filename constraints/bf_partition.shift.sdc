# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# TEST CONTROLS
# test_mode is 1 in scan shift.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 in scan shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# PORTS (clk)
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_edge -max 3000 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
