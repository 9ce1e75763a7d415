# East edge: command and result streams against host_clk

set host_edge [at_mean_arrival host_clk]

set host_inputs [get_ports {cmd_data[*] cmd_valid res_ready}]
set_input_delay {*}$host_edge -max 9.0 $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs

set host_outputs [get_ports {cmd_ready res_data[*] res_valid}]
set_output_delay {*}$host_edge -max 9.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs
