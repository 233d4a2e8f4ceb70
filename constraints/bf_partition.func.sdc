# CLOCKS
source [file join [file dirname [info script]] period.sdc]
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] common.sdc]

# TEST CONTROLS
# test_mode is 0 in functional operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation, which holds the scan muxes and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# BOUNDARY PORTS (clk)
# Every functional port is registered next to its pin on both sides, and the outside takes 60% of the period.
set core_edge [at_mean_arrival clk]
set boundary_inputs [get_ports {rst_n smp_valid smp_data[*] seed_valid seed_lane[*] seed_half seed_data[*]}]
set boundary_outputs [get_ports {psum_valid psum_lane[*] psum_clamp psum_data[*]}]
set_input_delay {*}$core_edge -max [expr {0.6 * $clk_period}] $boundary_inputs
set_input_delay {*}$core_edge -min 0 $boundary_inputs
set_output_delay {*}$core_edge -max [expr {0.6 * $clk_period}] $boundary_outputs
set_output_delay {*}$core_edge -min 0 $boundary_outputs

# SCAN PORTS
# The chains run from partition to partition, so the scan ports take the functional ports' split, 60% of the
# period outside. Half each way left the top no time for the wire between two partitions at 666.667 ps.
set_input_delay {*}$core_edge -max [expr {0.6 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {0.6 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
