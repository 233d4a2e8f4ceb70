# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossing.sdc]

# TEST CONTROLS
# test_mode is 1 in scan shift, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 in scan shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE PORTS (clk)
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {rst_n test_mode scan_en smp_valid smp_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {beam_valid beam_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-LITE AND CHAIN 8 PORTS (axi_aclk)
set axi_edge [at_mean_arrival axi_aclk]
set axi_inputs [concat [get_ports s_axi_* -filter "direction == input"] [get_ports {axi_aresetn scan_in[8]}]]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports {scan_out[8]}]]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
