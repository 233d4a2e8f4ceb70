# CLOCKS
source [file join [file dirname [info script]] period.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
# axi_aclk comes from the same source as clk at half the rate, so the two are timed together at their real edge pairs.
create_clock -name axi_aclk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_aclk]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossing.sdc]

# TEST CONTROLS
# test_mode is 0 in functional operation, which keeps the reset synchronisers in circuit.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation, which holds the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# SAMPLE AND BEAM PORTS (clk)
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 300 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_edge -max 330 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {beam_valid beam_data[*]}]

# AXI4-LITE PORTS (axi_aclk)
set axi_edge [at_mean_arrival axi_aclk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_edge -max 650 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 650 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# SCAN PORTS
# The chains carry no data in this mode, and their returns run from the east partition to the west edge,
# so the scan ports get most of the period against a register on the chip's side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 100 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 100 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$axi_edge -max [expr {$clk_period - 0.7}] [get_ports {scan_in[8]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_edge -max [expr {$clk_period - 0.7}] [get_ports {scan_out[8]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[8]}]

# RESETS
# The asynchronous resets still get an input delay, for check_setup, and the bound below governs them.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_aresetn]
# rst_n and axi_aresetn are asynchronous at the pins and enter two-flop synchronisers that clock both assertion and release, so only the wire to the first stage is bounded, to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_aresetn}]
# The synchronisers absorb any arrival of the asynchronous resets, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
