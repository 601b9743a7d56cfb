# RESULT PORTS
set outside [at_mean_arrival clk]
set result_outputs [get_ports {res_valid res_hit res_tag res_action}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
