# South edge: scan chain ports against scan_clk

set tester_edge [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$tester_edge -max 10.0 $scan_inputs
set_input_delay {*}$tester_edge -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$tester_edge -max 10.0 $scan_outputs
set_output_delay {*}$tester_edge -min 0.0 $scan_outputs
