# KEY PORTS
set outside [at_mean_arrival clk]
set key_inputs [get_ports {key_valid key_data key_tag}]
set_input_delay {*}$outside -max 445 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 445 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]
