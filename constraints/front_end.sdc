# West edge: samples from the front end, timed at the pins against fe_clk

set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay -clock fe_clk -max 12.0 $sample_inputs
set_input_delay -clock fe_clk -min 2.0 $sample_inputs
